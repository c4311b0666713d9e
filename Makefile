SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

LEVEL ?= norm_lane
NUM_THREADS ?= 4
PLACE_THREADS ?= 8
export TMPDIR := /tmp

KIT := build/kit
OUT := build/$(LEVEL)
LANE := build/norm_lane
CONFIG := flow/config/$(LEVEL).tcl
JSON := $(if $(filter norm_lane,$(LEVEL)),designs/norm_lane.json,design.json)
RTL = $(shell tclsh flow/scripts/files.tcl $(JSON))
SDC := $(wildcard constraints/$(LEVEL).*.sdc)
CORNERS := SS TT FF
ABSTRACT := $(LANE)/norm_lane.lef $(foreach corner,$(CORNERS),$(LANE)/norm_lane_$(corner).lib)
LANE_LIBS := $(foreach corner,$(CORNERS),$(LANE)/views/norm_lane_$(corner).lib)
LANE_VIEWS := build/norm_top/norm_lane.lef build/norm_top/norm_lane_shapes.lef $(LANE_LIBS)
# options on make's command line that the top's configuration reads, kept in a file so that a stage reruns
# when they change
PLACE_CLOCK_MODEL ?= 0
export PLACE_CLOCK_MODEL
OPTIONS := $(if $(filter norm_top,$(LEVEL)),$(OUT)/options.txt)
COMMON := flow/scripts/load.tcl $(CONFIG) $(KIT)/kit.hash $(OPTIONS)
LANE_INPUTS := flow/scripts/load.tcl flow/config/norm_lane.tcl $(KIT)/kit.hash $(wildcard constraints/norm_lane.*.sdc)

# the top is built on the routed lane's views, or with LANE_VIEW=abstract on the abstract from the
# lane's placement, which needs no routed lane
LANE_VIEW ?= final
export LANE_VIEW
BLOCKS := $(if $(filter norm_top,$(LEVEL)),$(if $(filter abstract,$(LANE_VIEW)),$(ABSTRACT),$(LANE_VIEWS)))
BLOCK_GDS := $(if $(filter norm_top,$(LEVEL)),$(LANE)/6_final.gds)

OPENROAD = openroad -exit -no_init
run = LEVEL=$(LEVEL) NUM_THREADS=$(2) $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(OUT)/logs/$(1).log

# a stage reruns when the content of its inputs changes, so each one has a hash file that is only
# rewritten when the hash differs
define hash
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: kit synth floorplan pdn scan place picture abstract lane-synth lane-place lane-abstract top-synth top-place clean-level FORCE

# kit set-up
kit: $(KIT)/kit.tcl

$(KIT)/kit.hash: FORCE
	$(call hash,$@,flow/kit/kit.tcl,$(FLOW_HOME))

$(KIT)/kit.tcl: $(KIT)/kit.hash
	tclsh flow/kit/kit.tcl $(KIT)

# stages of one level
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/2_pdn.odb
scan: $(OUT)/2_scan.odb
place: $(OUT)/3_placed.odb
picture: $(OUT)/$(LEVEL)_placed.png

$(OUT)/synth.hash: FORCE | $(KIT)/kit.tcl
	$(call hash,$@,$(JSON) $(RTL) flow/scripts/synth.tcl flow/scripts/files.tcl $(CONFIG) $(KIT)/kit.hash)

$(OUT)/1_synth.v: $(OUT)/synth.hash
	@mkdir -p $(OUT)/logs
	LEVEL=$(LEVEL) yosys -c flow/scripts/synth.tcl 2>&1 | tee $(OUT)/logs/synth.log > /dev/null
	grep -E "cells$$|Chip area" $(OUT)/synth_stat.txt

build/norm_top/options.txt: FORCE
	@mkdir -p $(dir $@)
	@echo 'PLACE_CLOCK_MODEL=$(PLACE_CLOCK_MODEL)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/floorplan.hash: FORCE | $(OUT)/1_synth.v $(BLOCKS) $(OPTIONS)
	$(call hash,$@,$(OUT)/1_synth.v flow/scripts/floorplan.tcl $(COMMON) $(BLOCKS) $(KIT)/tracks.tcl)

$(OUT)/2_floorplan.odb: $(OUT)/floorplan.hash
	@mkdir -p $(OUT)/logs
	$(call run,floorplan,$(NUM_THREADS))

$(OUT)/pdn.hash: FORCE | $(OUT)/2_floorplan.odb
	$(call hash,$@,$(OUT)/2_floorplan.odb flow/scripts/pdn.tcl $(COMMON))

$(OUT)/2_pdn.odb: $(OUT)/pdn.hash
	$(call run,pdn,$(NUM_THREADS))

$(OUT)/scan.hash: FORCE | $(OUT)/2_pdn.odb
	$(call hash,$@,$(OUT)/2_pdn.odb flow/scripts/scan.tcl $(COMMON))

$(OUT)/2_scan.odb: $(OUT)/scan.hash
	$(call run,scan,$(NUM_THREADS))

$(OUT)/place.hash: FORCE | $(OUT)/2_scan.odb
	$(call hash,$@,$(OUT)/2_scan.odb flow/scripts/place.tcl flow/scripts/backend.tcl $(COMMON) $(SDC) $(BLOCKS) $(KIT)/rc.tcl)

$(OUT)/3_placed.odb: $(OUT)/place.hash
	$(call run,place,$(PLACE_THREADS))

# picture of the placed level, drawn by the gui on a virtual display
# the gui always exits with status 0, so the image itself tells whether it worked
$(OUT)/$(LEVEL)_placed.png: $(OUT)/3_placed.odb flow/scripts/picture.tcl
	rm -f $@
	LEVEL=$(LEVEL) NUM_THREADS=$(NUM_THREADS) xvfb-run -a openroad -no_init -gui flow/scripts/picture.tcl 2>&1 | tee $(OUT)/logs/picture.log
	test -s $@

# picture of the routed level
$(OUT)/$(LEVEL)_final.png: $(OUT)/6_final.odb flow/scripts/picture.tcl
	rm -f $@
	PICTURE_STAGE=final LEVEL=$(LEVEL) NUM_THREADS=$(NUM_THREADS) xvfb-run -a openroad -no_init -gui flow/scripts/picture.tcl 2>&1 | tee $(OUT)/logs/picture_final.log
	test -s $@

# abstract of the lane for the top, one session a corner
abstract: $(ABSTRACT)

$(LANE)/abstract.hash: FORCE | $(LANE)/3_placed.odb
	$(call hash,$@,$(LANE)/3_placed.odb flow/scripts/abstract.tcl $(LANE_INPUTS))

$(LANE)/norm_lane.lef: $(LANE)/abstract.hash
	LEVEL=norm_lane NUM_THREADS=$(NUM_THREADS) CORNER=lef $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(LANE)/logs/abstract_lef.log

$(LANE)/norm_lane_%.lib: $(LANE)/abstract.hash
	LEVEL=norm_lane NUM_THREADS=$(NUM_THREADS) CORNER=$* $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(LANE)/logs/abstract_$*.log

# both levels
lane-synth:
	$(MAKE) synth LEVEL=norm_lane

lane-place:
	$(MAKE) place picture LEVEL=norm_lane

lane-abstract:
	$(MAKE) place abstract LEVEL=norm_lane

top-synth:
	$(MAKE) synth LEVEL=norm_top

top-place: lane-$(LANE_VIEW)
	$(MAKE) place picture LEVEL=norm_top

# the top's copy of the routed lane's abstract
# it leaves out the lane's obstruction on M6, because the global router then blocks M7 over the lane too.
# The floorplan puts the lane's own M6 shapes, from the second abstract, in their place.
build/norm_top/norm_lane.lef: $(LANE)/views/norm_lane.lef
	@mkdir -p $(dir $@)
	awk '/^  OBS/ {obs = 1} obs && /^    LAYER / {skip = ($$2 == "M6")} obs && skip && /^ +(LAYER|RECT) / {next} {print}' $< > $@

build/norm_top/norm_lane_shapes.lef: $(LANE)/6_final.odb
	@mkdir -p $(dir $@)
	echo 'read_db $<; write_abstract_lef $@' | $(OPENROAD) > build/norm_top/norm_lane_shapes.log 2>&1

clean-level:
	rm -rf $(OUT)

FORCE:

include $(wildcard mk/*.mk)
