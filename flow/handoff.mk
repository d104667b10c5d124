HANDOFF_DIR := $(or $(BUILD),build)/handoff
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_ECO_LAYOUT ?= $(or $(ECO_DIR),$(or $(BUILD),build)/eco)
HANDOFF_ECO_KIT ?= $(or $(BUILD),build)/kit
HANDOFF_LANE_LAYOUT ?= $(or $(BUILD),build)/fde_lane
HANDOFF_TOP2_LAYOUT ?= $(or $(BUILD),build)/fde2
HANDOFF_LEVEL_KIT ?= $(or $(BUILD),build)/kit

# the database and kit of each hand-off, where an empty kit is the installed one
handoff_layout_closed = $(HANDOFF_LAYOUT)
handoff_kit_closed =
handoff_layout_eco = $(HANDOFF_ECO_LAYOUT)
handoff_kit_eco = $(HANDOFF_ECO_KIT)
handoff_layout_lane = $(HANDOFF_LANE_LAYOUT)
handoff_kit_lane = $(HANDOFF_LEVEL_KIT)
handoff_layout_fde2 = $(HANDOFF_TOP2_LAYOUT)
handoff_kit_fde2 = $(HANDOFF_LEVEL_KIT)

# design, constraints, further inputs and settings of each hand-off
handoff_names := closed eco lane fde2
handoff_design_closed := fde
handoff_design_eco := fde
handoff_design_lane := fde_lane
handoff_design_fde2 := fde
handoff_constraints_closed := constraints/
handoff_constraints_eco := constraints/
handoff_constraints_lane := constraints/fde_lane_
handoff_constraints_fde2 := constraints/
handoff_inputs_closed = constraints/func.sdc constraints/shift.sdc
handoff_inputs_eco = constraints/func.sdc constraints/shift.sdc
handoff_inputs_lane = flow/levels/lane.tcl flow/levels/kit.tcl flow/levels/lane_outline.tcl \
	constraints/fde_lane_func.sdc constraints/fde_lane_shift.sdc
handoff_env_lane = FDE_LEVEL=lane FDE_KIT=$(HANDOFF_LEVEL_KIT)

# the top is timed with the lane models that its layout was closed with
handoff_lane_models = $(addprefix $(HANDOFF_LANE_LAYOUT)/views/,fde_lane_slow.lib fde_lane_fast.lib)
handoff_inputs_fde2 = flow/levels/top2.tcl flow/levels/kit.tcl flow/levels/top2_outline.tcl \
	constraints/func.sdc constraints/shift.sdc $(handoff_lane_models)
handoff_env_fde2 = FDE_LEVEL=top2 FDE_KIT=$(HANDOFF_LEVEL_KIT) FDE_LANE_VIEWS=$(HANDOFF_LANE_LAYOUT)/views

handoff_views = $(1).gds $(1).v $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_slow.spef $(1)_fast.spef \
	$(1)_func.sdc $(1)_shift.sdc
handoff_lane_views := fde_lane.v fde_lane_slow.spef fde_lane_fast.spef
handoff_scripts := flow/handoff_views.tcl flow/handoff_sdc.tcl flow/clock_report.tcl flow/settings.tcl
handoff_pnr = $(or $(PNR),$(error PNR, the command that runs a layout script, is not set))

# $(call handoff_session,SCRIPT,NAME,VARIABLES): one session of the router on a hand-off's database
define handoff_session
	@mkdir -p $(@D)/logs
	@echo "$(notdir $(@D)) $(2): $(1)"
	@HANDOFF_DIR=$(@D) HANDOFF_LAYOUT=$(handoff_layout_$*) HANDOFF_KIT=$(handoff_kit_$*) $(handoff_env_$*) $(3) \
	  /usr/bin/time -f '$(2) %e s %M kB' -a -o $(@D)/logs/times.txt \
	  $(handoff_pnr) $(1) < /dev/null > $(@D)/logs/$(2).log 2>&1 \
	  || (tail -n 20 $(@D)/logs/$(2).log; exit 1)
endef

.PHONY: handoff handoff-closed handoff-eco handoff-derivative handoff-lane handoff-fde2 handoff-check-bad
.SECONDARY: $(foreach name,$(handoff_names),$(addprefix $(HANDOFF_DIR)/$(name)/,inputs.sha func_model.sdc))

handoff: handoff-closed
	@if [ -f $(HANDOFF_ECO_LAYOUT)/6_final.odb ]; then $(MAKE) --no-print-directory handoff-eco; \
	else echo "no ECO database in $(HANDOFF_ECO_LAYOUT), so no ECO hand-off"; fi
	@if [ -f $(HANDOFF_LANE_LAYOUT)/6_final.odb ] && [ -f $(HANDOFF_TOP2_LAYOUT)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory handoff-derivative; \
	else echo "no routed databases in $(HANDOFF_LANE_LAYOUT) and $(HANDOFF_TOP2_LAYOUT), so no derivative hand-off"; fi

handoff-closed: $(addprefix $(HANDOFF_DIR)/closed/,$(call handoff_views,fde))
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/closed

handoff-eco: $(HANDOFF_ECO_KIT)/banned_cells.txt $(addprefix $(HANDOFF_DIR)/eco/,$(call handoff_views,fde))
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/eco

handoff-derivative: handoff-lane handoff-fde2

handoff-lane: $(addprefix $(HANDOFF_DIR)/lane/,$(call handoff_views,fde_lane))
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/lane --design fde_lane

# the top's GDS holds both lanes as the layout flow streamed them, which the check confirms
handoff-fde2: $(addprefix $(HANDOFF_DIR)/fde2/,$(call handoff_views,fde) $(handoff_lane_views))
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/fde2 --block fde_lane:2

# the derivative's hand-offs follow the layouts they are made from, as the one-lane hand-offs do
$(HANDOFF_DIR)/lane/inputs.sha: $(HANDOFF_LANE_LAYOUT)/6_final.odb $(HANDOFF_LANE_LAYOUT)/fde_lane.gds
$(HANDOFF_DIR)/fde2/inputs.sha: $(HANDOFF_TOP2_LAYOUT)/6_final.odb $(HANDOFF_TOP2_LAYOUT)/fde.gds $(handoff_lane_models)

# views follow the content of the database, the kit and the scripts
$(HANDOFF_DIR)/%/inputs.sha: FORCE
	@test -f $(handoff_layout_$*)/6_final.odb || { echo "no routed database in $(handoff_layout_$*)"; exit 1; }
	$(call digest,$(addprefix $(handoff_layout_$*)/,6_final.odb $(handoff_design_$*).v $(handoff_design_$*).gds) \
	  $(handoff_scripts) $(handoff_inputs_$*) \
	  $(if $(handoff_kit_$*),$(addprefix $(handoff_kit_$*)/,rcx_patterns.rules banned_cells.txt)),\
	  $(handoff_layout_$*) $(handoff_kit_$*) $(THREADS) $(PNR_VERSION))

# write_timing_model would count a driving cell into every arc, so the models are written without one
$(foreach name,$(handoff_names),$(eval $(HANDOFF_DIR)/$(name)/func_model.sdc: $(handoff_constraints_$(name))func.sdc))
$(HANDOFF_DIR)/%/func_model.sdc:
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $< > $@
	@! grep -q set_driving_cell $@

# $(call handoff_rules,DESIGN): the views of DESIGN in the folder of any hand-off, each corner and mode
# in a session of its own
define handoff_rules
$(HANDOFF_DIR)/%/$(1).gds: $(HANDOFF_DIR)/%/inputs.sha
	cp $$(handoff_layout_$$*)/$(1).gds $$@

$(HANDOFF_DIR)/%/$(1).v: $(HANDOFF_DIR)/%/inputs.sha
	cp $$(handoff_layout_$$*)/$(1).v $$@

$(HANDOFF_DIR)/%/$(1)_slow.lib $(HANDOFF_DIR)/%/$(1)_slow.spef $(HANDOFF_DIR)/%/$(1).lef: \
		$(HANDOFF_DIR)/%/inputs.sha $(HANDOFF_DIR)/%/func_model.sdc
	$$(call handoff_session,flow/handoff_views.tcl,slow,\
	  HANDOFF_CORNER=slow HANDOFF_SDC=$$(@D)/func_model.sdc HANDOFF_LEF=$$(@D)/$(1).lef)

$(HANDOFF_DIR)/%/$(1)_fast.lib $(HANDOFF_DIR)/%/$(1)_fast.spef: $(HANDOFF_DIR)/%/inputs.sha $(HANDOFF_DIR)/%/func_model.sdc
	$$(call handoff_session,flow/handoff_views.tcl,fast,HANDOFF_CORNER=fast HANDOFF_SDC=$$(@D)/func_model.sdc)

$(HANDOFF_DIR)/%/$(1)_func.sdc: $(HANDOFF_DIR)/%/$(1)_slow.spef $(HANDOFF_DIR)/%/$(1)_fast.spef
	$$(call handoff_session,flow/handoff_sdc.tcl,func,HANDOFF_MODE=func HANDOFF_SDC=$$(handoff_constraints_$$*)func.sdc)

$(HANDOFF_DIR)/%/$(1)_shift.sdc: $(HANDOFF_DIR)/%/$(1)_slow.spef $(HANDOFF_DIR)/%/$(1)_fast.spef
	$$(call handoff_session,flow/handoff_sdc.tcl,shift,HANDOFF_MODE=shift HANDOFF_SDC=$$(handoff_constraints_$$*)shift.sdc)
endef
$(foreach design,fde fde_lane,$(eval $(call handoff_rules,$(design))))

# the lane's netlist and wires beside the top's, for timing both levels flat
$(addprefix $(HANDOFF_DIR)/fde2/,$(handoff_lane_views)): $(HANDOFF_DIR)/fde2/%: $(HANDOFF_DIR)/lane/%
	@mkdir -p $(@D)
	cp $< $@

# $(call handoff_bad,CASE,REPORT,OPTIONS): the check must fail on CASE and report every fault planted there
define handoff_bad
	@$(PYTHON) scripts/check_handoff.py $(1) $(3) > $(HANDOFF_DIR)/$(2) 2>&1; \
	  test $$? -eq 1 || { cat $(HANDOFF_DIR)/$(2); exit 1; }
	@for fault in $$(cat $(1)/faults); do \
	  grep -q "^FAIL $$fault:" $(HANDOFF_DIR)/$(2) || { echo "not caught: $$fault"; exit 1; }; \
	done
	@echo "check_handoff fails on $(1) as expected"
endef

# the one-lane case, and the derivative's top with a lane placed once and drawn empty
handoff_bad_case := tests/cases/handoff_bad
handoff-check-bad:
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_bad,$(handoff_bad_case),check_bad.txt)
	$(call handoff_bad,$(handoff_bad_case)/fde2,check_bad_fde2.txt,--block fde_lane:2)
