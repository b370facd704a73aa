# hand-off views for chip integration, from the routed database
HANDOFF_DIR := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
ROUTED_DIR := build/flow
ROUTED_DB := $(ROUTED_DIR)/10_eco.odb
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/maloja_sync,.gds .lef .v _slow.spef _fast.spef \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_shift_%.lib) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_CHECKS := views $(HANDOFF_MODES) $(HANDOFF_MODES:%=model_%)

# The routed files are inputs only. make builds those that are missing, and never remakes
# one that exists, so a hand-off can't start a new route under a layout in sign-off.
ROUTED_FILES := $(ROUTED_DB) $(addprefix $(ROUTED_DIR)/,final.def final.gds final.v final.spef)
ROUTED_MISSING := $(filter-out $(wildcard $(ROUTED_FILES)),$(ROUTED_FILES))

.PHONY: handoff handoff-self-test port-timing

handoff: $(HANDOFF_DIR)/check.txt
	cat $<

# Each stamp holds the checksums of one session's inputs and changes only with them.
SDC_STAMPS := $(HANDOFF_MODES:%=$(HANDOFF_STAMPS)/%_sdc.sha)
LIB_STAMPS := $(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/%_lib.sha)
SHIFT_LIB_STAMPS := $(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/shift_%_lib.sha)
corner_spef = $(ROUTED_DIR)/$(if $(filter typ,$(1)),final,final_$(1)).spef

$(HANDOFF_STAMPS)/abstract.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(ROUTED_DB) flow/handoff.tcl)
$(SDC_STAMPS): $(HANDOFF_STAMPS)/%_sdc.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(ROUTED_DB) $(call corner_spef,slow) $(call corner_spef,fast) constraints/$*.sdc flow/handoff.tcl)
$(LIB_STAMPS): $(HANDOFF_STAMPS)/%_lib.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(ROUTED_DB) $(call corner_spef,$*) constraints/func.sdc flow/handoff.tcl)
$(SHIFT_LIB_STAMPS): $(HANDOFF_STAMPS)/shift_%_lib.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(ROUTED_DB) $(call corner_spef,$*) constraints/shift_model.sdc flow/handoff.tcl)
$(HANDOFF_STAMPS)/copies.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(addprefix $(ROUTED_DIR)/,final.gds final.v final_slow.spef final_fast.spef))

handoff_session = HANDOFF_VIEW=$(1) ROUTED_DIR=$(ROUTED_DIR) ROUTED_DB=$(ROUTED_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	$(call layout,flow/handoff.tcl) > $(HANDOFF_DIR)/$(1).log 2>&1 \
	|| { rm -f $@; tail -20 $(HANDOFF_DIR)/$(1).log; exit 1; }

$(HANDOFF_DIR)/maloja_sync.lef: $(HANDOFF_STAMPS)/abstract.sha
	$(call handoff_session,abstract)

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/maloja_sync_%.sdc): $(HANDOFF_DIR)/maloja_sync_%.sdc: $(HANDOFF_STAMPS)/%_sdc.sha
	$(call handoff_session,$*)

# The timing models are written from the functional constraints without the input driver,
# which the model would otherwise count into every arc from an input.
$(HANDOFF_DIR)/model_func.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	grep -q '^set_driving_cell ' $< && ! grep -q set_driving_cell $@
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/maloja_sync_%.lib): $(HANDOFF_DIR)/maloja_sync_%.lib: \
		$(HANDOFF_STAMPS)/%_lib.sha $(HANDOFF_DIR)/model_func.sdc
	$(call handoff_session,$*)

# The shift-mode models have constraints of their own, with one tester clock per clock port
# and scan_en and scan_mode left free.
$(HANDOFF_DIR)/model_shift.sdc: constraints/shift_model.sdc
	mkdir -p $(@D)
	cp $< $@
	! grep -q set_driving_cell $@
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/maloja_sync_shift_%.lib): $(HANDOFF_DIR)/maloja_sync_shift_%.lib: \
		$(HANDOFF_STAMPS)/shift_%_lib.sha $(HANDOFF_DIR)/model_shift.sdc
	$(call handoff_session,shift_$*)

# copies of the routed layout, netlist and parasitics
$(HANDOFF_DIR)/copies.txt: $(HANDOFF_STAMPS)/copies.sha
	cp $(ROUTED_DIR)/final.gds $(HANDOFF_DIR)/maloja_sync.gds
	cp $(ROUTED_DIR)/final.v $(HANDOFF_DIR)/maloja_sync.v
	cp $(ROUTED_DIR)/final_slow.spef $(HANDOFF_DIR)/maloja_sync_slow.spef
	cp $(ROUTED_DIR)/final_fast.spef $(HANDOFF_DIR)/maloja_sync_fast.spef
	cp $< $@
$(addprefix $(HANDOFF_DIR)/maloja_sync,.gds .v _slow.spef _fast.spef): $(HANDOFF_DIR)/copies.txt ;

# every view and model constraint read back in fresh sessions, against the routed DEF
handoff_check = HANDOFF_CHECK=$(1) HANDOFF_DIR=$(2) HANDOFF_DEF=$(ROUTED_DIR)/final.def \
	$(call layout,flow/handoff_check.tcl) > $(2)/check_$(1).log 2>&1
$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_MODES:%=$(HANDOFF_DIR)/model_%.sdc) flow/handoff_check.tcl
	rm -f $@
	for part in $(HANDOFF_CHECKS); do \
		$(call handoff_check,$$part,$(HANDOFF_DIR)) \
			|| { grep -h "handoff: FAIL\|Error" $(HANDOFF_DIR)/check_$$part.log; exit 1; }; \
	done
	cd $(HANDOFF_DIR) && { grep -h "^handoff: PASS\|^clock to" $(HANDOFF_CHECKS:%=check_%.log); \
		sha256sum $(notdir $(HANDOFF_VIEWS)); } > check.new && mv check.new check.txt

# The check must fail on broken copies of the views: the fast shift model replaced by the
# slow one, the typical one with its sclk arcs moved to cclk, and a model constraint that
# matches nothing.
HANDOFF_BROKEN := $(HANDOFF_DIR)/broken
handoff-self-test: $(HANDOFF_DIR)/check.txt
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)
	cp $(filter %.lef %.lib %.v,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/model_shift.sdc $(HANDOFF_BROKEN)
	sed 's/library (maloja_sync_shift_slow)/library (maloja_sync_shift_fast)/' \
		$(HANDOFF_DIR)/maloja_sync_shift_slow.lib > $(HANDOFF_BROKEN)/maloja_sync_shift_fast.lib
	sed 's/related_pin : "sclk"/related_pin : "cclk"/' \
		$(HANDOFF_DIR)/maloja_sync_shift_typ.lib > $(HANDOFF_BROKEN)/maloja_sync_shift_typ.lib
	echo 'set_false_path -to [get_pins u_no_such_cell/D]' >> $(HANDOFF_BROKEN)/model_shift.sdc
	! $(call handoff_check,views,$(HANDOFF_BROKEN))
	grep "handoff: FAIL shift corner views are not ordered" $(HANDOFF_BROKEN)/check_views.log
	grep "handoff: FAIL maloja_sync_shift_typ.lib has no .* arc of .* to sclk" $(HANDOFF_BROKEN)/check_views.log
	! $(call handoff_check,model_shift,$(HANDOFF_BROKEN))
	grep "handoff: FAIL model_shift constraints match nothing: get_pins u_no_such_cell/D" \
		$(HANDOFF_BROKEN)/check_model_shift.log
	@echo "handoff self-test: every broken copy fails as it must"

# every row of the port timing tables against the specification's budgets
port-timing: $(HANDOFF_DIR)/check.txt
	python3 scripts/port_timing_table.py --handoff $(HANDOFF_DIR) --limits signoff/maloja_sync.limits.toml \
		> $(HANDOFF_DIR)/port_timing.rst
	@echo "port timing: every row within its budget"
