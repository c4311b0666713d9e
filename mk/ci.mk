# flow steps of the test command
.PHONY: ci-lane-place ci-floorplan-check ci-top-synth

# the place stage itself stops on unconstrained endpoints, unmatched constraints, illegal macros and
# unconnected supply pins
ci-lane-place:
	$(MAKE) place LEVEL=norm_lane

ci-floorplan-check: ci-lane-place
	openroad -python -exit scripts/check_floorplan.py build/norm_lane/2_floorplan.odb norm_lane floorplan < /dev/null
	openroad -python -exit scripts/check_floorplan.py build/norm_lane/3_placed.odb norm_lane place < /dev/null

ci-top-synth:
	$(MAKE) synth LEVEL=norm_top
