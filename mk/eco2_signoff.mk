# Release 3.1: the sign-off command on the ECO's layout, the project's own checks on its
# netlist and the patched RTL, and its hand-off views, each in folders of their own
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_DB := $(ECO2_DIR)/10_eco.odb
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SIGNOFF_DIR := build/signoff/eco2
ECO2_HANDOFF_DIR := build/handoff_eco2
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_CHECKS = SCAN_DIR=build/scan_eco2 VERIFY_DIR=build/verify_eco2 VERIFY_RTL="$(ECO2_RTL)" \
	RESET_SELF_TEST_RTL=$(ECO2_SOURCE)/rtl/reset_sync.sv \
	SCAN_NETLIST=$(ECO2_DIR)/final.v SCAN_CHAINS=$(ECO2_DIR)/scan_chains.txt \
	RESET_NETLIST=$(ECO2_DIR)/final.v CLOCK_STOP_NETLIST=$(ECO2_DIR)/final.v \
	CLOCK_TREE_DB=$(ECO2_DB) CLOCK_TREE_SPEF=$(ECO2_DIR)/final.spef \
	ROUTED_DIR=$(ECO2_DIR) ROUTED_DB=$(ECO2_DB) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) \
	SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) SRAM_POWER_CONFIG=signoff/maloja_sync_eco2.toml

.PHONY: eco2-design signoff-eco2 handoff-eco2 eco2-timed-sim eco2-cases eco2-unit-test

# the patched copy's design description, with its paths from the project's root
eco2-design: $(ECO2_DESIGN)
$(ECO2_DESIGN): $(ECO2_SOURCE)/design.json $(ECO2_DIR)/cases.txt scripts/eco_design.py
	cp -r $(ECO2_DIR)/new_cases/. $(ECO2_SOURCE)/tests/cases/
	python3 scripts/eco_design.py $(ECO2_SOURCE) $@

# hand-off views of the ECO's layout, written and read back as release 3.0's are
handoff-eco2: $(ECO2_DIR)/final.gds $(ECO2_DIR)/final.spef
	$(MAKE) --no-print-directory handoff $(ECO2_CHECKS)

# The sign-off run and every own check run, and the target fails if any of them failed.
signoff-eco2: $(ECO2_DIR)/final.gds $(ECO2_DIR)/final.spef $(ECO2_DESIGN) handoff-eco2
	rm -f $(ECO2_SIGNOFF_DIR).failed
	signoff run signoff/maloja_sync_eco2.toml -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_DIR) || touch $(ECO2_SIGNOFF_DIR).failed
	$(MAKE) --no-print-directory eco2-own-checks || touch $(ECO2_SIGNOFF_DIR).failed
	test ! -e $(ECO2_SIGNOFF_DIR).failed

# the project's own checks on the ECO, the SRAM count on the sign-off run in ECO2_SIGNOFF_DIR
.PHONY: eco2-own-checks
eco2-own-checks: $(ECO2_DIR)/final.spef $(ECO2_DESIGN) handoff-eco2
	rm -f $(ECO2_DIR)/own_checks.failed
	for check in scan-shift reset-sim clock-stop-gates clock-tree-report port-timing sram-power eco2-unit-test; do \
		$(MAKE) --no-print-directory $$check $(ECO2_CHECKS) || { echo "own check $$check: FAIL"; touch $(ECO2_DIR)/own_checks.failed; }; \
	done
	test ! -e $(ECO2_DIR)/own_checks.failed

# the clock-stop run on the ECO's routed netlist with delays at both corners
eco2-timed-sim: $(ECO2_DIR)/final.spef
	$(MAKE) --no-print-directory timed-sim TIMED_SIM_DB=$(ECO2_DB) TIMED_SIM_NETLIST=$(ECO2_DIR)/final.v \
		TIMED_SIM_SPEF=$(ECO2_DIR)/final.spef TIMED_SIM_DIR=build/timed_sim_eco2

# The copy's new cases, made by its patched model: those that the project's own tests/cases
# lacks. The others stay the project's, which the patched model reproduces. They are kept
# beside the copy, which each change of a tracked file makes afresh, and put into its cases
# folder with its design description.
ECO2_CASES_STAMP := $(ECO2_DIR)/stamps/cases.sha
$(ECO2_CASES_STAMP): $(ECO2_DIR)/source/design.json FORCE
	@$(call content_stamp,$(ECO2_DIR)/source/model/*.py)
$(ECO2_DIR)/cases.txt: $(ECO2_CASES_STAMP)
	rm -rf $(ECO2_DIR)/new_cases
	cd $(ECO2_DIR)/source/model && names=$$(python3 -c 'import os, make_cases; \
		print(" ".join(case.name for case in make_cases.CASES if not os.path.isdir("$(CURDIR)/tests/cases/" + case.name)))') \
		&& test -n "$$names" && python3 make_cases.py --output $(CURDIR)/$(ECO2_DIR)/new_cases $$names > $(CURDIR)/$@.new
	mv $@.new $@
eco2-cases: $(ECO2_DIR)/cases.txt
	cat $<

# the frame synchronizer's unit test of the patched copy, model against RTL slot by slot
eco2-unit-test: $(ECO2_DIR)/source/design.json
	sh $(ECO2_DIR)/source/tests/units/frame_sync/run.sh

# picture of the ECO's routed layout for the README
.PHONY: eco2-picture
eco2-picture: $(ECO2_DIR)/final.def
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/picture.tcl > $(ECO2_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/picture.log; exit 1; }
	convert $(ECO2_DIR)/layout.png -colors 32 -define png:compression-level=9 runs/layout.png
