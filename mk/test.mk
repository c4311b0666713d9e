# the test command of the README: every step runs, the summary counts them
CI_STEPS := ci-function-lane ci-function-top ci-fifo-reset-check ci-lane-place ci-floorplan-check ci-early-lane ci-top-synth ci-early-top ci-flow-generic
SIGNOFF_JOBS ?= 8

.PHONY: test $(CI_STEPS)

test:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step (build/ci/$$step.log)"; tail -40 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# function: lock, design rules, bench runs, mutants and coverage at each level
ci-function-lane:
	signoff run signoff/norm_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/ci/function-lane

ci-function-top:
	signoff run signoff/norm_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/ci/function-top

# the command FIFO's resets, outside the bench
ci-fifo-reset-check: fifo-reset-check

# early sign-off of the constraints: the lane on its placed database, the top on its netlist
ci-early-lane: ci-lane-place
	signoff run signoff/norm_lane.toml --early build/norm_lane/3_placed.odb --out build/ci/early-lane

ci-early-top: ci-top-synth
	signoff run signoff/norm_top.toml --early build/norm_top/1_synth.v --out build/ci/early-top
