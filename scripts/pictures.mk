# Pictures of the routed levels
#
# Point the layout folders elsewhere to draw other layouts, for example
# make routed-pictures PICTURE_CHAN_DIR=build/ref/wdb_chan PICTURE_TOP_DIR=build/ref/opuwo_wdb

PICTURE_CHAN_DIR ?= $(BUILD)/flow/wdb_chan
PICTURE_TOP_DIR ?= $(BUILD)/flow/opuwo_wdb
PICTURE_DIR ?= runs
PICTURE_LOGS = $(BUILD)/pictures
PICTURE_DRAWER ?= klayout
PICTURE_SCRIPT = scripts/layout_routed_png.py

.PHONY: routed-pictures
routed-pictures: $(PICTURE_DIR)/layout_opuwo_wdb_routed.png $(PICTURE_DIR)/layout_wdb_chan_routed.png

# Draw one routed level
# $(1) DEF, $(2) DEFs of the blocks drawn in place, $(3) their LEFs, $(4) width in pixels,
# $(5) marker size in um
define draw_routed
	@mkdir -p $(PICTURE_LOGS) $(dir $@)
	$(PICTURE_DRAWER) -zz -rd def_path=$(1) -rd block_def="$(2)" -rd lefs="$(LAYOUT_LEFS) $(3)" \
	  -rd png_path=$@ -rd width=$(4) -rd marker=$(5) -rd limit=$(PICTURE_LIMIT) -r $(PICTURE_SCRIPT) \
	  > $(PICTURE_LOGS)/$(notdir $@).log 2>&1 || (tail -5 $(PICTURE_LOGS)/$(notdir $@).log; exit 1)
	@grep -h "^picture:" $(PICTURE_LOGS)/$(notdir $@).log
endef

$(PICTURE_DIR)/layout_wdb_chan_routed.png: $(PICTURE_CHAN_DIR)/6_final.def $(PICTURE_SCRIPT)
	$(call draw_routed,$<,,,1100,0.6)

# The top is drawn with the partition's own layout in each of its four places
$(PICTURE_DIR)/layout_opuwo_wdb_routed.png: $(PICTURE_TOP_DIR)/6_final.def $(PICTURE_CHAN_DIR)/6_final.def \
		$(PICTURE_CHAN_DIR)/wdb_chan.lef $(PICTURE_SCRIPT)
	$(call draw_routed,$<,$(word 2,$^),$(word 3,$^),1600,1.0)
