# Second ECO: release 3.1's RTL fix on release 3.0's routed database. The patched sources are
# synthesized with release 3.0's script and constraints, and the layout stages each read the
# database of the stage before from build/eco2, starting from a copy of build/flow/10_eco.odb.
# The last stage keeps the flow's name 10_eco, so that the flow's extraction, reports and
# hand-off scripts read it with FLOW_DIR set to build/eco2.
ECO2_DIR := build/eco2
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_SERIES ?= eco/series
ECO2_PATCHES = $(addprefix $(dir $(ECO2_SERIES)),$(shell sed -e 's/#.*//' $(ECO2_SERIES) 2>/dev/null))
# The copy holds every tracked file, but is made afresh only when a file that the patches, the
# copy's design description or its bench and cases read changes, so that a change of a
# document or a script leaves it, and its generated cases, alone.
ECO2_TRACKED := $(shell git ls-files rtl tb model tests constraints eco design.json doc/interface.rst 2>/dev/null)

.PHONY: eco2-source eco2-synth eco2

# patched copy of the tracked files
$(ECO2_STAMPS)/source.sha: FORCE
	@test -f $(ECO2_SERIES) || { echo "eco2: FAIL, no patch series $(ECO2_SERIES)"; exit 1; }
	@test -n "$(strip $(ECO2_PATCHES))" || { echo "eco2: FAIL, $(ECO2_SERIES) names no patch"; exit 1; }
	@test -n "$(ECO2_TRACKED)" || { echo "eco2: FAIL, git lists no tracked file"; exit 1; }
	@$(call content_stamp,$(ECO2_TRACKED) $(ECO2_SERIES) $(ECO2_PATCHES))

# Patches must apply exactly, without fuzz, so that no hunk lands in the wrong place.
$(ECO2_DIR)/source/design.json: $(ECO2_STAMPS)/source.sha
	rm -rf $(ECO2_DIR)/source $(ECO2_DIR)/source.new
	mkdir -p $(ECO2_DIR)/source.new
	git ls-files -z | xargs -0 cp --parents -t $(ECO2_DIR)/source.new
	for patch in $(ECO2_PATCHES); do \
		echo "eco2: applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_DIR)/source.new \
			-i $(CURDIR)/$$patch || { echo "eco2: FAIL, $$patch does not apply"; exit 1; }; \
	done
	test -z "$$(find $(ECO2_DIR)/source.new -name '*.rej' -o -name '*.orig')"
	mv $(ECO2_DIR)/source.new $(ECO2_DIR)/source
	touch $@

eco2-source: $(ECO2_DIR)/source/design.json

# Synthesis of the patched RTL with release 3.0's script and constraints. The file list is
# the patched design description's, and only the content of those files, the constraints and
# the synthesis script make it run again.
ECO2_RTL_LIST = python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]]' \
	$(ECO2_DIR)/source
$(ECO2_STAMPS)/synth.sha: $(ECO2_DIR)/source/design.json FORCE
	@$(call content_stamp,$$($(ECO2_RTL_LIST)) $(SYNTH_SDC) $(TOOL_FILES))

$(ECO2_DIR)/synth.v: $(ECO2_STAMPS)/synth.sha
	$(ECO2_RTL_LIST) > $(ECO2_DIR)/rtl.f
	rm -rf $(ECO2_DIR)/stages
	$(call synthesize,$(ECO2_DIR)/rtl.f,$(SYNTH_SDC),$@.new,$(ECO2_DIR)/stages) > $(ECO2_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/synth.log; exit 1; }
	mv $@.new $@

eco2-synth: $(ECO2_DIR)/synth.v

# Layout stages. Each stamp holds its inputs' checksums with the stamp before it, and the first
# stands on the release's own last stage.
ECO2_SETUP := $(STAGE_SETUP) flow/parasitics.tcl
eco2_stage = FLOW_DIR=$(ECO2_DIR) $(call layout,eco/$(1).tcl) >> $(ECO2_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(ECO2_DIR)/$(1).log; exit 1; }; grep "^eco2: $(1)," $(ECO2_DIR)/$(1).log

# The patch stage stands on the patched netlist itself, so that a change of the copy that
# leaves the netlist as it was, such as a new bench run, starts no layout stage.
$(ECO2_STAMPS)/patch.sha: $(ECO2_DIR)/synth.v $(STAMP_DIR)/10_eco.sha FORCE
	@$(call content_stamp,$(ECO2_DIR)/synth.v $(STAMP_DIR)/10_eco.sha $(ECO2_SETUP) \
		scripts/functional_eco.py eco/patch.tcl)
$(ECO2_STAMPS)/place.sha: $(ECO2_STAMPS)/patch.sha FORCE
	@$(call content_stamp,$(ECO2_STAMPS)/patch.sha $(ECO2_SETUP) eco/layout_edit.tcl eco/place.tcl)
$(ECO2_STAMPS)/route.sha: $(ECO2_STAMPS)/place.sha FORCE
	@$(call content_stamp,$(ECO2_STAMPS)/place.sha $(ECO2_SETUP) eco/layout_edit.tcl eco/route.tcl)
$(ECO2_STAMPS)/repair.sha: $(ECO2_STAMPS)/route.sha FORCE
	@$(call content_stamp,$(ECO2_STAMPS)/route.sha $(ECO2_SETUP) eco/layout_edit.tcl eco/repair.tcl)

# functional patch: the edit list from both netlists and the routed one, applied to a copy of
# the release's database
$(ECO2_DIR)/patch.odb: $(ECO2_STAMPS)/patch.sha $(ECO2_DIR)/synth.v $(FLOW_DIR)/synth.v $(FLOW_DIR)/final.def \
		$(FLOW_DIR)/scan_chains.txt
	cp $(FLOW_DIR)/10_eco.odb $(ECO2_DIR)/start.odb
	python3 scripts/functional_eco.py --before $(FLOW_DIR)/synth.v --after $(ECO2_DIR)/synth.v \
		--routed $(FLOW_DIR)/final.v --routed-def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/scan_chains.txt \
		--liberty $(SLOW_LIBERTY) --edits $(ECO2_DIR)/patch_edits.tcl --chains-out $(ECO2_DIR)/scan_chains.txt \
		--report $(ECO2_DIR)/patch_report.txt > $(ECO2_DIR)/patch.log 2>&1 || { tail -20 $(ECO2_DIR)/patch.log; exit 1; }
	$(call eco2_stage,patch)

$(ECO2_DIR)/place.odb: $(ECO2_STAMPS)/place.sha $(ECO2_DIR)/patch.odb
	rm -f $(ECO2_DIR)/place.log
	$(call eco2_stage,place)

$(ECO2_DIR)/route.odb: $(ECO2_STAMPS)/route.sha $(ECO2_DIR)/place.odb
	rm -f $(ECO2_DIR)/route.log
	$(call eco2_stage,route)

$(ECO2_DIR)/10_eco.odb: $(ECO2_STAMPS)/repair.sha $(ECO2_DIR)/route.odb
	rm -f $(ECO2_DIR)/repair.log
	$(call eco2_stage,repair)
$(addprefix $(ECO2_DIR)/,final.def final.v): $(ECO2_DIR)/10_eco.odb ;

# parasitics, GDS and the routed timing of both modes, as for the release
$(ECO2_DIR)/final_slow.spef $(ECO2_DIR)/final_fast.spef: $(ECO2_DIR)/final.spef
$(ECO2_DIR)/final.spef: $(ECO2_DIR)/10_eco.odb flow/extract.tcl flow/parasitics.tcl
	FLOW_DIR=$(ECO2_DIR) $(call layout,flow/extract.tcl) > $(ECO2_DIR)/extract.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/extract.log; exit 1; }

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$< -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-rd output=$(ECO2_DIR)/final.new.gds > $(ECO2_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	mv $(ECO2_DIR)/final.new.gds $@

$(ECO2_DIR)/final_report_%.txt: $(ECO2_DIR)/final.spef flow/final_report.tcl constraints/%.sdc
	FINAL_MODE=$* FLOW_DIR=$(ECO2_DIR) $(call layout,flow/final_report.tcl) > $(ECO2_DIR)/final_report_$*.log 2>&1 \
		|| { tail -20 $(ECO2_DIR)/final_report_$*.log; exit 1; }

# cells and nets against the release, and the cells that the patch needs
$(ECO2_DIR)/eco_size.txt: $(ECO2_DIR)/final.def scripts/eco_size.py
	python3 scripts/eco_size.py $(FLOW_DIR)/final.def $< --patch-report $(ECO2_DIR)/patch_report.txt --out $@

eco2: $(ECO2_DIR)/final.gds $(ECO2_DIR)/eco_size.txt $(ECO2_DIR)/final_report_func.txt $(ECO2_DIR)/final_report_shift.txt
	@grep -h "^func   CCLK  *slow   setup\|^func   CCLK  *fast   hold\|^shift  SHIFT_CLK *fast   hold" \
		$(ECO2_DIR)/final_report_func.txt $(ECO2_DIR)/final_report_shift.txt

# Bad inputs that must fail: a series whose last patch was applied already, the patch stage's
# edit list on the ECO's own database instead of the release's, two equal netlists, a routed
# database with one net's wires taken away, a router report with one violation, and new cells
# that connect to no placed cell at the place stage.
ECO2_SELF_TEST := $(ECO2_DIR)/self_test
.PHONY: eco2-self-test
eco2-self-test: $(ECO2_DIR)/10_eco.odb
	rm -rf $(ECO2_SELF_TEST) && mkdir -p $(ECO2_SELF_TEST)
	cp $(ECO2_PATCHES) $(ECO2_SELF_TEST)
	{ cat $(ECO2_SERIES); tail -1 $(ECO2_SERIES); } > $(ECO2_SELF_TEST)/series
	! $(MAKE) --no-print-directory eco2-source ECO2_DIR=$(ECO2_SELF_TEST) ECO2_SERIES=$(ECO2_SELF_TEST)/series \
		> $(ECO2_SELF_TEST)/source.log 2>&1
	grep "eco2: FAIL, .* does not apply" $(ECO2_SELF_TEST)/source.log
	cp $(ECO2_DIR)/10_eco.odb $(ECO2_SELF_TEST)/start.odb
	cp $(ECO2_DIR)/patch_edits.tcl $(ECO2_SELF_TEST)/patch_edits.tcl
	! FLOW_DIR=$(ECO2_SELF_TEST) $(call layout,eco/patch.tcl) > $(ECO2_SELF_TEST)/patch.log 2>&1
	grep "eco2: .* exists already\|eco2: .* is not on" $(ECO2_SELF_TEST)/patch.log
	! python3 scripts/functional_eco.py --before $(FLOW_DIR)/synth.v --after $(FLOW_DIR)/synth.v \
		--routed $(FLOW_DIR)/final.v --routed-def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/scan_chains.txt \
		--liberty $(SLOW_LIBERTY) --edits $(ECO2_SELF_TEST)/edits.tcl --chains-out $(ECO2_SELF_TEST)/scan_chains.txt \
		--report $(ECO2_SELF_TEST)/report.txt > $(ECO2_SELF_TEST)/equal.log 2>&1
	grep "eco: FAIL, the patched netlist changes no register" $(ECO2_SELF_TEST)/equal.log
	cp $(ECO2_DIR)/route.odb $(ECO2_DIR)/route_drc.rpt $(ECO2_DIR)/patch.odb $(ECO2_SELF_TEST)
	! ECO2_STAGE_CASE=wires FLOW_DIR=$(ECO2_SELF_TEST) $(call layout,eco/stage_self_test.tcl) > $(ECO2_SELF_TEST)/wires.log 2>&1
	grep "eco2: route, 1 nets have no wires" $(ECO2_SELF_TEST)/wires.log
	! ECO2_STAGE_CASE=report FLOW_DIR=$(ECO2_SELF_TEST) $(call layout,eco/stage_self_test.tcl) > $(ECO2_SELF_TEST)/report.log 2>&1
	grep "eco2: route, 1 router violations" $(ECO2_SELF_TEST)/report.log
	ECO2_STAGE_CASE=place FLOW_DIR=$(ECO2_SELF_TEST) $(call layout,eco/stage_self_test.tcl) > $(ECO2_SELF_TEST)/cut.log 2>&1 \
		|| { tail -20 $(ECO2_SELF_TEST)/cut.log; exit 1; }
	! FLOW_DIR=$(ECO2_SELF_TEST) $(call layout,eco/place.tcl) > $(ECO2_SELF_TEST)/place.log 2>&1
	grep "eco2: the new cells connect to no placed cell" $(ECO2_SELF_TEST)/place.log
	@echo "eco2 self-test: every bad input fails as it must"
