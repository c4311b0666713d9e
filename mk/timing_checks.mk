# timing checks of both levels on their final views, reports in build/LEVEL/checks
CHECK_THREADS ?= 2
TOP_BUILD := build/norm_top
TOP_CHECKS ?= $(TOP_BUILD)/checks
LANE_CHECKS ?= $(LANE)/checks
STA = sta -no_init -threads $(CHECK_THREADS) -exit

# inputs, each can be pointed elsewhere on the command line
TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
TOP_DATABASE ?= $(TOP_BUILD)/6_final.odb
LANE_NETLIST ?= $(LANE)/6_final.v
LANE_SPEF ?= $(LANE)/6_final.spef
LANE_STAGES ?= $(LANE)
FLAT_INPUTS = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF)

# limits
FLAT_CORNERS ?= SS TT FF
FLAT_MIN_SLACK ?= 0
CLOCK_LEVELS ?= norm_lane norm_top
CLOCK_MAX_INSERTION ?= 600
CLOCK_LANE_MAX_INSERTION ?= 200
CLOCK_MAX_SKEW ?= 100
STAGE_ENDPOINTS ?= 1000
STAGE_MARGIN_SHARE ?= 95
CELL_MIX_LEVELS ?= norm_lane norm_top
MAX_SLVT_PCT ?= 28

.PHONY: port-slack timing-checks flat-timing clock-tree-check stage-margins cell-mix top-estimate

# every check runs, the stage margins at both levels, then the target fails if any did
timing-checks:
	@failed=""; \
	for check in flat-timing clock-tree-check stage-margins cell-mix; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory stage-margins STAGE_LEVEL=norm_top || failed="$$failed stage-margins-top"; \
	if [ -n "$$failed" ]; then echo "timing checks failed:$$failed"; exit 1; fi; \
	echo "timing checks passed"

# one sta session a corner on both netlists with the lanes' SPEF
flat-timing:
	@mkdir -p $(TOP_CHECKS)/timing
	@failed=""; \
	for corner in $(FLAT_CORNERS); do \
	  echo "flat timing at $$corner"; \
	  rm -f $(TOP_CHECKS)/flat_timing_$$corner.txt; \
	  if ! CORNER=$$corner MIN_SLACK=$(FLAT_MIN_SLACK) CHECK_DIR=$(TOP_CHECKS) $(FLAT_INPUTS) \
	      $(STA) scripts/timing_flat.tcl > $(TOP_CHECKS)/timing/flat_$$corner.log 2>&1; then \
	    failed="$$failed $$corner"; \
	  fi; \
	  grep -E "^(FAIL|PASS|Error)" $(TOP_CHECKS)/timing/flat_$$corner.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed at$$failed"; exit 1; fi

# worst slack by port group at each corner, for the integration notes; fails on a group without a path
PORT_LEVELS ?= norm_lane norm_top
port-slack:
	@failed=""; \
	for level in $(PORT_LEVELS); do \
	  checks=$$([ $$level = norm_top ] && echo $(TOP_CHECKS) || echo $(LANE_CHECKS)); \
	  mkdir -p $$checks/timing; \
	  for corner in $(FLAT_CORNERS); do \
	    echo "port slack of $$level at $$corner"; \
	    rm -f $$checks/port_slack_$$corner.txt; \
	    if ! LEVEL=$$level CORNER=$$corner CHECK_DIR=$$checks $(FLAT_INPUTS) \
	        $(STA) scripts/timing_ports.tcl > $$checks/timing/ports_$$corner.log 2>&1; then \
	      failed="$$failed $$level/$$corner"; \
	    fi; \
	    grep -E "^(FAIL|PASS|Error)" $$checks/timing/ports_$$corner.log || true; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "port slack failed at$$failed"; exit 1; fi

# the lane alone from its clock pin, then the top with the lanes in place
clock-tree-check:
	@failed=""; \
	for level in $(CLOCK_LEVELS); do \
	  checks=$$([ $$level = norm_top ] && echo $(TOP_CHECKS) || echo $(LANE_CHECKS)); \
	  mkdir -p $$checks/timing; \
	  echo "clock tree of $$level"; \
	  rm -f $$checks/clock_tree.txt; \
	  if ! LEVEL=$$level CHECK_DIR=$$checks MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	      LANE_MAX_INSERTION=$(CLOCK_LANE_MAX_INSERTION) MAX_SKEW=$(CLOCK_MAX_SKEW) $(FLAT_INPUTS) \
	      $(STA) scripts/timing_clock.tcl > $$checks/timing/clock_tree.log 2>&1; then \
	    failed="$$failed $$level"; \
	  fi; \
	  grep -E "^(FAIL|PASS|Error)" $$checks/timing/clock_tree.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "clock tree check failed at$$failed"; exit 1; fi

# a level's worst endpoints at route, their slack at placement and after the tree, then the losses
# against the level's margin table; STAGE_LEVEL=norm_top measures the top. STAGE_REFERENCE=grt compares
# on the global route instead, to judge a change before detailed routing (report stage_margins_grt.txt).
STAGE_LEVEL ?= norm_lane
STAGE_REFERENCE ?= route
STAGE_REFERENCE_DB = $(if $(filter grt,$(STAGE_REFERENCE)),5_1_grt,6_final)
STAGE_BUILD = $(if $(filter norm_top,$(STAGE_LEVEL)),$(TOP_BUILD),$(LANE_STAGES))
STAGE_CHECKS = $(if $(filter norm_top,$(STAGE_LEVEL)),$(TOP_CHECKS),$(LANE_CHECKS))
stage-margins:
	@mkdir -p $(STAGE_CHECKS)/timing
	@rm -f $(STAGE_CHECKS)/timing/stage_slack_*.txt $(STAGE_CHECKS)/stage_margins$(if $(filter grt,$(STAGE_REFERENCE)),_grt).txt
	@for stage in $(STAGE_REFERENCE):$(STAGE_REFERENCE_DB) cts:4_cts place:3_placed; do \
	  echo "endpoint slack at $${stage%%:*}"; \
	  LEVEL=$(STAGE_LEVEL) NUM_THREADS=$(CHECK_THREADS) CHECK_DIR=$(STAGE_CHECKS) ENDPOINTS=$(STAGE_ENDPOINTS) \
	    REFERENCE=$(STAGE_REFERENCE) \
	    STAGE=$${stage%%:*} DATABASE=$(STAGE_BUILD)/$${stage##*:}.odb SPEF=$(STAGE_BUILD)/6_final.spef \
	    $(OPENROAD) scripts/timing_stage_slack.tcl > $(STAGE_CHECKS)/timing/stage_$${stage%%:*}.log 2>&1 \
	    || { tail -3 $(STAGE_CHECKS)/timing/stage_$${stage%%:*}.log; exit 1; }; \
	done
	@LEVEL=$(STAGE_LEVEL) CHECK_DIR=$(STAGE_CHECKS) STAGE_MARGIN_SHARE=$(STAGE_MARGIN_SHARE) REFERENCE=$(STAGE_REFERENCE) \
	  STAGE_MARGIN_PLACE=$(STAGE_MARGIN_PLACE) STAGE_MARGIN_CTS=$(STAGE_MARGIN_CTS) tclsh scripts/timing_stage_margins.tcl

# flavour shares and utilization of each level's final database
cell-mix:
	@failed=""; \
	for level in $(CELL_MIX_LEVELS); do \
	  if [ $$level = norm_top ]; then checks=$(TOP_CHECKS); database=$(TOP_DATABASE); \
	  else checks=$(LANE_CHECKS); database=$(LANE_STAGES)/6_final.odb; fi; \
	  mkdir -p $$checks/timing; \
	  rm -f $$checks/cell_mix.txt; \
	  echo "cell mix of $$level"; \
	  if ! LEVEL=$$level CHECK_DIR=$$checks DATABASE=$$database MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	      $(OPENROAD) scripts/timing_cell_mix.tcl > $$checks/timing/cell_mix.log 2>&1; then \
	    failed="$$failed $$level"; \
	  fi; \
	  grep -hE "^(SLVT|core area)" $$checks/cell_mix.txt 2>/dev/null || true; \
	  grep -E "^(FAIL|PASS|Error)" $$checks/timing/cell_mix.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "cell mix failed at$$failed"; exit 1; fi

# netlist and estimated SPEF of the placed top, for flat timing before the top is routed:
# make flat-timing TOP_NETLIST=build/norm_top/checks/timing/3_placed.v TOP_SPEF=build/norm_top/checks/timing/3_placed.spef
ESTIMATE_DATABASE ?= $(TOP_BUILD)/3_placed.odb
top-estimate:
	@mkdir -p $(TOP_CHECKS)/timing
	LEVEL=norm_top NUM_THREADS=$(CHECK_THREADS) DATABASE=$(ESTIMATE_DATABASE) \
	  ESTIMATE_NETLIST=$(TOP_CHECKS)/timing/3_placed.v ESTIMATE_SPEF=$(TOP_CHECKS)/timing/3_placed.spef \
	  $(OPENROAD) scripts/timing_estimate.tcl > $(TOP_CHECKS)/timing/estimate.log 2>&1
