# continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh
