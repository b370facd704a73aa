# Setup path classes of the routed layout at the slow corner, from unit to unit, read with the
# sign-off run's parasitics and the functional constraints; every setup path under
# CLASSES_SLACK ns is grouped. CLASSES_AGAINST names other reports of the same kind to compare.
CLASSES_DIR := build/classes
CLASSES_DB ?= $(FLOW_DIR)/10_eco.odb
CLASSES_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
CLASSES_SLACK ?= 1.5
CLASSES_AGAINST ?=

.PHONY: path-classes
path-classes:
	@for file in $(CLASSES_DB) $(CLASSES_SPEF) $(CLASSES_AGAINST); do \
		test -f $$file || { echo "path classes: FAIL, no $$file"; exit 1; }; done
	mkdir -p $(CLASSES_DIR)
	PATH_DB=$(CLASSES_DB) PATH_SPEF=$(CLASSES_SPEF) PATH_SDC=constraints/func.sdc PATH_SLACK=$(CLASSES_SLACK) \
		PATH_OUT=$(CLASSES_DIR)/setup.rpt $(call layout,scripts/path_classes.tcl) > $(CLASSES_DIR)/setup.log 2>&1 \
		|| { tail -20 $(CLASSES_DIR)/setup.log; exit 1; }
	python3 scripts/path_classes.py $(CLASSES_DIR)/setup.rpt > $(CLASSES_DIR)/setup.rst
	for other in $(CLASSES_AGAINST); do \
		python3 scripts/path_classes.py $(CLASSES_DIR)/setup.rpt --against $$other \
			> $(CLASSES_DIR)/against_$$(basename $$other .rpt).rst || exit 1; done
	head -40 $(CLASSES_DIR)/setup.rst
