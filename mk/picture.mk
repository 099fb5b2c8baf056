# floorplan picture of the routed layout, SRAMs by name and cells by unit

.PHONY: picture-floorplan

picture-floorplan: $(BUILD_DIR)/7_route.def scripts/draw_floorplan.py scripts/layout_db.py
	mkdir -p doc/images
	python3 scripts/draw_floorplan.py $(BUILD_DIR)/7_route.def doc/images/vdsp_tile_floorplan.png
