FDE_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/fde.v)
FDE_SDC ?= $(or $(SYNTH_SDC),constraints/func.sdc)
FDE_BUILD ?= $(or $(BUILD),build)/fde
OPENROAD ?= openroad
PYTHON ?= python3
export FDE_NETLIST FDE_SDC FDE_BUILD

# repair in the layout also sees the shift paths, with scan_en left free by the functional SDC
export FDE_SCAN_EN_FREE := 1

PLACED_DEF := $(FDE_BUILD)/3_place.def

fde_logs := $(FDE_BUILD)/logs
fde_settings := flow/settings.tcl flow/outline.tcl
fde_pnr = $(or $(PNR),$(error PNR, the command that runs a layout script, is not set))

# stage script first among the prerequisites, log and run time beside the databases
define fde_stage
	@mkdir -p $(fde_logs)
	@echo "$(notdir $(basename $@)): $<"
	@/usr/bin/time -f '$(notdir $(basename $@)) %e s %M kB' -a -o $(fde_logs)/times.txt \
	  $(fde_pnr) $< < /dev/null > $(fde_logs)/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -n 20 $(fde_logs)/$(notdir $(basename $@)).log; exit 1)
endef

.PHONY: layout fde-outline fde-floorplan fde-place fde-pictures check-floorplan check-floorplan-bad

layout: fde-place fde-pictures check-floorplan check-floorplan-bad

# sizing is run by hand and its result committed, since the outline is frozen with the RTL
fde-outline: flow/sizing.tcl $(FDE_NETLIST)
	@mkdir -p $(fde_logs)
	$(fde_pnr) $< < /dev/null > $(fde_logs)/sizing.log 2>&1 || (tail -n 20 $(fde_logs)/sizing.log; exit 1)
	@tail -n 2 $(fde_logs)/sizing.log

fde-floorplan: $(FDE_BUILD)/2_floorplan.odb
fde-place: $(FDE_BUILD)/3_place.odb
fde-pictures: $(FDE_BUILD)/2_floorplan.png $(FDE_BUILD)/3_place.png

$(FDE_BUILD)/2_1_floorplan.odb: flow/floorplan.tcl $(fde_settings) $(FDE_NETLIST) $(FDE_SDC)
	$(fde_stage)

$(FDE_BUILD)/2_2_scan_swap.odb: flow/scan_swap.tcl $(FDE_BUILD)/2_1_floorplan.odb
	$(fde_stage)

$(FDE_BUILD)/2_floorplan.odb: flow/pdn.tcl $(FDE_BUILD)/2_2_scan_swap.odb
	$(fde_stage)

$(FDE_BUILD)/3_1_global.odb: flow/global_place.tcl $(FDE_BUILD)/2_floorplan.odb
	$(fde_stage)

$(FDE_BUILD)/3_2_scan.odb: flow/scan_stitch.tcl $(FDE_BUILD)/3_1_global.odb
	$(fde_stage)

$(FDE_BUILD)/3_place.odb: flow/place.tcl $(FDE_BUILD)/3_2_scan.odb
	$(fde_stage)

$(PLACED_DEF): $(FDE_BUILD)/3_place.odb ;

$(FDE_BUILD)/%.png: flow/picture.tcl $(FDE_BUILD)/%.odb
	QT_QPA_PLATFORM=offscreen FDE_STAGE=$* $(OPENROAD) -no_splash -exit $< < /dev/null > $(fde_logs)/$*_picture.log 2>&1

check-floorplan: $(FDE_BUILD)/2_floorplan.odb $(FDE_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --start $(FDE_BUILD)/2_floorplan.def $(FDE_BUILD)/3_place.def

# every planted fault must be reported, and the check must fail
fde_bad_case := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(FDE_BUILD)
	@$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(fde_bad_case)/placed.def \
	  > $(FDE_BUILD)/check_floorplan_bad.txt 2>&1; test $$? -eq 1 || { cat $(FDE_BUILD)/check_floorplan_bad.txt; exit 1; }
	@for fault in $$(cat $(fde_bad_case)/faults); do \
	  grep -q "^FAIL $$fault:" $(FDE_BUILD)/check_floorplan_bad.txt || { echo "not caught: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan fails on $(fde_bad_case)/placed.def as expected"
