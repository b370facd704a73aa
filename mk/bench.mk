# top-level testbench: one simulator build, then every run with its verdict
BENCH_DIR := build/bench
BENCH_BINARY := $(BENCH_DIR)/obj/Vmaloja_sync_tb
BENCH_RUNS := workload qpsk psk8_normal apsk16 pilots_off overflow \
	soft_reset_sclk soft_reset_cclk soft_reset_dclk registers clock_stop resets
BENCH_PERIOD_NS := 7.407
BENCH_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tb/scan/clock_gate_cells.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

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
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' '); \
		if [ "$$verdict" != "BENCH PASS" ]; then verdict="BENCH FAIL"; failed=$$((failed + 1)); fi; \
		printf '%-16s %s %s\n' "$$run" "$$verdict" "$$figures"; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
