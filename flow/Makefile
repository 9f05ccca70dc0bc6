# Lane tile flow

PYTHON ?= python3
KLAYOUT ?= klayout
VARIANT ?= base
CORES ?= 8
SETTINGS ?=
BUILD_DIR ?= $(abspath ../build/vru_tile)
TILE_FLOW = $(PYTHON) tile_flow.py --build $(BUILD_DIR) --variant $(VARIANT) --cores $(CORES)
PICTURE = $(BUILD_DIR)/vru_tile_$(VARIANT)_placed.png
ROUTED_PICTURE = $(BUILD_DIR)/vru_tile_$(VARIANT)_routed.png
RESULTS = $(BUILD_DIR)/results/asap7/vru_tile/$(VARIANT)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-global-route tile-route tile-final

# Synthesis and the floorplan plan
tile-synth:
	$(TILE_FLOW) plan $(SETTINGS)

tile-floorplan:
	$(TILE_FLOW) floorplan $(SETTINGS)

# Stop after global placement, with its checks, for CI
tile-global-place:
	$(TILE_FLOW) global_place $(SETTINGS)

# Placement with repair, its reports and a picture
tile-place:
	$(TILE_FLOW) place $(SETTINGS)
	$(KLAYOUT) -zz -r tile_picture.py -rd boxes=$(BUILD_DIR)/reports/asap7/vru_tile/$(VARIANT)/3_tile_picture.txt -rd picture=$(PICTURE)

# Clock tree with timing repair at both corners
tile-cts:
	$(TILE_FLOW) cts $(SETTINGS)

# Global route with timing repair, where timing and congestion are judged
tile-global-route:
	$(TILE_FLOW) global_route $(SETTINGS)

# Detailed route and filler cells
tile-route:
	$(TILE_FLOW) route $(SETTINGS)

# Extraction, the final report and GDS, and a picture of the routed tile
tile-final:
	$(TILE_FLOW) final $(SETTINGS)
	$(KLAYOUT) -zz -r tile_layout_picture.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd plan=$(BUILD_DIR)/plan/$(VARIANT)/tile_plan.json -rd picture=$(ROUTED_PICTURE)
