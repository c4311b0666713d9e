BACKEND_THREADS ?= 8
BACKEND_INPUTS = flow/scripts/backend.tcl $(COMMON) $(SDC) $(BLOCKS) $(KIT)/rc.tcl
VIEWS := $(OUT)/views/$(LEVEL).lef $(foreach corner,$(CORNERS),$(OUT)/views/$(LEVEL)_$(corner).lib)

.PHONY: cts grt route eco flat final views lane-final top-final

# stages after placement
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_2_eco.odb
flat: $(OUT)/5_3_flat.odb
final: $(OUT)/6_final.odb
views: $(VIEWS)

$(OUT)/cts.hash: FORCE | $(OUT)/3_placed.odb
	$(call hash,$@,$(OUT)/3_placed.odb flow/scripts/cts.tcl $(BACKEND_INPUTS))

$(OUT)/4_cts.odb: $(OUT)/cts.hash
	$(call run,cts,$(BACKEND_THREADS))

$(OUT)/grt.hash: FORCE | $(OUT)/4_cts.odb
	$(call hash,$@,$(OUT)/4_cts.odb flow/scripts/grt.tcl $(BACKEND_INPUTS))

$(OUT)/5_1_grt.odb: $(OUT)/grt.hash
	$(call run,grt,$(BACKEND_THREADS))

$(OUT)/route.hash: FORCE | $(OUT)/5_1_grt.odb
	$(call hash,$@,$(OUT)/5_1_grt.odb $(OUT)/5_1_grt_slack.txt flow/scripts/route.tcl $(BACKEND_INPUTS))

$(OUT)/5_route.odb: $(OUT)/route.hash
	$(call run,route,$(BACKEND_THREADS))

# repair on extracted parasitics, then the touched nets are routed again
$(OUT)/eco.hash: FORCE | $(OUT)/5_route.odb
	$(call hash,$@,$(OUT)/5_route.odb flow/scripts/eco.tcl $(BACKEND_INPUTS),$(FLOW_HOME))

$(OUT)/5_2_eco.odb: $(OUT)/eco.hash
	$(call run,eco,$(BACKEND_THREADS))

# threshold swaps on paths into and out of the hardened blocks, timed flat with their netlists; a level
# without blocks passes through
FLAT_MARGIN ?= 10
FLAT_RUN = LEVEL=$(LEVEL) NUM_THREADS=$(BACKEND_THREADS) FLAT_SWAPS=$(OUT)/5_3_flat_swaps.txt

$(OUT)/flat.hash: FORCE | $(OUT)/5_2_eco.odb
	$(call hash,$@,$(OUT)/5_2_eco.odb flow/scripts/flat.tcl scripts/timing_load.tcl scripts/timing_common.tcl $(BACKEND_INPUTS) $(if $(BLOCKS),$(LANE)/6_final.v $(LANE)/6_final.spef),$(FLAT_MARGIN))

$(OUT)/5_3_flat.odb: $(OUT)/flat.hash
	rm -f $(OUT)/5_3_flat_swaps.txt
	$(if $(BLOCKS),$(FLAT_RUN) FLAT_STEP=write $(OPENROAD) flow/scripts/flat.tcl 2>&1 | tee $(OUT)/logs/flat_write.log)
	$(if $(BLOCKS),$(FLAT_RUN) FLAT_STEP=pick FLAT_MARGIN=$(FLAT_MARGIN) TOP_NETLIST=$(OUT)/5_3_flat.v TOP_SPEF=$(OUT)/5_3_flat.spef \
	    LANE_NETLIST=$(LANE)/6_final.v LANE_SPEF=$(LANE)/6_final.spef sta -no_init -threads $(BACKEND_THREADS) -exit flow/scripts/flat.tcl 2>&1 | tee $(OUT)/logs/flat_pick.log)
	$(FLAT_RUN) FLAT_STEP=apply $(OPENROAD) flow/scripts/flat.tcl 2>&1 | tee $(OUT)/logs/flat.log

$(OUT)/final.hash: FORCE | $(OUT)/5_3_flat.odb
	$(call hash,$@,$(OUT)/5_3_flat.odb flow/scripts/finish.tcl flow/scripts/stream.py $(BACKEND_INPUTS) $(BLOCK_GDS),$(FLOW_HOME))

$(OUT)/6_final.odb: $(OUT)/final.hash
	$(call run,finish,$(BACKEND_THREADS))

# hand-off views of the routed level, one session a corner
$(OUT)/views.hash: FORCE | $(OUT)/6_final.odb
	$(call hash,$@,$(OUT)/6_final.odb $(OUT)/6_final.spef flow/scripts/finish.tcl $(BACKEND_INPUTS))

$(OUT)/views/$(LEVEL).lef: $(OUT)/views.hash
	LEVEL=$(LEVEL) NUM_THREADS=$(NUM_THREADS) CORNER=lef $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(OUT)/logs/views_lef.log

$(OUT)/views/$(LEVEL)_%.lib: $(OUT)/views.hash
	LEVEL=$(LEVEL) NUM_THREADS=$(NUM_THREADS) CORNER=$* $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(OUT)/logs/views_$*.log

# both levels
lane-final:
	$(MAKE) final views LEVEL=norm_lane

top-final: lane-final
	$(MAKE) place final views LEVEL=norm_top
