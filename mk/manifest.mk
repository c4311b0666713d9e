# manifest of a level's hand-off views, in build/LEVEL/views/manifest.json
# It only reads the views, so OUT can point it at any built level:
# make manifest LEVEL=norm_lane OUT=path/to/norm_lane
MANIFEST = $(OUT)/views/manifest.json
MANIFEST_SDC = $(notdir $(wildcard constraints/$(LEVEL).*.sdc))
MANIFEST_VIEWS = gds=6_final.gds netlist=6_final.v spef=6_final.spef lef=views/$(LEVEL).lef \
    $(foreach corner,$(CORNERS),liberty_$(corner)=views/$(LEVEL)_$(corner).lib) \
    $(foreach sdc,$(MANIFEST_SDC),sdc_$(word 2,$(subst ., ,$(sdc)))=views/sdc/$(sdc))

define write_manifest
@test -n "$(MANIFEST_SDC)" || { echo "manifest: FAIL, no constraints/$(LEVEL).*.sdc"; exit 1; }
python3 scripts/write_manifest.py --level $(LEVEL) --root $(OUT) --output $(MANIFEST) $(MANIFEST_VIEWS)
endef

.PHONY: manifest

manifest:
	$(write_manifest)

# views, and so lane-final and top-final, write the manifest once the views exist
views:
	$(write_manifest)
