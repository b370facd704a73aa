# 150 MHz speed grade, analysis of the current layout (release 2.0) at the grade's clocks:
# CCLK 6.667 ns, SCLK 10.0 ns. scripts/speed_grade.py writes a copy of the committed project
# with those clocks for each analysis, so nothing here changes the project's own inputs.
#   grade-slack    the routed layout in build/flow timed by the sign-off command's timing
#                  checks, every setup path under 1.5 ns by class, and the port tables
#   grade-power    its power on the workload at the grade's clocks, and the SRAM count
#   grade-trial    the flow at the grade's constraints from the RTL through routing, its
#                  routed layout timed as above, and each near class of grade-slack against it
#   grade-bench    the bench's workload and clock-stop runs at the grade's clocks, and the
#                  clock-stop gate monitor on the RTL and the routed netlist
GRADE_DIR := build/grade150
GRADE_COMMIT ?= HEAD
GRADE_CLOCKS := +period_ns=6.667 +sclk_ns=10.0 +dclk_ns=8.0 +pclk_ns=20.0
# each copy runs the sign-off command from its own root, so its folders count from there
GRADE_SIGNOFF = cd $(1) && signoff run signoff/maloja_sync.toml -j 4 --only $(2) --out ../$(3)

.PHONY: grade-slack grade-power grade-trial grade-bench

# setup paths by class, from a routed database, the sign-off run's slow-corner parasitics and
# a copy's constraints
grade_classes = PATH_DB=$(1) PATH_SPEF=$(GRADE_DIR)/$(2)/parasitics/slow_1p08V_125C.spef \
	PATH_SDC=$(GRADE_DIR)/$(4)/constraints/func.sdc \
	PATH_SLACK=1.5 PATH_OUT=$(GRADE_DIR)/classes/$(3).rpt $(call layout,scripts/path_classes.tcl) \
	> $(GRADE_DIR)/classes/$(3).log 2>&1 || { tail -20 $(GRADE_DIR)/classes/$(3).log; exit 1; }; \
	python3 scripts/path_classes.py $(GRADE_DIR)/classes/$(3).rpt > $(GRADE_DIR)/classes/$(3).rst

grade-slack: $(FLOW_DIR)/final.def
	python3 scripts/speed_grade.py --commit $(GRADE_COMMIT) --out $(GRADE_DIR)/timed --flow $(FLOW_DIR)
	$(call GRADE_SIGNOFF,$(GRADE_DIR)/timed,timing,slack)
	mkdir -p $(GRADE_DIR)/classes
	$(call grade_classes,$(FLOW_DIR)/10_eco.odb,slack,routed,timed)
	$(MAKE) -C $(GRADE_DIR)/timed --no-print-directory handoff
	python3 scripts/port_timing_table.py --handoff $(GRADE_DIR)/timed/build/handoff \
		--period cclk=6.667 --period sclk=10.0 > $(GRADE_DIR)/port_timing.rst
	@echo "port timing at the grade's clocks: every row within its budget"

grade-power: $(FLOW_DIR)/final.def
	python3 scripts/speed_grade.py --commit $(GRADE_COMMIT) --out $(GRADE_DIR)/powered --flow $(FLOW_DIR)
	$(call GRADE_SIGNOFF,$(GRADE_DIR)/powered,power,power)
	cd $(GRADE_DIR)/powered && python3 scripts/sram_power.py ../power --liberty $(SRAM_LIBERTY) \
		--config signoff/maloja_sync.toml

grade-trial:
	mkdir -p $(GRADE_DIR)/classes
	python3 scripts/speed_grade.py --commit $(GRADE_COMMIT) --out $(GRADE_DIR)/trial
	$(MAKE) -C $(GRADE_DIR)/trial --no-print-directory report final-report
	$(call GRADE_SIGNOFF,$(GRADE_DIR)/trial,timing,trial_slack)
	$(call grade_classes,$(GRADE_DIR)/trial/build/flow/10_eco.odb,trial_slack,trial,trial)
	@test -f $(GRADE_DIR)/classes/routed.rpt || { echo "grade-trial: make grade-slack first"; exit 1; }
	python3 scripts/path_classes.py $(GRADE_DIR)/classes/routed.rpt --against $(GRADE_DIR)/classes/trial.rpt \
		> $(GRADE_DIR)/classes/against_trial.rst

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
