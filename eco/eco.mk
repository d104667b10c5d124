ECO_DIR ?= $(or $(BUILD),build)/eco
ECO_START_DIR ?= $(LAYOUT_DIR)
ECO_KIT ?= $(or $(BUILD),build)/kit
ECO_TEST_DIR ?= $(ECO_DIR)/replace_test

eco_logs := $(ECO_DIR)/logs
eco_env = FDE_BUILD=$(ECO_DIR) FDE_KIT=$(ECO_KIT) FDE_ECO_START=$(ECO_START_DIR)/6_final.odb
eco_kit_files = $(addprefix $(ECO_KIT)/,banned_cells.txt removed_functions.tsv setRC.tcl rcx_patterns.rules)
eco_scripts = eco/eco.tcl eco/edits.tcl flow/settings.tcl flow/outline.tcl flow/reports.tcl flow/ir_estimate.tcl \
	scripts/kit_update.py $(FDE_ESTIMATE_HOOK) $(FDE_SDC)

.PHONY: eco eco-replace-test eco-timing
eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/fde.gds

# the grid is not touched, so the drop estimate takes its bumps from the closed layout
$(ECO_DIR)/bumps.csv: flow/bumps.py flow/settings.tcl $(ECO_START_DIR)/fde.def
	@mkdir -p $(@D)
	@$(PYTHON) flow/bumps.py --def $(ECO_START_DIR)/fde.def --csv $@

# the closed database on the updated kit: banned cells replaced, repaired, rerouted where touched
$(ECO_DIR)/6_final.sha: $(ECO_START_DIR)/6_final.odb $(ECO_KIT)/banned_cells.txt $(ECO_DIR)/bumps.csv FORCE
	$(call digest,$(eco_scripts) $(eco_kit_files) $(ECO_DIR)/bumps.csv $(FDE_POWER_TABLE) $<,$(fde_words))
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sha
	@mkdir -p $(eco_logs)
	@echo "6_final: eco/eco.tcl on $(ECO_START_DIR)/6_final.odb"
	@$(eco_env) /usr/bin/time -f '6_final %e s %M kB' -a -o $(eco_logs)/times.txt \
	  $(PNR) eco/eco.tcl < /dev/null > $(eco_logs)/6_final.log 2>&1 \
	  || (tail -n 20 $(eco_logs)/6_final.log; exit 1)
	@cat $(ECO_DIR)/reports/eco_summary.txt

$(ECO_DIR)/fde.def $(ECO_DIR)/fde.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/fde.gds: flow/stream.py $(ECO_DIR)/fde.def
	@echo "fde.gds: flow/stream.py"
	@$(KLAYOUT) -zz -r flow/stream.py -rd def=$(ECO_DIR)/fde.def -rd out=$@ -rd design=fde \
	  -rd settings=flow/settings.tcl -rd cells="$(fde_gds_cells)" -rd allow_empty='fake(ram|regfile)_.*' \
	  > $(eco_logs)/fde_gds.log 2>&1 || (tail -n 20 $(eco_logs)/fde_gds.log; exit 1)

# the closed database holds no banned cell, so the replacement is tested on a copy with some planted
eco-replace-test: $(ECO_START_DIR)/6_final.odb $(ECO_KIT)/banned_cells.txt
	@mkdir -p $(ECO_TEST_DIR)
	@FDE_BUILD=$(ECO_TEST_DIR) FDE_KIT=$(ECO_KIT) FDE_ECO_START=$< \
	  $(PNR) eco/replace_test.tcl < /dev/null > $(ECO_TEST_DIR)/replace_test.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|REPLACE TEST)' $(ECO_TEST_DIR)/replace_test.log; \
	  grep -q '^REPLACE TEST PASS' $(ECO_TEST_DIR)/replace_test.log && test $$status -eq 0

# the ECO's layout timed on the updated kit as the closed one is by kit-timing
eco-timing: $(ECO_DIR)/fde.def $(ECO_KIT)/banned_cells.txt
	FDE_KIT=$(ECO_KIT) FDE_KIT_DEF=$(ECO_DIR)/fde.def $(OPENROAD) -no_splash -exit -threads $(THREADS) \
	  scripts/kit_update_timing.tcl > $(eco_logs)/kit_timing.log 2>&1 || { tail -20 $(eco_logs)/kit_timing.log; exit 1; }
	@grep '^KIT TIMING' $(eco_logs)/kit_timing.log
