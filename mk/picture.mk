.PHONY: picture

# the README's layout picture, from the placed database as it stands; reduced to 16 colors to keep it small
picture:
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(abspath $(FLOW_RESULTS)) IMAGE=$(abspath $(BUILD)/picture/place.png) \
		openroad -gui -no_init flow/layout_image.tcl > $(BUILD)/picture/image.log 2>&1
	convert $(BUILD)/picture/place.png -colors 16 doc/images/placed.png
