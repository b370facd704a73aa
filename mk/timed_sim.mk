# timed simulation of the routed netlist, the bench's clock-stop run at the slow and fast corners
TIMED_SIM_DB ?= build/flow/10_eco.odb
TIMED_SIM_NETLIST ?= build/flow/final.v
# nominal parasitics; each corner reads the file of its own beside it (final_slow.spef)
TIMED_SIM_SPEF ?= build/flow/final.spef
TIMED_SIM_DIR ?= build/timed_sim
TIMED_SIM_TIMEOUT ?= 3600
TIMED_CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TIMED_SIM_MODELS = $(TIMED_CELL_VERILOG)/sg13g2_udp.v $(TIMED_CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS)
TIMED_SIM_SCOPE := maloja_sync_tb.dut
# The testbench drives its inputs at the clock pin's edge, written for zero delays. With 1,
# each data input reaches the block at its clock's mean arrival, as the port budgets count;
# with 0 at the edge itself.
TIMED_SIM_PORT_DELAYS ?= 1
timed_files = $(TIMED_SIM_DIR)/$(1).sdf $(if $(filter 1,$(TIMED_SIM_PORT_DELAYS)),$(TIMED_SIM_DIR)/$(1)_ports.sdf)

# Setup is timed at the slow corner's late delays and hold at the fast corner's early ones.
timed_corner = --corner $(1) "$(SIMULATE_TIMED) $(4) $(call timed_delays,$(2),$(TIMED_SIM_SCOPE),$(3),CHECKS_REPORT)"
timed_sim_run = python3 scripts/timed_sim.py --netlist $(TIMED_SIM_NETLIST) --cells $(TIMED_SIM_MODELS) \
	--delay-files $(words $(call timed_files,slow)) --annotated '$(TIMED_ANNOTATED)' --check-columns $(TIMED_CHECK_COLUMNS) \
	--plusargs $(BENCH_CLOCKS) --timeout $(TIMED_SIM_TIMEOUT)

.PHONY: timed-sim timed-sim-sdf timed-sim-self-test

# one SDF of the block and one of the input ports a corner
timed-sim-sdf:
	@test -f $(TIMED_SIM_DB) || { echo "timed simulation: FAIL, no database $(TIMED_SIM_DB)"; exit 1; }
	mkdir -p $(TIMED_SIM_DIR)
	for corner in slow fast; do \
		rm -f $(TIMED_SIM_DIR)/$$corner.sdf $(TIMED_SIM_DIR)/$${corner}_ports.sdf; \
		TIMED_SIM_CORNER=$$corner TIMED_SIM_DB=$(TIMED_SIM_DB) TIMED_SIM_SPEF=$(TIMED_SIM_SPEF:.spef=_$$corner.spef) \
		TIMED_SIM_SDF=$(TIMED_SIM_DIR)/$$corner.sdf TIMED_SIM_PORTS_SDF=$(TIMED_SIM_DIR)/$${corner}_ports.sdf \
		$(call layout,scripts/write_sdf.tcl) > $(TIMED_SIM_DIR)/sdf_$$corner.log 2>&1 \
			|| { tail -5 $(TIMED_SIM_DIR)/sdf_$$corner.log; exit 1; }; \
		grep "^sdf:" $(TIMED_SIM_DIR)/sdf_$$corner.log; \
	done

# both corners side by side, each on four threads
timed-sim: timed-sim-sdf
	$(timed_sim_run) --out $(TIMED_SIM_DIR) \
		$(call timed_corner,slow,max,$(call timed_files,slow)) \
		$(call timed_corner,fast,min,$(call timed_files,fast))

# Bad inputs that must fail: the last run judged against a restart bound of 1, its slow
# corner's last synchronizer violation moved to an ordinary register, and the slow corner
# with every delay doubled, the input ports' too. The gated clocks then lose twice as
# much of their high phase, and the fine gates' shortest, 3.126 ns, falls under 45% of
# CCLK's period. That run ends at its 100th error, which comes within 30 ns.
TIMED_SELF_TEST_DIR := $(TIMED_SIM_DIR)/self_test
timed-sim-self-test: timed-sim-sdf
	$(timed_sim_run) --out $(TIMED_SIM_DIR) --evaluate-only --expect-fail --restart-bound 1 \
		$(call timed_corner,slow,max,$(call timed_files,slow)) $(call timed_corner,fast,min,$(call timed_files,fast))
	mkdir -p $(TIMED_SELF_TEST_DIR)
	for file in $(notdir $(call timed_files,slow)); do \
		python3 scripts/scale_sdf.py $(TIMED_SIM_DIR)/$$file $(TIMED_SELF_TEST_DIR)/$$file --factor 2 || exit 1; \
	done
	$(timed_sim_run) --out $(TIMED_SELF_TEST_DIR) --expect-fail \
		$(call timed_corner,slow_doubled,max,$(addprefix $(TIMED_SELF_TEST_DIR)/,$(notdir $(call timed_files,slow))),$(TIMED_STOP_EARLY))
	rm -rf $(TIMED_SELF_TEST_DIR)/other && mkdir -p $(TIMED_SELF_TEST_DIR)/other/slow
	cp $(TIMED_SIM_DIR)/slow/run.log $(TIMED_SIM_DIR)/slow/status.json $(TIMED_SELF_TEST_DIR)/other/slow/
	tail -1 $(TIMED_SIM_DIR)/slow/timing_checks.txt | grep -q 'u_status_snapshot.u_request_sync.stage1' \
		|| { echo "timed simulation self-test: FAIL, the slow run's last violation is not the one expected"; exit 1; }
	sed '$$s/u_status_snapshot.u_request_sync.stage1/u_status_snapshot.captured[3]/' $(TIMED_SIM_DIR)/slow/timing_checks.txt \
		> $(TIMED_SELF_TEST_DIR)/other/slow/timing_checks.txt
	$(timed_sim_run) --out $(TIMED_SELF_TEST_DIR)/other --evaluate-only --expect-fail \
		$(call timed_corner,slow,max,$(call timed_files,slow))
