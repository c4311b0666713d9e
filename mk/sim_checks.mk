# scan shift and four-state reset simulation on a level's final netlist
SIM_LANE_NETLIST ?= build/norm_lane/6_final.v
SIM_TOP_NETLIST ?= build/norm_top/6_final.v
SIM_NETLIST = $(if $(filter norm_top,$(LEVEL)),$(SIM_TOP_NETLIST),$(SIM_LANE_NETLIST))
SCAN_SIMULATOR ?= verilator
SIM_CHECKS := $(OUT)/checks

# SIM_BREAK=si or se runs scan-sim, and SIM_BREAK=flop reset-sim, on a broken copy of the
# netlist, which must fail
SIM_BREAK ?=
SIM_SUFFIX := $(if $(SIM_BREAK),_bad_$(SIM_BREAK))
SIM_BREAK_OPTION := $(if $(SIM_BREAK),--bad $(SIM_BREAK))

.PHONY: scan-sim reset-sim sim-checks

scan-sim:
	@mkdir -p $(SIM_CHECKS)
	python3 scripts/scan_shift.py $(LEVEL) --netlist $(SIM_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) \
	  --simulator $(SCAN_SIMULATOR) $(SIM_BREAK_OPTION) --out $(SIM_CHECKS)/scan_shift$(SIM_SUFFIX) \
	  2>&1 | tee $(SIM_CHECKS)/scan_shift$(SIM_SUFFIX).txt

reset-sim:
	@mkdir -p $(SIM_CHECKS)
	python3 scripts/reset_sim.py $(LEVEL) --netlist $(SIM_NETLIST) --lane-netlist $(SIM_LANE_NETLIST) \
	  $(SIM_BREAK_OPTION) --out $(SIM_CHECKS)/reset_sim$(SIM_SUFFIX) \
	  2>&1 | tee $(SIM_CHECKS)/reset_sim$(SIM_SUFFIX).txt

sim-checks:
	@failed=0; \
	for level in norm_lane norm_top; do \
	  for check in scan-sim reset-sim; do \
	    $(MAKE) --no-print-directory $$check LEVEL=$$level || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "sim-checks: $$failed of 4 failed"; \
	test $$failed -eq 0
