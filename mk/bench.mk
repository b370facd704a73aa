# top-level testbench: one simulator build, then every run with its verdict
BENCH_DIR := build/bench
BENCH_BINARY := $(BENCH_DIR)/obj/Vmaloja_sync_tb
# The runs and clock periods are design.json's, as the sign-off command runs them: each run's
# plusargs, then +period_ns with the first clock's (CCLK's) period. BENCH_CLOCKS is every
# functional clock's period as plusargs, for the project's own runs of the bench.
design_value = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_PERIOD_NS := $(call design_value,d["clocks"][0]["period_ns"])
clock_period = $(call design_value,[c["period_ns"] for c in d["clocks"] if c["port"] == "$(1)"][0])
BENCH_CLOCKS := +period_ns=$(call clock_period,cclk) +sclk_ns=$(call clock_period,sclk) \
	+dclk_ns=$(call clock_period,dclk) +pclk_ns=$(call clock_period,pclk)
BENCH_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tb/scan/clock_gate_cells.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# Runs beyond design.json's twelve, which the bench allows at most: the registers run on the
# timing_gain case, whose TIMING_GAIN write is alone in its CCLK stop.
BENCH_OWN_RUNS := "+test=registers +case=timing_gain +sclk_ns=10.0"

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(wildcard tb/*.sv) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
		--top-module maloja_sync_tb -Mdir $(BENCH_DIR)/obj -j 0 \
		$(BENCH_MODELS) $(BENCH_RTL) tb/maloja_sync_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# a run passes only when its last line is BENCH PASS
bench: $(BENCH_BINARY)
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
		> $(BENCH_DIR)/runs.txt || exit 1; \
	test -s $(BENCH_DIR)/runs.txt || { echo "bench: FAIL, design.json lists no run"; exit 1; }; \
	printf '%s\n' $(BENCH_OWN_RUNS) >> $(BENCH_DIR)/runs.txt; \
	failed=0; count=0; \
	while read -r plusargs; do \
		run=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//'); count=$$((count + 1)); \
		case "$$plusargs" in *+case=*) run="$$run-$$(echo "$$plusargs" | sed 's/.*+case=//; s/ .*//')";; esac; \
		$(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1 < /dev/null; \
		verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' '); \
		if [ "$$verdict" != "BENCH PASS" ]; then verdict="BENCH FAIL"; failed=$$((failed + 1)); fi; \
		printf '%-22s %s %s\n' "$$run" "$$verdict" "$$figures"; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$((count - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
