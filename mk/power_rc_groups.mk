# idle and full-load power by group and unit, on the activity of the idle power check
POWER_GROUP_HOLD ?= hold*
POWER_GROUP_UNITS ?= counts* u_counters lane_rx_t* u_rx_slice column_* u_merge_column ev?_t* u_merge_stream cmd_* u_broadcast \
    fifo_write_data* u_ahb core_rdata* u_core_regs core_ack* u_core_regs core_* u_ahb
POWER_GROUP_CLOCK_PARTS ?= clkbuf_* "tree buffers" clkload* "dummy loads" *_spine_* spine *_root? root *_root?? root *_gate?_feed_* "lane gate feeds" *_gate??_feed_* "lane gate feeds" \
    *_gate_line* "lane gate delay buffers" *_tap*_feed_* "tap feeds" *_tap*_line* "tap delay buffers"

.PHONY: power-groups

power_groups_env = POWER_GROUPS=$@ POWER_HOLD_PATTERN='$(POWER_GROUP_HOLD)' POWER_UNIT_RULES='$(POWER_GROUP_UNITS)' \
    POWER_CLOCK_PARTS='$(POWER_GROUP_CLOCK_PARTS)'

$(POWER_LANE_CHECKS)/power_groups_lane_%.tsv: $(POWER_WORK)/%_lane.tsv $(POWER_WORK)/lane_parasitics.hash scripts/power_report.tcl scripts/power_groups.tcl
	@mkdir -p $(POWER_LANE_CHECKS)
	$(power_groups_env) POWER_ODB=$(POWER_LANE_ODB) POWER_SPEF=$(POWER_LANE_SPEF) POWER_ACTIVITY=$< \
	  POWER_SDC=constraints/norm_lane.func.sdc POWER_REPORT=$(POWER_WORK)/groups_lane_$*.txt \
	  $(POWER_OPENROAD) scripts/power_groups.tcl > $(POWER_WORK)/groups_lane_$*.log 2>&1 \
	  || { tail -20 $(POWER_WORK)/groups_lane_$*.log; exit 1; }

$(POWER_TOP_CHECKS)/power_groups_top_%.tsv: $(POWER_WORK)/%_top.tsv $(POWER_WORK)/top_parasitics.hash scripts/power_report.tcl scripts/power_groups.tcl
	@mkdir -p $(POWER_TOP_CHECKS)
	$(power_groups_env) POWER_ODB=$(POWER_TOP_ODB) POWER_SPEF=$(POWER_TOP_SPEF) POWER_BLOCK_LIBS=$(POWER_LANE_VIEW) \
	  POWER_ACTIVITY=$< POWER_SDC=constraints/norm_top.func.sdc POWER_REPORT=$(POWER_WORK)/groups_top_$*.txt \
	  $(POWER_OPENROAD) scripts/power_groups.tcl > $(POWER_WORK)/groups_top_$*.log 2>&1 \
	  || { tail -20 $(POWER_WORK)/groups_top_$*.log; exit 1; }

power-groups: $(foreach case,idle full,$(POWER_LANE_CHECKS)/power_groups_lane_$(case).tsv $(POWER_TOP_CHECKS)/power_groups_top_$(case).tsv)
	python3 scripts/power_groups.py --lanes $(POWER_LANES) \
	  --top-idle $(POWER_TOP_CHECKS)/power_groups_top_idle.tsv --top-full $(POWER_TOP_CHECKS)/power_groups_top_full.tsv \
	  --lane-idle $(POWER_LANE_CHECKS)/power_groups_lane_idle.tsv --lane-full $(POWER_LANE_CHECKS)/power_groups_lane_full.tsv \
	  --output $(POWER_TOP_CHECKS)/power_groups.txt
