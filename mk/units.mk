# unit tests: every tests/units/*/run.sh in turn, with its verdict, time and last line
UNIT_TESTS := $(sort $(wildcard tests/units/*/run.sh))
UNITS_DIR := build/units

.PHONY: unit-tests

unit-tests:
	@mkdir -p $(UNITS_DIR)
	@failed=0; \
	for test in $(UNIT_TESTS); do \
		name=$$(basename $$(dirname $$test)); \
		start=$$(date +%s); \
		if sh $$test > $(UNITS_DIR)/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-20s %s %4d s  %s\n' "$$name" "$$verdict" $$(( $$(date +%s) - start )) "$$(tail -n 1 $(UNITS_DIR)/$$name.log)"; \
		if [ $$verdict = FAIL ]; then tail -n 20 $(UNITS_DIR)/$$name.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$(( $(words $(UNIT_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
