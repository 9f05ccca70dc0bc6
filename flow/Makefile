# Lane tile flow

PYTHON ?= python3
KLAYOUT ?= klayout
VARIANT ?= base
CORES ?= 8
SETTINGS ?=
BUILD_DIR ?= $(abspath ../build/vru_tile)
TILE_FLOW = $(PYTHON) tile_flow.py --build $(BUILD_DIR) --variant $(VARIANT) --cores $(CORES)
PICTURE = $(BUILD_DIR)/vru_tile_$(VARIANT)_placed.png

.PHONY: tile-synth tile-floorplan tile-global-place tile-place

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
