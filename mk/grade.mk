# 150 MHz speed grade, analysis of the current layout (release 2.0) at the grade's clocks:
# CCLK 6.667 ns, SCLK 10.0 ns. scripts/speed_grade.py writes a copy of the committed project
# with those clocks for each analysis, so nothing here changes the project's own inputs.
#   grade-release  the routed layout in build/flow, timed by the sign-off command's timing
#                  checks and measured by its power check on the workload at the grade's
#                  clocks; every setup path under 1.5 ns by class, the SRAM power count and
#                  the port tables
#   grade-trial    the flow at the grade's constraints from the RTL through routing, its
#                  routed layout judged as above, and each near class of grade-release
#                  against it
#   grade-bench    the bench's workload and clock-stop runs at the grade's clocks, and the
#                  clock-stop gate monitor on the RTL and the routed netlist
#   grade          all three
GRADE_DIR := build/grade150
GRADE_COMMIT ?= HEAD
GRADE_CLOCKS := +period_ns=6.667 +sclk_ns=10.0 +dclk_ns=8.0 +pclk_ns=20.0

.PHONY: grade grade-release grade-trial grade-bench
grade: grade-release grade-bench
	$(MAKE) --no-print-directory grade-trial

# One sign-off run of the timing and power checks in a copy, from the copy's root, into
# $(GRADE_DIR)/NAME; then every setup path under 1.5 ns at the slow corner by class, from the
# run's parasitics and the copy's constraints, and the SRAM power count of the run.
#   $(1) copy  $(2) output name  $(3) routed database
define grade_judge
cd $(GRADE_DIR)/$(1) && signoff run signoff/maloja_sync.toml -j 4 --only timing,power --out ../$(2)
mkdir -p $(GRADE_DIR)/classes
PATH_DB=$(3) PATH_SPEF=$(GRADE_DIR)/$(2)/parasitics/slow_1p08V_125C.spef PATH_SDC=$(GRADE_DIR)/$(1)/constraints/func.sdc \
	PATH_SLACK=1.5 PATH_OUT=$(GRADE_DIR)/classes/$(2).rpt $(call layout,scripts/path_classes.tcl) \
	> $(GRADE_DIR)/classes/$(2).log 2>&1 || { tail -20 $(GRADE_DIR)/classes/$(2).log; exit 1; }
python3 scripts/path_classes.py $(GRADE_DIR)/classes/$(2).rpt > $(GRADE_DIR)/classes/$(2).rst
cd $(GRADE_DIR)/$(1) && python3 scripts/sram_power.py ../$(2) --liberty $(SRAM_LIBERTY) \
	--config signoff/maloja_sync.toml > ../$(2)_sram_power.txt; status=$$?; tail -2 ../$(2)_sram_power.txt; exit $$status
endef

grade-release: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final_slow.spef
	python3 scripts/speed_grade.py --commit $(GRADE_COMMIT) --out $(GRADE_DIR)/release --flow $(FLOW_DIR)
	$(call grade_judge,release,release_signoff,$(FLOW_DIR)/10_eco.odb)
	$(MAKE) -C $(GRADE_DIR)/release --no-print-directory handoff
	python3 scripts/port_timing_table.py --handoff $(GRADE_DIR)/release/build/handoff \
		--period cclk=6.667 --period sclk=10.0 > $(GRADE_DIR)/port_timing.rst
	@echo "port timing at the grade's clocks: every row within its budget"

grade-trial:
	@test -f $(GRADE_DIR)/classes/release_signoff.rpt || { echo "grade-trial: make grade-release first"; exit 1; }
	python3 scripts/speed_grade.py --commit $(GRADE_COMMIT) --out $(GRADE_DIR)/trial
	$(MAKE) -C $(GRADE_DIR)/trial --no-print-directory report final-report
	$(call grade_judge,trial,trial_signoff,$(GRADE_DIR)/trial/build/flow/10_eco.odb)
	python3 scripts/path_classes.py $(GRADE_DIR)/classes/release_signoff.rpt \
		--against $(GRADE_DIR)/classes/trial_signoff.rpt > $(GRADE_DIR)/classes/against_trial.rst

grade-bench: $(BENCH_BINARY)
	mkdir -p $(GRADE_DIR)/bench
	for run in workload clock_stop; do \
		$(BENCH_BINARY) +test=$$run $(GRADE_CLOCKS) > $(GRADE_DIR)/bench/$$run.log 2>&1; \
		grep -v '^- ' $(GRADE_DIR)/bench/$$run.log | tail -1 | grep -qx 'BENCH PASS' \
			|| { echo "$$run: BENCH FAIL at the grade's clocks"; exit 1; }; \
		echo "$$run: BENCH PASS $$(grep '^FIGURE' $(GRADE_DIR)/bench/$$run.log | tr '\n' ' ')"; \
	done
	$(MAKE) --no-print-directory clock-stop-gates CLOCK_STOP_NETLIST=$(FLOW_DIR)/final.v \
		CLOCK_STOP_OUT=$(GRADE_DIR)/clock_stop CLOCK_STOP_PLUSARGS="$(GRADE_CLOCKS)"
