# maloja_sync build: synthesis, floorplan, power grid, scan and placement, with checks
include tools/tools.mk
-include $(filter-out mk/flow.mk,$(wildcard mk/*.mk))

FLOW_DIR := build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
EQ_DIR := $(FLOW_DIR)/equivalence
# RTL from the design description; while that names no top, every file in rtl/, packages first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(filter rtl/maloja_sync.sv,$(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
FUNC_SDC := constraints/func.sdc
STAGE_SETUP := flow/setup.tcl $(FUNC_SDC)

.PHONY: synth floorplan place report ci-flow eqcheck early picture floorplan-check clean-flow FORCE

# A stage runs again only when the content of its inputs changes. Each stamp holds the
# checksums of a stage's inputs, the stamp of the stage before it among them, and is
# rewritten only when they differ.
content_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/synth.sha: FORCE
	@$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) $(TOOL_FILES))
$(STAMP_DIR)/01_floorplan.sha: $(STAMP_DIR)/synth.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/synth.sha $(STAGE_SETUP) flow/floorplan.tcl)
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

# synthesis
synth: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/synth.v: $(STAMP_DIR)/synth.sha
	printf '%s\n' $(RTL_FILES) > $(FLOW_DIR)/rtl.f
	rm -rf $(FLOW_DIR)/stages
	$(call synthesize,$(FLOW_DIR)/rtl.f,$(FUNC_SDC),$@.new,$(FLOW_DIR)/stages) > $(FLOW_DIR)/synth.log 2>&1 \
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
$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/06_stitch.odb

floorplan: $(FLOW_DIR)/04_pdn.odb
place: $(FLOW_DIR)/placed.def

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
eqcheck: $(FLOW_DIR)/placed.v
	$(call check_equivalence,$(FLOW_DIR)/placed.v)

# sign-off constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run signoff/maloja_sync.toml --early $(FLOW_DIR)/placed.def

# layout picture
picture: $(FLOW_DIR)/placed.def
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR)
