# full sign-off from a clean checkout: both levels to GDS, the signoff command in full on each level,
# then the project's own checks. Every part runs even when an earlier one fails.
# SIGNOFF_FLAGS=--release applies the release bars, under which no item may be open.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff

signoff:
	$(MAKE) top-final
	@mkdir -p $(SIGNOFF_OUT); failed=""; \
	for level in norm_lane norm_top; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level 2>&1 | tee $(SIGNOFF_OUT)/$$level.txt; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "SIGNOFF PASS" $(SIGNOFF_OUT)/$$level.txt || failed="$$failed signoff-$$level"; \
	done; \
	for check in sim-checks timing-checks power-rc; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels SIGNOFF PASS and every own check passed"
