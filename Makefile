# Erfurt-VRU

PYTHON ?= python3
CORES ?= 8
SIGNOFF ?= signoff
OPENROAD_PYTHON = openroad -python -no_init -exit
TILE_RESULTS = build/vru_tile/results/asap7/vru_tile/base
TOP_RESULTS = build/vru_top/results/asap7/vru_top/base
export TMPDIR = /tmp

.PHONY: ci model-test unit-test function-tile function-top bench tile-global-place tile-place tile-route \
  tile-final top-synth top-place check-floorplan-tile check-floorplan-top check-floorplan-fault early-tile \
  early-top early-top-placed signoff signoff-tile signoff-top vectors

# Checks of every landing
ci: model-test unit-test function-tile function-top tile-global-place check-floorplan-tile \
  check-floorplan-fault early-tile top-synth early-top
	@echo "ci: every check passed"

# Reference model and its vectors
model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# Unit benches of the adder and the tile
unit-test:
	bash tests/unit/fp_add/run.sh
	bash tests/unit/tile/run.sh

# Bench, coverage and mutants on the RTL, at both levels
bench:
	$(SIGNOFF) run signoff/vru_top.toml --only lock,design,bench --out build/signoff/bench-top -j $(CORES)

function-tile:
	$(SIGNOFF) run signoff/vru_tile.toml --only lock,design,bench,mutants --out build/signoff/function-tile -j $(CORES)

function-top:
	$(SIGNOFF) run signoff/vru_top.toml --only lock,design,bench,mutants --out build/signoff/function-top -j $(CORES)

# Tile flow
tile-global-place:
	$(MAKE) -C flow tile-global-place CORES=$(CORES)

tile-place:
	$(MAKE) -C flow tile-place CORES=$(CORES)

tile-route:
	$(MAKE) -C flow tile-route CORES=$(CORES)

tile-final:
	$(MAKE) -C flow tile-final CORES=$(CORES)

# Top flow, with the tile's views from its latest database
top-synth:
	$(MAKE) -C flow/vru_top views synth NUM_CORES=$(CORES)

top-place:
	$(MAKE) -C flow/vru_top place report NUM_CORES=$(CORES)

# Floorplan and scan targets
check-floorplan-tile:
	$(OPENROAD_PYTHON) flow/check_floorplan.py -- tile $(lastword $(wildcard $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/3_place.odb)) flow/vru_tile/config.mk

check-floorplan-top:
	$(OPENROAD_PYTHON) flow/check_floorplan.py -- top $(TOP_RESULTS)/3_place.odb flow/vru_top/config.mk

# Show that the floorplan check fails on a damaged database
check-floorplan-fault:
	mkdir -p build/check
	$(OPENROAD_PYTHON) flow/damage_floorplan.py -- $(TILE_RESULTS)/3_3_place_gp.odb build/check/damaged_tile.odb
	! $(OPENROAD_PYTHON) flow/check_floorplan.py -- tile build/check/damaged_tile.odb flow/vru_tile/config.mk \
	  > build/check/damaged_tile.log
	grep -q "FAIL  pin_sides" build/check/damaged_tile.log
	grep -q "FAIL  m6_bands:" build/check/damaged_tile.log
	grep -q "FAIL  scan_chains" build/check/damaged_tile.log
	@echo "check-floorplan-fault: the check failed on the damaged database, as it must"

# Constraints and taps before routing
early-tile:
	$(SIGNOFF) run signoff/vru_tile.toml --early $(lastword $(wildcard $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/3_place.odb)) \
	  --out build/signoff/early-tile -j $(CORES)

early-top:
	$(SIGNOFF) run signoff/vru_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early-top -j $(CORES)

early-top-placed:
	$(SIGNOFF) run signoff/vru_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/early-top-placed -j $(CORES)

# Full sign-off of both levels
signoff-tile:
	$(SIGNOFF) run signoff/vru_tile.toml -j $(CORES)

signoff-top:
	$(SIGNOFF) run signoff/vru_top.toml -j $(CORES)

signoff: signoff-tile signoff-top
