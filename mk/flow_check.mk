# stage scripts that name no level and no instance of the design
FLOW_CHECK_SCRIPTS ?= $(wildcard flow/scripts/*.tcl flow/scripts/*.py)

.PHONY: flow-generic-check ci-flow-generic

flow-generic-check:
	python3 scripts/check_flow_generic.py $(FLOW_CHECK_SCRIPTS)

# the test command also feeds it a script with a level and three instance names, which it must refuse
ci-flow-generic: flow-generic-check
	@mkdir -p build/ci
	@if python3 scripts/check_flow_generic.py tests/cases/flow_generic_names.tcl > build/ci/flow_generic_names.log 2>&1; then \
	  cat build/ci/flow_generic_names.log; echo "flow-generic-check passed tests/cases/flow_generic_names.tcl"; exit 1; \
	fi
	@grep -q " 4 names found" build/ci/flow_generic_names.log || { cat build/ci/flow_generic_names.log; exit 1; }
	@echo "flow-generic-check refused tests/cases/flow_generic_names.tcl with 4 names"
