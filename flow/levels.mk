# Layout of the two-lane derivative's levels, on the updated kit. The stages are those of the one-lane block,
# with each level's own floorplan, grid and scan scripts under flow/levels.
LEVEL_KIT = $(KIT_UPDATE_DIR)
level_kit_files = $(addprefix $(LEVEL_KIT)/,banned_cells.txt setRC.tcl rcx_patterns.rules)

# $(call level_stage,DIR,ENVIRONMENT,SCRIPT): one stage of a level, with its log and run time beside the databases
define level_stage
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)) $(notdir $(basename $@)): $(3)"
	@$(2) /usr/bin/time -f '$(notdir $(basename $@)) %e s %M kB' -a -o $(1)/logs/times.txt \
	  $(fde_pnr) $(3) < /dev/null > $(1)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -n 20 $(1)/logs/$(notdir $(basename $@)).log; exit 1)
endef

# $(call level_flow,NAME,DIR,ENVIRONMENT,INPUTS,FLOORPLAN,GRID,SCAN,ROUTED): the stages of one level, each redone
# when the content of its scripts, settings or the stage before changes; finishing starts from the ROUTED stage
define level_flow
$(2)/2_1_floorplan.sha: $(4) FORCE
	$$(call digest,$(5) $$($(1)_settings) $(4),$$(fde_words))
$(2)/2_1_floorplan.odb: $(2)/2_1_floorplan.sha
	$$(call level_stage,$(2),$(3),$(5))

$(2)/2_2_scan_swap.sha: $(2)/2_1_floorplan.odb FORCE
	$$(call digest,flow/scan_swap.tcl $$($(1)_settings) $$<,$$(fde_words))
$(2)/2_2_scan_swap.odb: $(2)/2_2_scan_swap.sha
	$$(call level_stage,$(2),$(3),flow/scan_swap.tcl)

$(2)/2_floorplan.sha: $(2)/2_2_scan_swap.odb FORCE
	$$(call digest,$(6) $$($(1)_settings) $$<,$$(fde_words))
$(2)/2_floorplan.odb: $(2)/2_floorplan.sha
	$$(call level_stage,$(2),$(3),$(6))

$(2)/3_1_global.sha: $(2)/2_floorplan.odb FORCE
	$$(call digest,flow/global_place.tcl $$($(1)_settings) $(4) $$<,$$(fde_words))
$(2)/3_1_global.odb: $(2)/3_1_global.sha
	$$(call level_stage,$(2),$(3),flow/global_place.tcl)

$(2)/3_2_scan.sha: $(2)/3_1_global.odb FORCE
	$$(call digest,$(7) $$($(1)_settings) $$<,$$(fde_words))
$(2)/3_2_scan.odb: $(2)/3_2_scan.sha
	$$(call level_stage,$(2),$(3),$(7))

$(2)/3_place.sha: $(2)/3_2_scan.odb FORCE
	$$(call digest,flow/place.tcl flow/reports.tcl flow/path_summary.py $$($(1)_settings) $(4) $$<,$$(fde_words))
$(2)/3_place.odb: $(2)/3_place.sha
	$$(call level_stage,$(2),$(3),flow/place.tcl)
	@$$(PYTHON) flow/path_summary.py $(2)/reports/place_paths.json --count 30 \
	  --title "placement, setup at SS with ideal clocks" -o $(2)/reports/place_paths.txt

$(2)/4_cts.sha: $(2)/3_place.odb FORCE
	$$(call digest,flow/cts.tcl flow/block_clock.tcl flow/clock_report.tcl flow/reports.tcl flow/path_summary.py $$($(1)_settings) \
	  $(4) $$<,$$(fde_words))
$(2)/4_cts.odb: $(2)/4_cts.sha
	$$(call level_stage,$(2),$(3),flow/cts.tcl)
	@$$(PYTHON) flow/path_summary.py $(2)/reports/cts_paths.json --count 30 \
	  --title "clock tree, setup at SS with propagated clocks" -o $(2)/reports/cts_paths.txt

$(2)/5_route.sha: $(2)/4_cts.odb FORCE
	$$(call digest,flow/route.tcl flow/block_clock.tcl flow/clock_report.tcl flow/reports.tcl $$($(1)_settings) $(4) $$<,$$(fde_words))
$(2)/5_route.odb: $(2)/5_route.sha
	$$(call level_stage,$(2),$(3),flow/route.tcl)

$(2)/6_final.sha: $(2)/$(8).odb FORCE
	$$(call digest,flow/finish.tcl flow/clock_report.tcl flow/reports.tcl $$($(1)_settings) $(4) $$<,$$(fde_words))
$(2)/6_final.odb: $(2)/6_final.sha
	$$(call level_stage,$(2),$(3),flow/finish.tcl)

$(2)/%.def: $(2)/%.odb ;
endef

# the lane
lane_env = FDE_LEVEL=lane FDE_NETLIST=$(LANE_SYNTH) FDE_SDC=constraints/fde_lane_func.sdc FDE_BUILD=$(LANE_BUILD) \
	FDE_KIT=$(LEVEL_KIT)
lane_settings = flow/settings.tcl flow/levels/kit.tcl flow/levels/lane.tcl flow/levels/lane_outline.tcl $(FDE_ESTIMATE_HOOK) \
	$(level_kit_files)
lane_inputs = $(LANE_SYNTH) constraints/fde_lane_func.sdc
$(eval $(call level_flow,lane,$(LANE_BUILD),$(lane_env),$(lane_inputs),flow/levels/lane_floorplan.tcl,\
	flow/levels/lane_pdn.tcl,flow/levels/lane_scan.tcl,5_1_eco))

# the lane's ECO on its routed database, ahead of finishing: the slew, capacitance and hold left over
# once the wires are extracted
$(LANE_BUILD)/5_1_eco.sha: $(LANE_BUILD)/5_route.odb FORCE
	$(call digest,flow/levels/route_eco.tcl eco/edits.tcl flow/reports.tcl $(lane_settings) $(lane_inputs) $<,$(fde_words))
$(LANE_BUILD)/5_1_eco.odb: $(LANE_BUILD)/5_1_eco.sha
	$(call level_stage,$(LANE_BUILD),$(lane_env),flow/levels/route_eco.tcl)
	@cat $(LANE_BUILD)/reports/eco_summary.txt

.PHONY: lane-layout lane-place lane-views
lane-place: $(LANE_BUILD)/3_place.odb
lane-layout: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/fde_lane.gds

$(LANE_BUILD)/fde_lane.def $(LANE_BUILD)/fde_lane.v $(LANE_BUILD)/6_final.spef: $(LANE_BUILD)/6_final.odb ;

$(LANE_BUILD)/fde_lane.gds: flow/stream.py $(LANE_BUILD)/fde_lane.def
	@echo "fde_lane.gds: flow/stream.py"
	@$(lane_env) $(KLAYOUT) -zz -r flow/stream.py -rd def=$(LANE_BUILD)/fde_lane.def -rd out=$@ -rd design=fde_lane \
	  -rd settings=flow/settings.tcl -rd cells="$(fde_gds_cells)" -rd allow_empty='fake(ram|regfile)_.*' \
	  > $(LANE_BUILD)/logs/fde_lane_gds.log 2>&1 || (tail -n 20 $(LANE_BUILD)/logs/fde_lane_gds.log; exit 1)

# the lane's views for the top: LEF and a timing model for each corner, each in a session of its own
lane_view_inputs = flow/levels/lane_views.tcl flow/clock_report.tcl $(lane_settings) constraints/fde_lane_func.sdc \
	$(LANE_BUILD)/6_final.odb

$(LANE_VIEWS)/model.sdc: constraints/fde_lane_func.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell\b/d' $< > $@
	@! grep -q set_driving_cell $@

$(LANE_VIEWS)/inputs.sha: $(LANE_BUILD)/6_final.odb $(LANE_VIEWS)/model.sdc FORCE
	$(call digest,$(lane_view_inputs) $(LANE_BUILD)/6_final.spef $(LANE_VIEWS)/model.sdc,$(fde_words))

$(LANE_SLOW_LIB) $(LANE_LEF): $(LANE_VIEWS)/inputs.sha
	$(call level_stage,$(LANE_VIEWS),$(lane_env) LANE_VIEW_CORNER=slow LANE_VIEWS=$(LANE_VIEWS) LANE_VIEW_SDC=$(LANE_VIEWS)/model.sdc,flow/levels/lane_views.tcl)

$(LANE_VIEWS)/fde_lane_%.lib: $(LANE_VIEWS)/inputs.sha
	$(call level_stage,$(LANE_VIEWS),$(lane_env) LANE_VIEW_CORNER=$* LANE_VIEWS=$(LANE_VIEWS) LANE_VIEW_SDC=$(LANE_VIEWS)/model.sdc,flow/levels/lane_views.tcl)

lane-views: $(LANE_SLOW_LIB) $(LANE_LEF) $(LANE_VIEWS)/fde_lane_fast.lib $(LANE_VIEWS)/fde_lane_typical.lib

# the top, with both lanes as hardened blocks
top2_env = FDE_LEVEL=top2 FDE_NETLIST=$(TOP2_SYNTH) FDE_SDC=constraints/func.sdc FDE_BUILD=$(TOP2_BUILD) \
	FDE_KIT=$(LEVEL_KIT) FDE_LANE_VIEWS=$(LANE_VIEWS)
top2_settings = flow/settings.tcl flow/levels/kit.tcl flow/levels/top2.tcl flow/levels/top2_outline.tcl \
	$(FDE_ESTIMATE_HOOK) $(level_kit_files) $(LANE_SLOW_LIB) $(LANE_VIEWS)/fde_lane_fast.lib $(LANE_LEF)
top2_inputs = $(TOP2_SYNTH) constraints/func.sdc
$(eval $(call level_flow,top2,$(TOP2_BUILD),$(top2_env),$(top2_inputs),flow/floorplan.tcl,flow/pdn.tcl,\
	flow/scan_stitch.tcl,5_route))

.PHONY: top2-layout top2-place
top2-place: $(TOP2_BUILD)/3_place.odb
top2-layout: $(TOP2_BUILD)/6_final.odb $(TOP2_BUILD)/fde.gds

$(TOP2_BUILD)/fde.def $(TOP2_BUILD)/fde.v $(TOP2_BUILD)/6_final.spef: $(TOP2_BUILD)/6_final.odb ;

$(TOP2_BUILD)/fde.gds: flow/stream.py $(TOP2_BUILD)/fde.def $(LANE_BUILD)/fde_lane.gds
	@echo "fde2 fde.gds: flow/stream.py"
	@$(top2_env) $(KLAYOUT) -zz -r flow/stream.py -rd def=$(TOP2_BUILD)/fde.def -rd out=$@ -rd design=fde \
	  -rd settings=flow/settings.tcl -rd cells="$(fde_gds_cells)" -rd blocks=$(LANE_BUILD)/fde_lane.gds \
	  -rd block_lefs=$(LANE_LEF) \
	  -rd allow_empty='fake(ram|regfile)_.*' > $(TOP2_BUILD)/logs/fde_gds.log 2>&1 \
	  || (tail -n 20 $(TOP2_BUILD)/logs/fde_gds.log; exit 1)

# The top's bump feed points, which sign-off reads as [power] sources. Each lane draws its whole current
# (56 mW) through its M5 straps, which sign-off feeds at the lane's middle row, so the bump lattice is moved
# 49 um east and 20 um north of the block's, where the worst of both lanes' distances to a bump of either
# rail is smallest. The block's own lattice left VSS at 2.21% over lane 0 (record 15).
TOP2_BUMP_OFFSET := 49 20
TOP2_POWER_INCLUDE := $(BUILD)/signoff/fde2.power.toml
$(TOP2_POWER_INCLUDE): FORCE
	@mkdir -p $(@D)
	@if [ -f $(TOP2_BUILD)/2_floorplan.def ]; then \
	  $(PYTHON) flow/bumps.py --def $(TOP2_BUILD)/2_floorplan.def --offset $(TOP2_BUMP_OFFSET) --toml $@; \
	else \
	  echo "# no layout yet" > $@; \
	fi

# the README pictures of the top, committed with the run records: the floorplan by column and unit, and the
# routed layout, both with the lanes, SRAM columns and pin groups named. Names are drawn only in the GUI, so
# both run it offscreen. The routed DEF is read as it stands, so that drawing never starts a layout run.
PICTURE_TOP2_DIR ?= $(TOP2_BUILD)
readme_floorplan_fde2 := runs/fde2_floorplan.png
readme_routed_fde2 := runs/fde2_routed.png
picture_top2_env = QT_QPA_PLATFORM=offscreen FDE_LEVEL=top2 FDE_KIT=$(LEVEL_KIT) FDE_LANE_VIEWS=$(LANE_VIEWS) \
	FDE_PICTURE_WIDTH=900

.PHONY: readme-picture-fde2
readme-picture-fde2: flow/picture_floorplan.tcl flow/picture.tcl
	@test -f $(PICTURE_TOP2_DIR)/fde.def || { echo "no routed DEF $(PICTURE_TOP2_DIR)/fde.def"; exit 1; }
	@mkdir -p $(PICTURE_TOP2_DIR)/logs
	$(picture_top2_env) FDE_PICTURE_DEF=$(PICTURE_TOP2_DIR)/fde.def FDE_PICTURE=$(readme_floorplan_fde2) \
	  $(OPENROAD) -no_splash -gui -exit -threads $(FDE_THREADS) flow/picture_floorplan.tcl \
	  < /dev/null > $(PICTURE_TOP2_DIR)/logs/readme_floorplan.log 2>&1 \
	  || (tail -n 20 $(PICTURE_TOP2_DIR)/logs/readme_floorplan.log; exit 1)
	@test $$(stat -c %s $(readme_floorplan_fde2)) -le $(readme_picture_limit) \
	  || { echo "$(readme_floorplan_fde2) is larger than $(readme_picture_limit) bytes"; exit 1; }
	$(picture_top2_env) FDE_BUILD=$(PICTURE_TOP2_DIR) FDE_STAGE=fde FDE_PICTURE=$(readme_routed_fde2) \
	  $(OPENROAD) -no_splash -gui -exit -threads $(FDE_THREADS) flow/picture.tcl \
	  < /dev/null > $(PICTURE_TOP2_DIR)/logs/readme_routed.log 2>&1 \
	  || (tail -n 20 $(PICTURE_TOP2_DIR)/logs/readme_routed.log; exit 1)
