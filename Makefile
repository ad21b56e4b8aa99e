ROOT := $(patsubst %/,%,$(dir $(realpath $(firstword $(MAKEFILE_LIST)))))
LEVEL ?= bsx_part
LEVEL_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk

include $(LEVEL_CONFIG)
include $(ROOT)/tools/tools.mk

.PHONY: synth floorplan place cts-trial early picture clean-layout

synth: $(BUILD)/synth.v

floorplan: $(LAYOUT_INPUTS)
	cd $(ROOT) && $(LAYOUT_FLOW) floorplan
	$(call write_def_of,2_floorplan,floorplan)

place: floorplan
	cd $(ROOT) && $(LAYOUT_FLOW) place
	$(call write_def_of,3_place,placed)

cts-trial: place
	cd $(ROOT) && $(LAYOUT_FLOW) cts
	$(call write_def_of,4_cts,cts)

EARLY_OUT ?= $(BUILD)/early
early:
	cd $(ROOT) && signoff run signoff/$(LEVEL).toml --early $(BUILD)/placed.def --out $(EARLY_OUT)

PICTURE_OF ?= placed
PICTURE ?= $(BUILD)/$(PICTURE_OF).png
picture:
	cd $(ROOT) && PICTURE_LEFS="$(KIT_LEFS) $(ADDITIONAL_LEFS)" PICTURE_DEF=$(BUILD)/$(PICTURE_OF).def PICTURE_PNG=$(PICTURE) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(PICTURE).log 2>&1

clean-layout:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
