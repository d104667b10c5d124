# Equivalence of the derivative's levels with their RTL, each on its routed netlist. The checks take the netlists as
# they are and build nothing, so a level without a routed netlist fails.
LANE_EQUIV_NETLIST ?= $(LANE_BUILD)/fde_lane.v
TOP2_EQUIV_NETLIST ?= $(TOP2_BUILD)/fde.v
LANE_EQUIV_DIR ?= $(LANE_BUILD)/eqcheck
TOP2_EQUIV_DIR ?= $(TOP2_BUILD)/eqcheck

# every threshold's sequential view, as for the one-lane block, but from the updated kit
LEVEL_EQUIV_LIBS := $(foreach lib,$(filter-out $(MACRO_LIBS),$(EQUIV_LIBS)),$(call kit_lib,$(lib)))
LANE_EQUIV_LIBS := $(LEVEL_EQUIV_LIBS) $(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(LANE_MACROS)))
# the lane is a cell of its timing view on both sides, so eqcheck holds it as a box: its inputs are compared and its
# outputs are free
TOP2_EQUIV_LIBS := $(LEVEL_EQUIV_LIBS) $(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(TOP2_MACROS))) $(LANE_SLOW_LIB)

# $(call level_equiv,DIR,TOP,FILES,DEFINES,LIBS,NETLIST,STAGES,CLOCKS,CONTROL_RULE)
define level_equiv
	@for file in $(6) $(7) $(5) $(3); do test -e $$file || { echo "$$file is missing"; exit 1; }; done
	@echo "equivalence of $(6) with the RTL of $(2), log in $(1)/eqcheck.out"
	@rm -rf $(1)/in $@
	@mkdir -p $(1)/in
	@gatesyn ref --top $(2) $(addprefix --lib ,$(5)) --ignore-assertions $(addprefix -D ,$(4)) \
		--remove-port scan_out --findings $(1)/in/reference.found -o $(1)/in/reference.v $(3) \
		> $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	@tclsh tools/eqcheck/remove_ports.tcl $(6) $(1)/in/netlist.v scan_out
	@cp -r $(7) $(1)/in/stages
	@sed -e "s|@TOP@|$(2)|; s|@CLOCKS@|$(foreach clock,$(8),'$(clock)',)|; s|@CONTROL_RULE@|$(9)|" \
		-e "s|@LIBERTY@|$$(printf "'%s'," $$(realpath $(5)))|; s|,\]|]|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@GOLDEN_X@|$$(grep -qwE '^(x|undriven|full_case|parallel_case)' $(1)/in/reference.found && echo dont_care || echo free)|" \
		tools/eqcheck/level_job.yaml > $(1)/job.yaml
	@cd $$(realpath $(1)) && /usr/bin/time -f '%e s elapsed, %U s user, %M kB peak' -o runtime.txt \
		eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		{ grep -h 'Verdict' eqcheck.out; tail -1 runtime.txt; } > verdict.txt; \
		test $$status -eq 0 || { cat verdict.txt; exit $$status; }
	@mv $(1)/verdict.txt $@
endef

# the lane, with one clock, so the guard against pulses on clocks and resets stays on
$(LANE_EQUIV_DIR)/inputs.sha: FORCE
	$(call digest,$(LANE_EQUIV_NETLIST) $(LANE_FILES) designs/fde_lane.json $(LANE_BUILD)/synth/stages/* \
	  $(LANE_EQUIV_LIBS) tools/level_equiv.mk tools/eqcheck/level_job.yaml tools/eqcheck/remove_ports.tcl,\
	  $(LANE_EQUIV_NETLIST) $(shell eqcheck --version))

$(LANE_EQUIV_DIR)/pass: $(LANE_EQUIV_DIR)/inputs.sha
	$(call level_equiv,$(LANE_EQUIV_DIR),fde_lane,$(LANE_FILES),$(LANE_DEFINES),\
	  $(LANE_EQUIV_LIBS),$(LANE_EQUIV_NETLIST),$(LANE_BUILD)/synth/stages,clk,on)

# the top, with two clocks. The RTL joins the lanes' chain inputs to the scan_in ports of chains 4 to 11, as the
# layout does, so every input pin of a lane is compared as it stands.
$(TOP2_EQUIV_DIR)/inputs.sha: FORCE
	$(call digest,$(TOP2_EQUIV_NETLIST) $(TOP2_FILES) designs/fde2.json $(TOP2_BUILD)/synth/stages/* \
	  $(TOP2_EQUIV_LIBS) tools/level_equiv.mk tools/eqcheck/level_job.yaml tools/eqcheck/remove_ports.tcl,\
	  $(TOP2_EQUIV_NETLIST) $(shell eqcheck --version))

$(TOP2_EQUIV_DIR)/pass: $(TOP2_EQUIV_DIR)/inputs.sha
	$(call level_equiv,$(TOP2_EQUIV_DIR),fde,$(TOP2_FILES),$(TOP2_DEFINES),\
	  $(TOP2_EQUIV_LIBS),$(TOP2_EQUIV_NETLIST),$(TOP2_BUILD)/synth/stages,clk axi_clk,off)

.PHONY: equiv-lane equiv-top2 equiv-lane-bad equiv-top2-bad
equiv-lane: $(LANE_EQUIV_DIR)/pass
	@cat $<

equiv-top2: $(TOP2_EQUIV_DIR)/pass
	@cat $<

# each check, seen to fail on a copy of its netlist with one fault: in the lane a NAND made a NOR, at the top the
# inverter or buffer into a lane pin made the other
LANE_EQUIV_BAD := $(LANE_BUILD)/eqcheck_bad
TOP2_EQUIV_BAD := $(TOP2_BUILD)/eqcheck_bad

# $(call equiv_bad,TARGET,NETLIST VARIABLE,DIR VARIABLE,FAULT DIR,FAULT)
define equiv_bad
	@mkdir -p $(4)
	@python3 tests/equiv/netlist_fault.py $($(2)) -o $(4)/$(notdir $($(2))) $(5)
	@$(MAKE) --no-print-directory $(1) $(2)=$(4)/$(notdir $($(2))) $(3)=$(4)/eqcheck > $(4)/make.log 2>&1; \
		grep -h 'Verdict' $(4)/eqcheck/eqcheck.out | grep -q 'NOT-EQUIVALENT (exit 1)' \
		|| { tail -20 $(4)/make.log; echo "$(1) did not fail on $(4)"; exit 1; }
	@grep -h 'Verdict' $(4)/eqcheck/eqcheck.out
	@tail -1 $(4)/eqcheck/runtime.txt
endef

equiv-lane-bad:
	$(call equiv_bad,equiv-lane,LANE_EQUIV_NETLIST,LANE_EQUIV_DIR,$(LANE_EQUIV_BAD)/gate,\
	  --retype NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R)

equiv-top2-bad:
	$(call equiv_bad,equiv-top2,TOP2_EQUIV_NETLIST,TOP2_EQUIV_DIR,$(TOP2_EQUIV_BAD)/gate,\
	  --complement-driver fde_lane '\g_lane[0].u_lane' in_tag)
