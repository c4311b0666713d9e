BACKEND_THREADS ?= 8
BACKEND_INPUTS = flow/scripts/backend.tcl $(COMMON) $(SDC) $(BLOCKS) $(KIT)/rc.tcl
VIEWS := $(OUT)/views/$(LEVEL).lef $(foreach corner,$(CORNERS),$(OUT)/views/$(LEVEL)_$(corner).lib)

.PHONY: cts grt route eco final views lane-final top-final

# stages after placement
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_2_eco.odb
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

$(OUT)/final.hash: FORCE | $(OUT)/5_2_eco.odb
	$(call hash,$@,$(OUT)/5_2_eco.odb flow/scripts/finish.tcl flow/scripts/stream.py $(BACKEND_INPUTS) $(BLOCK_GDS),$(FLOW_HOME))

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
