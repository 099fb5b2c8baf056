# floorplan picture of the routed layout, SRAMs by name and cells by unit

.PHONY: picture-floorplan

picture-floorplan: $(BUILD_DIR)/7_route.def scripts/draw_floorplan.py scripts/layout_db.py
	mkdir -p doc/images
	python3 scripts/draw_floorplan.py $(BUILD_DIR)/7_route.def doc/images/vdsp_tile_floorplan.png

# the B1 change on its routed layout: rerouted nets by layer, spares taken, cells rewired
.PHONY: picture-b1
picture-b1: $(B1_BUILD)/8_b1.def $(B1_BUILD)/b1_edit.tcl scripts/draw_b1_change.py flow/eco_splice.py
	mkdir -p doc/images
	python3 scripts/draw_b1_change.py $(B1_BUILD)/8_b1.def $(B1_BUILD)/b1_edit.tcl doc/images/vdsp_tile_b1_change.png

# the grade's floorplan as built, drawn as for A0
.PHONY: picture-grade
picture-grade: $(GRADE_BUILD)/7_route.def scripts/draw_floorplan.py scripts/layout_db.py
	mkdir -p doc/images
	python3 scripts/draw_floorplan.py $(GRADE_BUILD)/7_route.def doc/images/vdsp_tile_1g_floorplan.png

# the parity derivative's floorplan as built, drawn as for A0
.PHONY: picture-parity
picture-parity: $(PARITY_BUILD)/7_route.def scripts/draw_floorplan.py scripts/layout_db.py
	mkdir -p doc/images
	python3 scripts/draw_floorplan.py $(PARITY_BUILD)/7_route.def doc/images/vdsp_tile_parity_floorplan.png
