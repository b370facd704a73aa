# scan shift, four-state reset, clock-stop gate and clock-tree checks
include tools/simulation.mk

SCAN_DIR := build/scan
VERIFY_DIR := build/verify
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := +define+FUNCTIONAL $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CELL_MODELS := $(SCAN_DIR)/cells.v tb/scan/clock_gate_cells.v
NETLIST_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
VERIFY_RTL ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# the stitched netlist and chain order of the placed design
SCAN_NETLIST ?= build/flow/placed.v
SCAN_CHAINS ?= build/flow/scan_chains.txt

.PHONY: scan-shift scan-stitch reset-sim clock-stop-gates clock-tree-report

$(SCAN_DIR)/cells.v: tb/scan/cell_models.py
	mkdir -p $(SCAN_DIR)
	python3 tb/scan/cell_models.py $(CELL_LIBERTY) -o $@

shift_chains = python3 scripts/scan_shift.py --self-test --netlist $(1) --chains $(2) \
	--cells $(NETLIST_MODELS) --simulator "$(SIMULATE_NETLIST)" --out $(SCAN_DIR)/shift

scan-shift: $(SCAN_DIR)/cells.v
	$(call shift_chains,$(SCAN_NETLIST),$(SCAN_CHAINS))

# stitch a copy of a placed database outside the flow, then shift through its chains
SCAN_DB ?= build/flow/05_place.odb
scan-stitch: $(SCAN_DIR)/cells.v
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) $(call layout,tb/scan/stitch.tcl) > $(SCAN_DIR)/stitch.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/stitch.log; exit 1; }
	grep "^scan:" $(SCAN_DIR)/stitch.log
	$(call shift_chains,$(SCAN_DIR)/stitched.v,$(SCAN_DIR)/scan_chains.txt)

# four-state reset: the RTL with its control registers, then the netlist with every flop
RESET_NETLIST ?= build/flow/placed.v
# the file of VERIFY_RTL that the self-test takes the reset from
RESET_SELF_TEST_RTL ?= rtl/reset_sync.sv
reset-sim: $(SCAN_DIR)/cells.v
	scripts/reset_sim.sh --control --self-test $(RESET_SELF_TEST_RTL) $(VERIFY_DIR)/reset_rtl "$(SIMULATE_RTL)" \
		$(VERIFY_RTL) tb/scan/clock_gate_cells.v $(SRAM_MODELS)
	@test -f $(RESET_NETLIST) || { echo "reset: FAIL, no netlist $(RESET_NETLIST)"; exit 1; }
	scripts/reset_sim.sh --flops $(VERIFY_DIR)/reset_netlist "$(SIMULATE_NETLIST)" $(NETLIST_MODELS) $(RESET_NETLIST)

# the bench's clock-stop run with a phase monitor on each gate, on RTL and netlist, at
# design.json's clock periods; other plusargs and another output folder may be given
CLOCK_STOP_NETLIST ?= build/flow/placed.v
CLOCK_STOP_PLUSARGS ?= $(BENCH_CLOCKS)
CLOCK_STOP_OUT ?= $(VERIFY_DIR)/clock_stop
clock-stop-gates: $(SCAN_DIR)/cells.v
	python3 scripts/clock_stop_gates.py --simulator-rtl "$(SIMULATE_RTL)" --simulator-netlist "$(SIMULATE_NETLIST)" \
		--rtl $(VERIFY_RTL) --macros $(SRAM_MODELS) --netlist $(CLOCK_STOP_NETLIST) \
		--cells $(SCAN_DIR)/cells.v $(SRAM_MODELS) --out $(CLOCK_STOP_OUT) $(if $(CLOCK_STOP_PLUSARGS),--plusargs $(CLOCK_STOP_PLUSARGS))

# insertion delay and skew per domain at both corners, on the database after the clock tree
CLOCK_TREE_DB ?= build/flow/10_eco.odb
CLOCK_TREE_SPEF ?=
clock-tree-report:
	@test -f $(CLOCK_TREE_DB) || { echo "clock tree: FAIL, no database $(CLOCK_TREE_DB)"; exit 1; }
	mkdir -p $(VERIFY_DIR)
	status=0; for corner in slow fast; do rm -f $(VERIFY_DIR)/clock_tree_$$corner.txt; \
		CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) \
		CLOCK_TREE_REPORT=$(VERIFY_DIR)/clock_tree_$$corner.txt \
		$(call layout,scripts/clock_tree_report.tcl) > $(VERIFY_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
		cat $(VERIFY_DIR)/clock_tree_$$corner.txt 2>/dev/null || tail -5 $(VERIFY_DIR)/clock_tree_$$corner.log; \
	done; exit $$status

# the die, pins and macro placements of the routed layout against another release's routed
# DEF, which a fresh clone of that release's tag builds
FLOORPLAN_REFERENCE ?=
.PHONY: compare-floorplan
compare-floorplan:
	@test -n "$(FLOORPLAN_REFERENCE)" || { echo "floorplan comparison: FAIL, give FLOORPLAN_REFERENCE=DEF"; exit 1; }
	python3 scripts/compare_floorplan.py --self-test $(FLOORPLAN_REFERENCE) $(FLOW_DIR)/final.def
