HANDOFF_DIR := $(or $(BUILD),build)/handoff
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_ECO_LAYOUT ?= $(or $(ECO_DIR),$(or $(BUILD),build)/eco)
HANDOFF_ECO_KIT ?= $(or $(BUILD),build)/kit

# the database and kit of each hand-off, where an empty kit is the installed one
handoff_layout_closed = $(HANDOFF_LAYOUT)
handoff_kit_closed =
handoff_layout_eco = $(HANDOFF_ECO_LAYOUT)
handoff_kit_eco = $(HANDOFF_ECO_KIT)

handoff_views := fde.gds fde.v fde.lef fde_slow.lib fde_fast.lib fde_slow.spef fde_fast.spef fde_func.sdc fde_shift.sdc
handoff_scripts := flow/handoff_views.tcl flow/handoff_sdc.tcl flow/clock_report.tcl flow/settings.tcl \
	constraints/func.sdc constraints/shift.sdc
handoff_pnr = $(or $(PNR),$(error PNR, the command that runs a layout script, is not set))

# $(call handoff_session,SCRIPT,NAME,VARIABLES): one session of the router on a hand-off's database
define handoff_session
	@mkdir -p $(@D)/logs
	@echo "$(notdir $(@D)) $(2): $(1)"
	@HANDOFF_DIR=$(@D) HANDOFF_LAYOUT=$(handoff_layout_$*) HANDOFF_KIT=$(handoff_kit_$*) $(3) \
	  /usr/bin/time -f '$(2) %e s %M kB' -a -o $(@D)/logs/times.txt \
	  $(handoff_pnr) $(1) < /dev/null > $(@D)/logs/$(2).log 2>&1 \
	  || (tail -n 20 $(@D)/logs/$(2).log; exit 1)
endef

.PHONY: handoff handoff-closed handoff-eco handoff-check-bad
.SECONDARY: $(foreach name,closed eco,$(addprefix $(HANDOFF_DIR)/$(name)/,inputs.sha func_model.sdc))

handoff: handoff-closed
	@if [ -f $(HANDOFF_ECO_LAYOUT)/6_final.odb ]; then $(MAKE) --no-print-directory handoff-eco; \
	else echo "no ECO database in $(HANDOFF_ECO_LAYOUT), so no ECO hand-off"; fi

handoff-closed: $(addprefix $(HANDOFF_DIR)/closed/,$(handoff_views))
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/closed

handoff-eco: $(HANDOFF_ECO_KIT)/banned_cells.txt $(addprefix $(HANDOFF_DIR)/eco/,$(handoff_views))
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/eco

# views follow the content of the database, the kit and the scripts
$(HANDOFF_DIR)/%/inputs.sha: FORCE
	@test -f $(handoff_layout_$*)/6_final.odb || { echo "no routed database in $(handoff_layout_$*)"; exit 1; }
	$(call digest,$(addprefix $(handoff_layout_$*)/,6_final.odb fde.v fde.gds) $(handoff_scripts) \
	  $(if $(handoff_kit_$*),$(addprefix $(handoff_kit_$*)/,rcx_patterns.rules banned_cells.txt)),\
	  $(handoff_layout_$*) $(handoff_kit_$*) $(THREADS) $(PNR_VERSION))

$(HANDOFF_DIR)/%/fde.gds: $(HANDOFF_DIR)/%/inputs.sha
	cp $(handoff_layout_$*)/fde.gds $@

$(HANDOFF_DIR)/%/fde.v: $(HANDOFF_DIR)/%/inputs.sha
	cp $(handoff_layout_$*)/fde.v $@

# write_timing_model would count a driving cell into every arc, so the models are written without one
$(HANDOFF_DIR)/%/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $< > $@
	@! grep -q set_driving_cell $@

$(HANDOFF_DIR)/%/fde_slow.lib $(HANDOFF_DIR)/%/fde_slow.spef $(HANDOFF_DIR)/%/fde.lef: \
		$(HANDOFF_DIR)/%/inputs.sha $(HANDOFF_DIR)/%/func_model.sdc
	$(call handoff_session,flow/handoff_views.tcl,slow,\
	  HANDOFF_CORNER=slow HANDOFF_SDC=$(@D)/func_model.sdc HANDOFF_LEF=$(@D)/fde.lef)

$(HANDOFF_DIR)/%/fde_fast.lib $(HANDOFF_DIR)/%/fde_fast.spef: $(HANDOFF_DIR)/%/inputs.sha $(HANDOFF_DIR)/%/func_model.sdc
	$(call handoff_session,flow/handoff_views.tcl,fast,HANDOFF_CORNER=fast HANDOFF_SDC=$(@D)/func_model.sdc)

$(HANDOFF_DIR)/%/fde_func.sdc: $(HANDOFF_DIR)/%/fde_slow.spef $(HANDOFF_DIR)/%/fde_fast.spef
	$(call handoff_session,flow/handoff_sdc.tcl,func,HANDOFF_MODE=func)

$(HANDOFF_DIR)/%/fde_shift.sdc: $(HANDOFF_DIR)/%/fde_slow.spef $(HANDOFF_DIR)/%/fde_fast.spef
	$(call handoff_session,flow/handoff_sdc.tcl,shift,HANDOFF_MODE=shift)

# every planted fault must be reported, and the check must fail
handoff_bad_case := tests/cases/handoff_bad
handoff-check-bad:
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON) scripts/check_handoff.py $(handoff_bad_case) > $(HANDOFF_DIR)/check_bad.txt 2>&1; \
	  test $$? -eq 1 || { cat $(HANDOFF_DIR)/check_bad.txt; exit 1; }
	@for fault in $$(cat $(handoff_bad_case)/faults); do \
	  grep -q "^FAIL $$fault:" $(HANDOFF_DIR)/check_bad.txt || { echo "not caught: $$fault"; exit 1; }; \
	done
	@echo "check_handoff fails on $(handoff_bad_case) as expected"
