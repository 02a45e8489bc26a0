# the README's picture of the routed layout, drawn from the GDS
$(PNR_DIR)/layout.png: $(PNR_DIR)/6_final.gds flow/layout_picture.py
	PICTURE_GDS=$< PICTURE_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  $(PYTHON_EXE) flow/layout_picture.py > $(PNR_DIR)/logs/layout_picture.log 2>&1 \
	  || (tail -20 $(PNR_DIR)/logs/layout_picture.log; exit 1)

.PHONY: layout-picture
layout-picture: $(PNR_DIR)/layout.png

# floorplan picture with the cells coloured by unit, copied to runs/floorplan.png for the README
$(PNR_DIR)/floorplan.png: $(PNR_DIR)/6_final.def flow/floorplan_picture.py
	@mkdir -p $(PNR_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  $(PYTHON_EXE) flow/floorplan_picture.py > $(PNR_DIR)/logs/floorplan_picture.log 2>&1 \
	  || (tail -20 $(PNR_DIR)/logs/floorplan_picture.log; exit 1)
	@grep '^floorplan:' $(PNR_DIR)/logs/floorplan_picture.log

.PHONY: floorplan-picture
floorplan-picture: $(PNR_DIR)/floorplan.png
