# kit views
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
VTS := LVT RVT SLVT
LOGIC_LIBS := $(foreach vt,$(VTS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(MACROS)))
CELL_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(addprefix $(KIT_DIR)/lef/asap7sc7p5t_28_,$(addsuffix _1x_220121a.lef,L R SL))
MACRO_LEFS := $(addprefix $(KIT_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

# synthesis reads only the LVT sequential view, so flops, latches and clock gates are all LVT
SYNTH_LIBS := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LOGIC_LIBS)

# the equivalence check also reads what layout may add
EQUIV_LIBS := $(foreach vt,$(VTS),$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LOGIC_LIBS) $(MACRO_LIBS)

# synthesis
SYNTH_DIR := $(dir $(SYNTH_NETLIST))

$(SYNTH_DIR)inputs.sha: FORCE
	$(call digest,$(RTL_FILES) design.json $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,\
		$(DESIGN_TOP) $(RTL_INCLUDES) $(RTL_DEFINES) $(SYNTH_LIBS) $(MACRO_LIBS) $(CELL_LEFS) $(MACRO_LEFS) \
		$(KIT_BANNED_CELLS) $(shell gatesyn --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)inputs.sha
	@test -n "$(RTL_FILES)" || { echo "design.json lists no sources"; exit 1; }
	@echo "synthesis of $(DESIGN_TOP), log in $(SYNTH_DIR)synth.log"
	@rm -rf $(SYNTH_DIR)stages
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN_TOP) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_WIRE_RC=$(KIT_DIR)/setRC.tcl \
	/usr/bin/time -f '%e s elapsed, %U s user, %M kB peak' -o $(SYNTH_DIR)runtime.txt \
		gatesyn tools/synth.tcl > $(SYNTH_DIR)synth.log 2>&1 || { tail -40 $(SYNTH_DIR)synth.log; exit 1; }
	@grep -E '^(Warning|Note): \[(FLOW-04[0-2]|PROOF-001)\]' $(SYNTH_DIR)synth.log | tee $(SYNTH_DIR)summary.txt
	@cat $(SYNTH_DIR)vt.txt $(SYNTH_DIR)runtime.txt

# equivalence of the last netlist with the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with its inputs
# one level below
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_PASS := $(EQUIV_DIR)/pass
EQUIV_NETLIST = $(or $(ROUTED_NETLIST),$(SYNTH_NETLIST))
EQUIV_SCAN_PORTS = $(if $(ROUTED_NETLIST),scan_out)

$(EQUIV_DIR)/inputs.sha: FORCE
	$(call digest,$(EQUIV_NETLIST) $(RTL_FILES) design.json tools/eqcheck/job.yaml tools/eqcheck/remove_ports.tcl,\
		$(EQUIV_SCAN_PORTS) $(EQUIV_LIBS) $(shell eqcheck --version))

$(EQUIV_PASS): $(EQUIV_DIR)/inputs.sha $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL, log in $(EQUIV_DIR)/eqcheck.out"
	@rm -rf $(EQUIV_DIR)/in $@
	@mkdir -p $(EQUIV_DIR)/in
	@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
		$(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) --findings $(EQUIV_DIR)/in/reference.found \
		-o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@tclsh tools/eqcheck/remove_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(EQUIV_SCAN_PORTS)
	@cp -r $(SYNTH_DIR)stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,\]|]|" \
		-e "s|@THREADS@|$(THREADS)|" \
		-e "s|@GOLDEN_X@|$$(grep -qwE '^(x|undriven|full_case|parallel_case)' $(EQUIV_DIR)/in/reference.found && echo dont_care || echo free)|" \
		-e "$(if $(EQUIV_SCAN_PORTS),s|@CONSTANTS@|constants: {scan_en: 0}|,/@CONSTANTS@/d)" \
		tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.out; exit $$status
	@touch $@

.PHONY: tool-versions
tool-versions:
	@gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# layout stages run their OpenROAD scripts in the place-and-route tool, with a fixed thread count so runs repeat
PNR = laypnr -exit -no_splash -threads $(THREADS)

# the router's version, which the layout stages count among their inputs
PNR_VERSION := $(shell laypnr -version)

# the router's own setting for wire estimates, sourced by the layout stages after the kit's RC
export FDE_ESTIMATE_HOOK := tools/layout_rc.tcl
