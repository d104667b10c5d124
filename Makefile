SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 3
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
ifeq ($(wildcard flow/flow.mk),)
.PHONY: layout
layout:
	@echo "no layout flow yet"
endif

include tools/tools.mk
include tools/checks.mk

# sign-off configuration
SIGNOFF = signoff run $(CONFIG) -j $(THREADS) $(if $(LAYOUT_DIR),-D layout=$(LAYOUT_DIR))

# power enters from the chip's bumps, 50 um apart for each rail, with the second rail half a pitch off the first in
# both directions. A bump column stands on the M9 strap of its rail nearest to the nominal column, since the chip's
# bump map follows the block's straps. Each bump is fed as its 16 um footprint (points 4 um apart along every strap
# of its rail under the pad), not as a single point. The straps come from the latest layout, and pitch and size
# from the flow's settings where it has them
define POWER_SOURCES
/^UNITS DISTANCE MICRONS/ { dbu = $4 }
/^DIEAREA/ { die_x = $7 / dbu; die_y = $8 / dbu }
/^SPECIALNETS/ { special = 1 }
/^END SPECIALNETS/ { special = 0 }
special && $1 == "-" { net = $2 }
special && / USE (POWER|GROUND)/ { if (!(net in straps)) { rails[++rail_count] = net; straps[net] = 0 } }
special && / M9 / {
    for (i = 1; i < NF; i++) if ($i == "(") break
    x = $(i + 1) / dbu; low = $(i + 2) / dbu; high = $(i + 6) / dbu
    if ($(i + 5) != "*" && $(i + 5) / dbu != x) next
    n = ++straps[net]
    strap_x[net, n] = x
    strap_low[net, n] = (low < high) ? low : high
    strap_high[net, n] = (low < high) ? high : low
}
function abs(value) { return value < 0 ? -value : value }
END {
    if (!rail_count) exit
    print "[power]"
    for (r = 1; r <= rail_count; r++) {
        net = rails[r]
        offset = (r == 1) ? pitch / 2 : pitch
        line = "sources." net " = ["
        last = -1
        for (column = offset; column + pad / 2 <= die_x; column += pitch) {
            bump_x = -1
            for (n = 1; n <= straps[net]; n++)
                if (bump_x < 0 || abs(strap_x[net, n] - column) < abs(bump_x - column)) bump_x = strap_x[net, n]
            if (bump_x < 0 || bump_x == last) continue
            last = bump_x
            for (bump_y = offset; bump_y + pad / 2 <= die_y; bump_y += pitch)
                for (n = 1; n <= straps[net]; n++) {
                    if (abs(strap_x[net, n] - bump_x) > pad / 2) continue
                    for (y = bump_y - pad / 2; y <= bump_y + pad / 2; y += step)
                        if (y >= strap_low[net, n] && y <= strap_high[net, n])
                            line = line sprintf("%s[\"M9\", %.3f, %.3f]", (line ~ /\[$/) ? "" : ", ", strap_x[net, n], y)
                }
        }
        print line "]"
    }
}
endef

flow_setting = $(or $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' flow/settings.tcl 2>/dev/null),$(2))
BUMP_PITCH := $(call flow_setting,bump_pitch,50)
BUMP_SIZE := $(call flow_setting,bump_size,16)
POWER_INCLUDE := $(BUILD)/signoff/fde.power.toml
POWER_DEF = $(firstword $(wildcard $(LAYOUT_DIR)/fde.def $(PLACED_DEF)))

$(POWER_INCLUDE): FORCE
	$(shell mkdir -p $(@D))$(file >$@.awk,$(value POWER_SOURCES))
	@awk -v pitch=$(BUMP_PITCH) -v pad=$(BUMP_SIZE) -v step=4 -f $@.awk $(or $(POWER_DEF),/dev/null) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

signoff: all $(POWER_INCLUDE)
	$(SIGNOFF)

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

ci: bench synth layout equiv early gate checks kit-timing

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/signoff
