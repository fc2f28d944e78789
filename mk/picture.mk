.PHONY: picture picture-final

# the README's layout pictures, from the placed and the final database as they stand; reduced to 16 colors
# to keep them small
picture:
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb IMAGE_LAYERS=0 \
		IMAGE=$(abspath $(BUILD)/picture/place.png) \
		openroad -gui -no_init flow/layout_image.tcl > $(BUILD)/picture/image.log 2>&1
	convert $(BUILD)/picture/place.png -colors 16 doc/images/placed.png

picture-final:
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb IMAGE_LAYERS=1 \
		IMAGE=$(abspath $(BUILD)/picture/final.png) \
		openroad -gui -no_init flow/layout_image.tcl > $(BUILD)/picture/final.log 2>&1
	convert $(BUILD)/picture/final.png -colors 16 doc/images/final.png
