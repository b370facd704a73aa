# maloja_sync build: synthesis, floorplan, power grid, scan and placement, with checks

# everything the block hands over: the routed GDS, its timing reports and the hand-off views
.DEFAULT_GOAL := all
.PHONY: all
all: gds final-report handoff
include tools/tools.mk

# the layout scripts take the build folder from the environment
FLOW_DIR := build/flow
export FLOW_DIR
STAMP_DIR := $(FLOW_DIR)/stamps
EQ_DIR := $(FLOW_DIR)/equivalence
# RTL from the design description; while that names no top, every file in rtl/, packages first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(filter rtl/maloja_sync.sv,$(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
FUNC_SDC := constraints/func.sdc
SYNTH_SDC := $(FUNC_SDC) constraints/synthesis.sdc
STAGE_SETUP := flow/setup.tcl $(FUNC_SDC) constraints/shift.sdc

# the bench, checks and hand-off, which use the folders above
-include $(filter-out mk/flow.mk,$(wildcard mk/*.mk))

.PHONY: synth floorplan place cts groute droute route eco gds final-report signoff report ci-flow equivalence early picture floorplan-check clean-flow FORCE

# A stage runs again only when the content of its inputs changes. Each stamp holds the
# checksums of a stage's inputs, the stamp of the stage before it among them, and is
# rewritten only when they differ.
content_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/synth.sha: FORCE
	@$(call content_stamp,$(RTL_FILES) $(SYNTH_SDC) $(TOOL_FILES))
$(STAMP_DIR)/01_floorplan.sha: $(STAMP_DIR)/synth.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/synth.sha $(STAGE_SETUP) flow/floorplan.tcl flow/spares.tcl flow/pin_positions.tcl)
$(STAMP_DIR)/02_pins.sha: $(STAMP_DIR)/01_floorplan.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/01_floorplan.sha $(STAGE_SETUP) flow/pins.tcl)
$(STAMP_DIR)/03_scan.sha: $(STAMP_DIR)/02_pins.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/02_pins.sha $(STAGE_SETUP) flow/scan.tcl)
$(STAMP_DIR)/04_pdn.sha: $(STAMP_DIR)/03_scan.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/03_scan.sha $(STAGE_SETUP) flow/pdn.tcl)
$(STAMP_DIR)/05_place.sha: $(STAMP_DIR)/04_pdn.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/04_pdn.sha $(STAGE_SETUP) flow/place.tcl)
$(STAMP_DIR)/06_stitch.sha: $(STAMP_DIR)/05_place.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/05_place.sha $(STAGE_SETUP) flow/stitch.tcl flow/scan_stitch.tcl)
$(STAMP_DIR)/07_cts.sha: $(STAMP_DIR)/06_stitch.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/06_stitch.sha $(STAGE_SETUP) flow/cts.tcl $(LAYOUT_HOOKS))
$(STAMP_DIR)/08_groute.sha: $(STAMP_DIR)/07_cts.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/07_cts.sha $(STAGE_SETUP) flow/groute.tcl $(LAYOUT_HOOKS))
$(STAMP_DIR)/09_droute.sha: $(STAMP_DIR)/08_groute.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/08_groute.sha $(STAGE_SETUP) flow/droute.tcl)
$(STAMP_DIR)/10_eco.sha: $(STAMP_DIR)/09_droute.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/09_droute.sha $(STAGE_SETUP) flow/eco.tcl flow/parasitics.tcl)

# synthesis
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.v: $(STAMP_DIR)/synth.sha
	printf '%s\n' $(RTL_FILES) > $(FLOW_DIR)/rtl.f
	rm -rf $(FLOW_DIR)/stages
	$(call synthesize,$(FLOW_DIR)/rtl.f,$(SYNTH_SDC),$@.new,$(FLOW_DIR)/stages) > $(FLOW_DIR)/synth.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	mv $@.new $@

# layout stages, each from the database of the one before
$(FLOW_DIR)/%.odb: $(STAMP_DIR)/%.sha
	$(call layout,flow/$(word 2,$(subst _, ,$*)).tcl) > $(FLOW_DIR)/$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$*.log; exit 1; }

$(FLOW_DIR)/01_floorplan.odb: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/02_pins.odb: $(FLOW_DIR)/01_floorplan.odb
$(FLOW_DIR)/03_scan.odb: $(FLOW_DIR)/02_pins.odb
$(FLOW_DIR)/04_pdn.odb: $(FLOW_DIR)/03_scan.odb
$(FLOW_DIR)/05_place.odb: $(FLOW_DIR)/04_pdn.odb
$(FLOW_DIR)/06_stitch.odb: $(FLOW_DIR)/05_place.odb
$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/06_stitch.odb ;
$(FLOW_DIR)/07_cts.odb: $(FLOW_DIR)/06_stitch.odb
$(FLOW_DIR)/08_groute.odb: $(FLOW_DIR)/07_cts.odb
$(FLOW_DIR)/09_droute.odb: $(FLOW_DIR)/08_groute.odb
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/09_droute.odb
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/10_eco.odb ;

floorplan: $(FLOW_DIR)/04_pdn.odb
place: $(FLOW_DIR)/placed.def
cts: $(FLOW_DIR)/07_cts.odb
groute: $(FLOW_DIR)/08_groute.odb
droute: $(FLOW_DIR)/09_droute.odb
route eco: $(FLOW_DIR)/final.def

# slack per clock and utilization of the placed design
report: $(FLOW_DIR)/report.txt
$(FLOW_DIR)/report.txt: $(FLOW_DIR)/06_stitch.odb flow/report.tcl
	$(call layout,flow/report.tcl) > $(FLOW_DIR)/report.log 2>&1 || { tail -20 $(FLOW_DIR)/report.log; exit 1; }

# CI: synthesis through placement and the scan stitch, then the flow's own checks and the
# floorplan check
ci-flow: $(FLOW_DIR)/placed.def $(FLOW_DIR)/report.txt
	$(call layout,flow/check.tcl) > $(FLOW_DIR)/check.log 2>&1 || { grep -h "CHECK FAIL\|Error" $(FLOW_DIR)/check.log; exit 1; }
	$(MAKE) floorplan-check
	cat $(FLOW_DIR)/report.txt

floorplan-check: $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py --self-test $(FLOW_DIR)/placed.def

# equivalence of the placed netlist with the RTL
equivalence: $(FLOW_DIR)/placed.v
	$(call check_equivalence,$(FLOW_DIR)/placed.v)

# sign-off constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run signoff/maloja_sync.toml --early $(FLOW_DIR)/placed.def

# GDS of the routed design, with the layouts of the kit's cells and SRAMs
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)
GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds)
# the SRAM layouts hold empty placeholder cells of their bit-cell kit
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$< -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-rd output=$(FLOW_DIR)/final.new.gds > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mv $(FLOW_DIR)/final.new.gds $@

# parasitics and the routed timing of both modes at the slow and fast corners
$(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef: $(FLOW_DIR)/final.spef
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/10_eco.odb flow/extract.tcl flow/parasitics.tcl
	$(call layout,flow/extract.tcl) > $(FLOW_DIR)/extract.log 2>&1 || { tail -20 $(FLOW_DIR)/extract.log; exit 1; }
$(FLOW_DIR)/final_report_%.txt: $(FLOW_DIR)/final.spef flow/final_report.tcl constraints/%.sdc
	FINAL_MODE=$* $(call layout,flow/final_report.tcl) > $(FLOW_DIR)/final_report_$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/final_report_$*.log; exit 1; }
final-report: $(FLOW_DIR)/final_report_func.txt $(FLOW_DIR)/final_report_shift.txt
	cat $^

# picture of the routed layout
picture: $(FLOW_DIR)/final.def
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	convert $(FLOW_DIR)/layout.png -colors 32 -define png:compression-level=9 runs/layout.png

# The whole build to the routed GDS, the sign-off command on it, and the project's own checks
# on the routed netlist and hand-off models. Every part runs, and the target fails if any of
# them failed. The sign-off run stands on a line of its own, so that make -n only prints it. They record nothing: the records
# in runs/ are renewed by hand, with the run that moved the figures.
SIGNOFF_DIR := build/signoff/full
SIGNOFF_JOBS ?= 8
ROUTED_CHECKS := SCAN_NETLIST=$(FLOW_DIR)/final.v RESET_NETLIST=$(FLOW_DIR)/final.v \
	CLOCK_STOP_NETLIST=$(FLOW_DIR)/final.v CLOCK_TREE_DB=$(FLOW_DIR)/10_eco.odb \
	CLOCK_TREE_SPEF=$(FLOW_DIR)/final.spef
signoff: $(FLOW_DIR)/final.gds final-report handoff
	rm -f $(SIGNOFF_DIR).failed
	signoff run signoff/maloja_sync.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) || touch $(SIGNOFF_DIR).failed
	for check in scan-shift reset-sim clock-stop-gates clock-tree-report port-timing sram-power; do \
		$(MAKE) --no-print-directory $$check $(ROUTED_CHECKS) || touch $(SIGNOFF_DIR).failed; \
	done
	test ! -e $(SIGNOFF_DIR).failed

# The power check weighs the macros' enable states as if independent. This counts their clock
# energy from the same run's activity and holds the corrected total to the power goal.
SRAM_LIBERTY := $(foreach ports,1P 2P,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(ports)_256x32_c2_bm_bist_typ_1p20V_25C.lib)
SRAM_POWER_CONFIG ?= signoff/maloja_sync.toml
.PHONY: sram-power
sram-power:
	python3 scripts/sram_power.py $(SIGNOFF_DIR) --liberty $(SRAM_LIBERTY) --config $(SRAM_POWER_CONFIG)

clean-flow:
	rm -rf $(FLOW_DIR)

# slack and utilization of the routed design, by the same script as the placed one
.PHONY: routed-report
routed-report: $(FLOW_DIR)/routed_report.txt
$(FLOW_DIR)/routed_report.txt: $(FLOW_DIR)/10_eco.odb flow/report.tcl
	REPORT_STAGE=10_eco REPORT_FILE=$@ $(call layout,flow/report.tcl) > $(FLOW_DIR)/routed_report.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/routed_report.log; exit 1; }
	cat $@
