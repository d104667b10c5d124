SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 6
CONFIG := signoff/fde.toml

# design, as design.json lists it
# the macros' own models under rtl/macros are for simulation, and synthesis takes the macros from their Liberty views
design = $(shell jq -r '$(1)' design.json 2>/dev/null)
DESIGN_TOP := $(call design,.top)
RTL_FILES := $(call design,.files[] | select(startswith("rtl/macros/") | not))
RTL_INCLUDES := $(call design,.inc[]?)
RTL_DEFINES := $(call design,.defines // [] | if type == "object" then to_entries[] | "\(.key)=\(.value)" else .[] end)
MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

SYNTH_NETLIST := $(BUILD)/synth/fde.v
SYNTH_SDC := constraints/func.sdc

# cells that the coming kit update removes, kept out of synthesis and repair alike: inverters below unit drive,
# AOI and OAI cells with a three-input leg, and every SLVT sequential cell. ASAP7 names the legs of these cells in
# falling order, so a three-input leg always shows as a leading 3 (AOI31, AOI322, OAI333).
KIT_BANNED_CELLS := INVxp33_ASAP7_75t_* INVxp67_ASAP7_75t_* AOI3*_ASAP7_75t_* OAI3*_ASAP7_75t_* \
	DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
export KIT_BANNED_CELLS

# $(call digest,FILES,WORDS) rewrites its target only when the content of FILES or the WORDS change, so the
# stages behind it follow content and not dates
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# layout stages
# flow/flow.mk gives the target layout (through detailed routing and its own checks) and sets LAYOUT_DIR,
# PLACED_DEF and ROUTED_NETLIST. The routed views are LAYOUT_DIR/fde.def and fde.gds, as signoff/fde.toml reads them.
-include flow/flow.mk
-include eco/eco.mk
-include flow/handoff.mk
ifeq ($(wildcard flow/flow.mk),)
.PHONY: layout
layout:
	@echo "no layout flow yet"
endif

include tools/tools.mk
include tools/checks.mk

# sign-off configuration
SIGNOFF = signoff run $(CONFIG) -j $(THREADS) $(if $(LAYOUT_DIR),-D layout=$(LAYOUT_DIR))

# the bump feed points that sign-off reads, from the last layout's grid (flow/bumps.py); with no
# layout yet the include is empty, which serves the checks that read no layout
POWER_INCLUDE := $(BUILD)/signoff/fde.power.toml

$(POWER_INCLUDE): FORCE
	@mkdir -p $(@D)
	@if [ -f $(FDE_BUILD)/2_floorplan.def ]; then \
	  python3 flow/bumps.py --def $(FDE_BUILD)/2_floorplan.def --toml $@; \
	else \
	  echo "# no layout yet" > $@; \
	fi

# the workload power map for the flow's drop estimate, from a sign-off run that measured power on the
# current layout; made by hand after such a run, and committed
POWER_RUN ?= $(BUILD)/signoff/fde
.PHONY: power-map
power-map:
	python3 scripts/power_map.py --instances $(POWER_RUN)/power/instances.tsv --def $(LAYOUT_DIR)/fde.def \
	  --source "$(POWER_RUN_NAME)" -o flow/workload_power.csv

# targets
.PHONY: all synth equiv bench early gate kit kit-timing signoff ci clean
all: synth layout equiv

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_PASS)

bench: $(POWER_INCLUDE)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

EARLY_INPUT = $(or $(PLACED_DEF),$(SYNTH_NETLIST))
early: $(EARLY_INPUT) $(POWER_INCLUDE)
	$(SIGNOFF) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# Whole sign-off runs, of the closed layout and of the ECO's layout on the updated kit, each with the
# project's own checks on its routed netlist, and with their figures recorded in runs/signoff.csv.
# Both runs are made even if the first fails. A whole run of this block needs up to 36 GB at four jobs.
SIGNOFF_JOBS ?= 4
SIGNOFF_CLOSED = signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(LAYOUT_DIR) --record
SIGNOFF_ECO = signoff run signoff/fde_eco.toml -j $(SIGNOFF_JOBS) -D eco=$(ECO_DIR) -D start=$(LAYOUT_DIR) \
	-D kit=$(ECO_KIT) --record

.PHONY: own-checks-closed own-checks-eco
own-checks-closed: layout
	$(MAKE) --no-print-directory checks CHECK_DEF=$(LAYOUT_DIR)/fde.def CHECKS_DIR=$(BUILD)/sc_closed

own-checks-eco: layout eco
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_DIR)/fde.def CHECKS_DIR=$(BUILD)/sc_eco
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --start $(FDE_BUILD)/2_floorplan.def \
	  $(ECO_DIR)/fde.def

# Both products: the one-lane chain (closed layout, ECO) and the derivative's chain (lane, top) are independent and
# are built side by side, at most two steps at a time of THREADS threads each. The whole sign-off runs take turns
# through a lock, one at a time, since two together could pass the 48 GB of the machine.
SIGNOFF_LOCK = flock $(BUILD)/signoff.lock
LEVEL_SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-one-lane signoff-derivative own-checks-derivative
signoff:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -j 2 signoff-one-lane signoff-derivative

# the bump points follow the floorplan, so they are written once the layouts are built, two steps at a time or not
signoff-one-lane: all eco own-checks-closed own-checks-eco
	@$(MAKE) --no-print-directory $(POWER_INCLUDE)
	$(SIGNOFF_LOCK) $(SIGNOFF_CLOSED); closed=$$?; $(SIGNOFF_LOCK) $(SIGNOFF_ECO); eco=$$?; \
	test $$closed -eq 0 && test $$eco -eq 0

# the lane's run first, since the top counts each lane copy at its power; the drop over both levels reads both
signoff-derivative: derivative own-checks-derivative
	@$(MAKE) --no-print-directory $(TOP2_POWER_INCLUDE)
	$(SIGNOFF_LOCK) signoff run signoff/fde_lane.toml -j $(LEVEL_SIGNOFF_JOBS) --record; lane=$$?; \
	$(SIGNOFF_LOCK) signoff run signoff/fde2.toml -j $(LEVEL_SIGNOFF_JOBS) --record; top=$$?; \
	mkdir -p $(LEVEL_CHECKS_DIR); \
	$(LEVEL_DROP) --level fde_lane $(LEVEL_LANE_SIGNOFF) --level fde2 $(LEVEL_TOP2_SIGNOFF) | tee $(LEVEL_CHECKS_DIR)/drop.txt; \
	drop=$$?; test $$lane -eq 0 && test $$top -eq 0 && test $$drop -eq 0

# the last layout the flow wrote, held to the checks that CI makes: slack, constrained endpoints, placement,
# supplies, macros and, once routed, wiring and router violations; misses must stand in signoff/pending
gate: layout
	openroad -no_splash -exit -threads $(THREADS) scripts/flow_gate.tcl > $(BUILD)/gate.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|GATE)' $(BUILD)/gate.log; exit $$status

# the updated kit, made from the installed one, and the routed layout timed on it
KIT_UPDATE_DIR := $(BUILD)/kit
kit: $(KIT_UPDATE_DIR)/banned_cells.txt

$(KIT_UPDATE_DIR)/banned_cells.txt: scripts/kit_update.py
	python3 $< --platform $(KIT_DIR) --out $(KIT_UPDATE_DIR)

kit-timing: kit layout
	FDE_KIT=$(KIT_UPDATE_DIR) openroad -no_splash -exit -threads $(THREADS) scripts/kit_update_timing.tcl \
		> $(BUILD)/kit_timing.log 2>&1 || { tail -20 $(BUILD)/kit_timing.log; exit 1; }
	@grep '^KIT TIMING' $(BUILD)/kit_timing.log

# the ECO and the hand-offs follow the layouts they are made from, also when make runs targets side by side
ci: bench synth layout equiv early gate checks reset-copies kit-timing eco eco-replace-test handoff-closed \
	handoff-eco handoff-check-bad ci-derivative handoff-derivative lane-counts

$(HANDOFF_DIR)/closed/inputs.sha: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/fde.gds
$(HANDOFF_DIR)/eco/inputs.sha: $(ECO_DIR)/6_final.odb $(ECO_DIR)/fde.gds

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff

# the two-lane derivative: synthesis, layout and equivalence of its levels, their early sign-off checks,
# and the own checks over both levels
include tools/levels.mk
-include flow/levels.mk
include tools/level_checks.mk
include tools/level_equiv.mk
include tools/level_scan.mk
-include flow/levels_checks.mk

.PHONY: derivative lane-early top2-early
derivative: lane-layout lane-views top2-layout

lane-early: $(LANE_BUILD)/3_place.def
	signoff run signoff/fde_lane.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/lane_early

top2-early: $(TOP2_BUILD)/3_place.def $(TOP2_POWER_INCLUDE)
	signoff run signoff/fde2.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/top2_early

# The derivative's checks read the layouts without rules of their own for them, so they run once both
# levels are routed: early sign-off, equivalence of each level's routed netlist, and the own checks over
# both levels with their bad inputs. The drops over both levels need whole sign-off runs and stay out.
DERIVATIVE_CHECKS := lane-early top2-early equiv-lane equiv-top2 equiv-lane-bad equiv-top2-bad flat-timing \
	flat-timing-bad level-cell-report level-cell-report-bad lane-floorplan lane-floorplan-bad level-drop-bad \
	top2-floorplan top2-routed top2-floorplan-bad scan-shift-levels scan-shift-levels-broken xcheck-levels \
	xcheck-levels-bad xcheck-lanes xcheck-bad-lanes

# the bench at one, two and three lanes with the bound checkers, and the lane's unit bench at two lanes with its own
.PHONY: lane-counts
lane-counts:
	LANES_BUILD=$(BUILD)/lanes tests/lanes/run_lanes.sh
	LANES=2 LANE_BUILD=$(BUILD)/lane tests/unit/run_lane.sh

# the own checks over both levels that sign-off leaves to the project, with their bad inputs
OWN_CHECKS_DERIVATIVE := equiv-lane equiv-top2 equiv-lane-bad equiv-top2-bad flat-timing flat-timing-bad \
	level-cell-report level-cell-report-bad lane-floorplan lane-floorplan-bad level-drop-bad top2-floorplan \
	top2-routed top2-floorplan-bad scan-shift-levels scan-shift-levels-broken xcheck-levels xcheck-levels-bad \
	xcheck-lanes xcheck-bad-lanes lane-counts

.PHONY: ci-derivative
ci-derivative: derivative
	$(MAKE) --no-print-directory -k -j 2 $(DERIVATIVE_CHECKS)

own-checks-derivative: derivative
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_DERIVATIVE)
