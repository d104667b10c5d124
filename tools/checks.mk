CHECKS_DIR := $(BUILD)/sc
CHECK_THREADS ?= 2
CHECK_SEED ?= 1
CHECK_DEF ?= $(PLACED_DEF)
FLOORPLAN_DEF ?= $(FDE_BUILD)/2_floorplan.def
SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED)
MACRO_MODELS := $(addprefix rtl/macros/,$(addsuffix .v,$(MACROS)))

.PHONY: checks scan-shift scan-shift-broken xcheck xcheck-placed xcheck-bad cell-report cell-report-bad
checks: scan-shift scan-shift-broken xcheck xcheck-placed xcheck-bad cell-report cell-report-bad

# netlist of the layout
SCAN_NETLIST := $(CHECKS_DIR)/fde_placed.v

$(CHECKS_DIR)/netlist.sha: $(CHECK_DEF) FORCE
	$(call digest,tests/scan/write_netlist.tcl $(CHECK_DEF),$(CHECK_DEF))

$(SCAN_NETLIST): tests/scan/write_netlist.tcl $(CHECK_DEF) $(CHECKS_DIR)/netlist.sha
	@test -n "$(CHECK_DEF)" || { echo "no placed DEF: the layout flow sets none"; exit 1; }
	@mkdir -p $(@D)
	@SCAN_DEF=$(CHECK_DEF) SCAN_NETLIST=$@ laypnr -exit -no_splash -threads $(CHECK_THREADS) $< < /dev/null \
		> $(CHECKS_DIR)/netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/netlist.log; rm -f $@; exit 1; }
	@! grep '^\[ERROR' $(CHECKS_DIR)/netlist.log || { rm -f $@; exit 1; }

# cell models
# the kit's models are RVT only, so each threshold gets a renamed copy. Flop and latch outputs get 20 ps, so that
# data launched at a clock edge can never reach a flop whose clock comes later through gates or a clock tree.
KIT_MODELS := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7sc7p5t_$(vt).v)

$(CHECKS_DIR)/cells/asap7sc7p5t_%.v: $(KIT_MODELS)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$^)" || { echo "no sequential cell models in $(KIT_DIR)/verilog"; exit 1; }
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^\s*buf (QN\?,/s/buf/buf #0.02/' $^ > $@

# scan shift
BROKEN_CHAIN ?= 7

$(CHECKS_DIR)/chains.svh: tests/scan/chains.py $(SCAN_NETLIST)
	@python3 $< $(SCAN_NETLIST) --bench $@ --list $(CHECKS_DIR)/chains.txt > $(CHECKS_DIR)/chains.log \
		|| { cat $(CHECKS_DIR)/chains.log; rm -f $@; exit 1; }
	@tail -1 $(CHECKS_DIR)/chains.log

scan-shift: tests/scan/fde_scan_tb.sv $(CHECKS_DIR)/chains.svh $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) $< > $(CHECKS_DIR)/scan.f
	@$(SIM) -f $(CHECKS_DIR)/scan.f +incdir+$(CHECKS_DIR) -nospecify --top fde_scan_tb \
		> $(CHECKS_DIR)/scan.log 2>&1 && grep -qx 'SCAN PASS' $(CHECKS_DIR)/scan.log \
		|| { tail -30 $(CHECKS_DIR)/scan.log; exit 1; }
	@echo "scan shift passes on $(SCAN_NETLIST), log in $(CHECKS_DIR)/scan.log"

# only the broken chain may fail, and it must
scan-shift-broken: tests/scan/fde_scan_tb.sv $(CHECKS_DIR)/chains.svh $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST)
	@python3 tests/scan/chains.py $(SCAN_NETLIST) --break-chain $(BROKEN_CHAIN) --out $(CHECKS_DIR)/fde_broken.v
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_DIR)/fde_broken.v $< > $(CHECKS_DIR)/scan_broken.f
	@$(SIM) -f $(CHECKS_DIR)/scan_broken.f +incdir+$(CHECKS_DIR) -nospecify --top fde_scan_tb \
		> $(CHECKS_DIR)/scan_broken.log 2>&1; status=$$?; \
	failing=$$(grep -E '^chain [0-9]+: [0-9]+ flops, .*, [1-9][0-9]* errors$$' $(CHECKS_DIR)/scan_broken.log | cut -d: -f1); \
	if [ $$status -ne 1 ] || ! grep -q '^SCAN FAIL' $(CHECKS_DIR)/scan_broken.log \
		|| [ "$$failing" != "chain $(BROKEN_CHAIN)" ]; then \
		tail -30 $(CHECKS_DIR)/scan_broken.log; echo "scan shift did not fail on chain $(BROKEN_CHAIN) alone"; exit 1; \
	fi
	@echo "scan shift fails on chain $(BROKEN_CHAIN) of $(CHECKS_DIR)/fde_broken.v as expected"

# reset X state
XCHECK_BENCH := tests/xcheck/fde_reset_tb.sv
XCHECK_RTL := $(RTL_FILES) $(MACRO_MODELS) tests/models/ICGx1_ASAP7_75t_L.v

xcheck: $(XCHECK_BENCH) $(XCHECK_RTL)
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(XCHECK_RTL) $< > $(CHECKS_DIR)/xcheck.f
	@$(SIM) -f $(CHECKS_DIR)/xcheck.f --top fde_reset_tb > $(CHECKS_DIR)/xcheck.log 2>&1 \
		&& grep -qx 'XCHECK PASS' $(CHECKS_DIR)/xcheck.log || { tail -20 $(CHECKS_DIR)/xcheck.log; exit 1; }
	@echo "reset X check passes on the RTL"

xcheck-placed: $(XCHECK_BENCH) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) $< > $(CHECKS_DIR)/xcheck_placed.f
	@$(SIM) -f $(CHECKS_DIR)/xcheck_placed.f -nospecify --top fde_reset_tb > $(CHECKS_DIR)/xcheck_placed.log 2>&1 \
		&& grep -qx 'XCHECK PASS' $(CHECKS_DIR)/xcheck_placed.log || { tail -20 $(CHECKS_DIR)/xcheck_placed.log; exit 1; }
	@echo "reset X check passes on $(SCAN_NETLIST)"

# sym_ready is held low in the bench, so a sym_valid without reset stays unknown
XCHECK_BAD_NP := $(CHECKS_DIR)/xcheck_bad/fde_np.sv

xcheck-bad: tests/xcheck/lost_reset.patch $(XCHECK_BENCH) $(XCHECK_RTL)
	@test -n "$(filter rtl/fde_np.sv,$(RTL_FILES))" || { echo "rtl/fde_np.sv is not among the design files"; exit 1; }
	@mkdir -p $(dir $(XCHECK_BAD_NP))
	@patch --fuzz=0 -s -o - rtl/fde_np.sv < $< > $(XCHECK_BAD_NP)
	@printf '%s\n' $(patsubst rtl/fde_np.sv,$(XCHECK_BAD_NP),$(XCHECK_RTL)) $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck_bad.f
	@$(SIM) -f $(CHECKS_DIR)/xcheck_bad.f --top fde_reset_tb > $(CHECKS_DIR)/xcheck_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^XCHECK FAIL' $(CHECKS_DIR)/xcheck_bad.log \
		|| ! grep -q 'sym_valid=x' $(CHECKS_DIR)/xcheck_bad.log; then \
		tail -20 $(CHECKS_DIR)/xcheck_bad.log; echo "reset X check did not catch the lost sym_valid reset"; exit 1; \
	fi
	@grep '^XCHECK FAIL' $(CHECKS_DIR)/xcheck_bad.log
	@echo "reset X check fails on $(XCHECK_BAD_NP) as expected"

# reset X check and its bad input on the RTL at another lane count, outside the one-lane checks
XCHECK_LANES ?= 2
XCHECK_LANES_DIR = $(CHECKS_DIR)/lanes$(XCHECK_LANES)
XCHECK_LANES_BAD_NP = $(XCHECK_LANES_DIR)/xcheck_bad/fde_np.sv

.PHONY: xcheck-lanes xcheck-bad-lanes
xcheck-lanes: $(XCHECK_BENCH) $(XCHECK_RTL)
	@mkdir -p $(XCHECK_LANES_DIR)
	@printf '%s\n' $(XCHECK_RTL) $< > $(XCHECK_LANES_DIR)/xcheck.f
	@$(SIM) +define+FDE_LANES=$(XCHECK_LANES) -f $(XCHECK_LANES_DIR)/xcheck.f --top fde_reset_tb \
		> $(XCHECK_LANES_DIR)/xcheck.log 2>&1 \
		&& grep -qx 'XCHECK PASS' $(XCHECK_LANES_DIR)/xcheck.log || { tail -20 $(XCHECK_LANES_DIR)/xcheck.log; exit 1; }
	@echo "reset X check passes on the RTL at $(XCHECK_LANES) lanes"

xcheck-bad-lanes: tests/xcheck/lost_reset.patch $(XCHECK_BENCH) $(XCHECK_RTL)
	@test -n "$(filter rtl/fde_np.sv,$(RTL_FILES))" || { echo "rtl/fde_np.sv is not among the design files"; exit 1; }
	@mkdir -p $(dir $(XCHECK_LANES_BAD_NP))
	@patch --fuzz=0 -s -o - rtl/fde_np.sv < $< > $(XCHECK_LANES_BAD_NP)
	@printf '%s\n' $(patsubst rtl/fde_np.sv,$(XCHECK_LANES_BAD_NP),$(XCHECK_RTL)) $(XCHECK_BENCH) > $(XCHECK_LANES_DIR)/xcheck_bad.f
	@$(SIM) +define+FDE_LANES=$(XCHECK_LANES) -f $(XCHECK_LANES_DIR)/xcheck_bad.f --top fde_reset_tb \
		> $(XCHECK_LANES_DIR)/xcheck_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^XCHECK FAIL' $(XCHECK_LANES_DIR)/xcheck_bad.log \
		|| ! grep -q 'sym_valid=x' $(XCHECK_LANES_DIR)/xcheck_bad.log; then \
		tail -20 $(XCHECK_LANES_DIR)/xcheck_bad.log; echo "reset X check did not catch the lost sym_valid reset"; exit 1; \
	fi
	@grep '^XCHECK FAIL' $(XCHECK_LANES_DIR)/xcheck_bad.log
	@echo "reset X check fails on $(XCHECK_LANES_BAD_NP) at $(XCHECK_LANES) lanes as expected"

# reset copies read as data change only at their readers' edges: the RTL must pass, and the RTL of commit
# a1a3e33, whose copies are asserted between edges, must fail on the copy monitor
RESET_BUILD ?= $(CHECKS_DIR)/reset

.PHONY: reset-copies
reset-copies: tests/unit/reset_tb.sv tests/unit/run_reset.sh
	@SIM="$(SIM)" RESET_BUILD=$(RESET_BUILD) tests/unit/run_reset.sh

# cells by threshold, banned cells and utilization
CELL_REPORT = python3 scripts/cell_report.py $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	--banned-list $(CHECKS_DIR)/kit/banned_cells.txt

$(CHECKS_DIR)/kit/banned_cells.txt: scripts/kit_update.py
	@python3 $< --platform $(KIT_DIR) --out $(CHECKS_DIR)/kit

$(FDE_BUILD)/2_floorplan.def: $(FDE_BUILD)/2_floorplan.odb ;

cell-report: scripts/cell_report.py $(CHECKS_DIR)/kit/banned_cells.txt $(CHECK_DEF) $(FLOORPLAN_DEF)
	@test -n "$(CHECK_DEF)" || { echo "no placed DEF: the layout flow sets none"; exit 1; }
	@$(CELL_REPORT) --start $(FLOORPLAN_DEF) $(CHECK_DEF) | tee $(CHECKS_DIR)/cell_report.txt

cell_report_case := tests/cases/cell_report_bad

cell-report-bad: scripts/cell_report.py $(CHECKS_DIR)/kit/banned_cells.txt $(cell_report_case)/placed.def $(cell_report_case)/expected
	@$(CELL_REPORT) $(cell_report_case)/placed.def > $(CHECKS_DIR)/cell_report_bad.txt 2>&1; \
	test $$? -eq 1 || { cat $(CHECKS_DIR)/cell_report_bad.txt; exit 1; }
	@while read -r line; do \
		grep -qF "$$line" $(CHECKS_DIR)/cell_report_bad.txt || { echo "not reported: $$line"; exit 1; }; \
	done < $(cell_report_case)/expected
	@echo "cell report fails on $(cell_report_case)/placed.def as expected"
