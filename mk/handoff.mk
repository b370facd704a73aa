# hand-off views for chip integration, from the routed database
HANDOFF_DIR := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
ROUTED_DIR := build/flow
ROUTED_DB := $(ROUTED_DIR)/09_droute.odb
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/maloja_sync,.gds .lef .v _slow.spef _fast.spef \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# The routed files are inputs only. make builds those that are missing, and never remakes
# one that exists, so a hand-off can't start a new route under a layout in sign-off.
ROUTED_FILES := $(ROUTED_DB) $(addprefix $(ROUTED_DIR)/,final.def final.gds final.v final.spef)
ROUTED_MISSING := $(filter-out $(wildcard $(ROUTED_FILES)),$(ROUTED_FILES))

.PHONY: handoff

handoff: $(HANDOFF_DIR)/check.txt
	cat $<

# Each stamp holds the checksums of one session's inputs and changes only with them.
SDC_STAMPS := $(HANDOFF_MODES:%=$(HANDOFF_STAMPS)/%_sdc.sha)
LIB_STAMPS := $(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/%_lib.sha)
corner_spef = $(ROUTED_DIR)/$(if $(filter typ,$(1)),final,final_$(1)).spef

$(HANDOFF_STAMPS)/abstract.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(ROUTED_DB) flow/handoff.tcl)
$(SDC_STAMPS): $(HANDOFF_STAMPS)/%_sdc.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(ROUTED_DB) $(call corner_spef,slow) $(call corner_spef,fast) constraints/$*.sdc flow/handoff.tcl)
$(LIB_STAMPS): $(HANDOFF_STAMPS)/%_lib.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(ROUTED_DB) $(call corner_spef,$*) constraints/func.sdc flow/handoff.tcl)
$(HANDOFF_STAMPS)/copies.sha: $(ROUTED_MISSING) FORCE
	@$(call content_stamp,$(addprefix $(ROUTED_DIR)/,final.gds final.v final_slow.spef final_fast.spef))

handoff_session = HANDOFF_VIEW=$(1) $(call layout,flow/handoff.tcl) > $(HANDOFF_DIR)/$(1).log 2>&1 \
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

# copies of the routed layout, netlist and parasitics
$(HANDOFF_DIR)/copies.txt: $(HANDOFF_STAMPS)/copies.sha
	cp $(ROUTED_DIR)/final.gds $(HANDOFF_DIR)/maloja_sync.gds
	cp $(ROUTED_DIR)/final.v $(HANDOFF_DIR)/maloja_sync.v
	cp $(ROUTED_DIR)/final_slow.spef $(HANDOFF_DIR)/maloja_sync_slow.spef
	cp $(ROUTED_DIR)/final_fast.spef $(HANDOFF_DIR)/maloja_sync_fast.spef
	cp $< $@
$(addprefix $(HANDOFF_DIR)/maloja_sync,.gds .v _slow.spef _fast.spef): $(HANDOFF_DIR)/copies.txt ;

# every view read back in fresh sessions, against the routed DEF
$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	rm -f $@
	for part in views $(HANDOFF_MODES); do \
		HANDOFF_CHECK=$$part $(call layout,flow/handoff_check.tcl) > $(HANDOFF_DIR)/check_$$part.log 2>&1 \
			|| { grep -h "handoff: FAIL\|Error" $(HANDOFF_DIR)/check_$$part.log; exit 1; }; \
	done
	cd $(HANDOFF_DIR) && { grep -h "^handoff: PASS\|^clock to" check_*.log; \
		sha256sum $(notdir $(HANDOFF_VIEWS)); } > check.new && mv check.new check.txt
