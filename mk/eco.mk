# First ECO on release 1.0: a delay cell at the root of scan_en's buffer tree. It runs on a
# copy of the routed 1.0 database in a folder of its own and writes its own routed DEF,
# netlist, parasitics and GDS. The database keeps the name of the flow's last stage, so that
# the flow's report and hand-off scripts read it with FLOW_DIR set to this folder.
ECO_DIR := build/eco1
ECO_STAMP := $(ECO_DIR)/stamps/eco.sha
ECO_FILES := eco/scan_en_delay.tcl eco/scan_en_shift.sdc

.PHONY: eco1 eco1-gds eco1-report eco1-picture

$(ECO_STAMP): $(STAMP_DIR)/10_eco.sha FORCE
	@$(call content_stamp,$(STAMP_DIR)/10_eco.sha $(STAGE_SETUP) flow/extract.tcl flow/parasitics.tcl $(ECO_FILES))

$(ECO_DIR)/10_eco.odb: $(ECO_STAMP) $(FLOW_DIR)/10_eco.odb $(FLOW_DIR)/final.spef
	cp $(FLOW_DIR)/10_eco.odb $(ECO_DIR)/start.odb
	cp $(FLOW_DIR)/final_slow.spef $(ECO_DIR)/start_slow.spef
	cp $(FLOW_DIR)/final_fast.spef $(ECO_DIR)/start_fast.spef
	FLOW_DIR=$(ECO_DIR) $(call layout,eco/scan_en_delay.tcl) > $(ECO_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/eco.log
$(addprefix $(ECO_DIR)/,final.def final.v final.spef final_slow.spef final_fast.spef): $(ECO_DIR)/10_eco.odb ;

eco1: $(ECO_DIR)/final.def

# GDS of the ECO's layout, merged as the release's
eco1-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$< -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-rd output=$(ECO_DIR)/final.new.gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	mv $(ECO_DIR)/final.new.gds $@

# routed timing of both modes at the slow and fast corners, as for release 1.0
$(ECO_DIR)/final_report_%.txt: $(ECO_DIR)/final.spef flow/final_report.tcl constraints/%.sdc
	FINAL_MODE=$* FLOW_DIR=$(ECO_DIR) $(call layout,flow/final_report.tcl) > $(ECO_DIR)/final_report_$*.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/final_report_$*.log; exit 1; }
eco1-report: $(ECO_DIR)/final_report_func.txt $(ECO_DIR)/final_report_shift.txt
	cat $^

eco1-picture: $(ECO_DIR)/final.def
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	convert $(ECO_DIR)/layout.png -colors 32 -define png:compression-level=9 runs/layout.png
