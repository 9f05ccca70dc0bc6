# Erfurt-VRU

PYTHON ?= python3
CORES ?= 8
SIGNOFF ?= signoff
OPENROAD_PYTHON = openroad -python -no_init -exit
TILE_RESULTS = build/vru_tile/results/asap7/vru_tile/base
TOP_RESULTS = build/vru_top/results/asap7/vru_top/base
TILE_SIGNOFF ?= build/signoff/vru_tile
TOP_SIGNOFF ?= build/signoff/vru_top
export TMPDIR = /tmp

.PHONY: ci model-test unit-test function-tile function-top bench tile-global-place tile-place tile-route \
  tile-final top-synth top-place top-final check-floorplan-tile check-floorplan-top check-floorplan-fault early-tile \
  early-top early-top-placed signoff signoff-tile signoff-top vectors flat-timing flat-timing-fault \
  check-layout-tile check-layout-top check-layout-fault scan-shift-tile scan-shift-top scan-shift-fault \
  reset-x reset-x-fault checks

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
	$(SIGNOFF) run signoff/vru_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-tile -j $(CORES)

function-top:
	$(SIGNOFF) run signoff/vru_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-top -j $(CORES)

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

top-final:
	$(MAKE) -C flow/vru_top views synth plan floorplan place report cts grt route eco final gds picture NUM_CORES=$(CORES)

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
signoff-tile: tile-final
	$(SIGNOFF) run signoff/vru_tile.toml -j $(CORES)

signoff-top: top-final
	$(SIGNOFF) run signoff/vru_top.toml -j $(CORES)

signoff: signoff-tile signoff-top
	$(MAKE) checks

# Flat timing of both levels, every mode at SS and FF
flat-timing:
	$(PYTHON) checks/flat_timing.py --top vru_top --level $(TOP_SIGNOFF) --block vru_tile=$(TILE_SIGNOFF) \
	  --mode func=constraints/vru_top_func.sdc --mode shift=constraints/vru_top_shift.sdc \
	  --report build/flat-timing --jobs 4

# Show that flat timing fails on a cut clock period and on a missing SPEF
flat-timing-fault:
	mkdir -p build/flat-timing-fault/tile-without-parasitics/layout
	sed 's/-period 889 /-period 700 /' constraints/vru_tile_func.sdc > build/flat-timing-fault/vru_tile_func_cut.sdc
	! $(PYTHON) checks/flat_timing.py --top vru_tile --level $(TILE_SIGNOFF) \
	  --mode func=build/flat-timing-fault/vru_tile_func_cut.sdc --corner SS --report build/flat-timing-fault/period \
	  > build/flat-timing-fault/period.log
	grep -q "FAIL setup slack -" build/flat-timing-fault/period.log
	ln -sf $(abspath $(TILE_SIGNOFF))/layout/final.v build/flat-timing-fault/tile-without-parasitics/layout/final.v
	! $(PYTHON) checks/flat_timing.py --top vru_tile --level build/flat-timing-fault/tile-without-parasitics \
	  --mode func=constraints/vru_tile_func.sdc --corner SS --report build/flat-timing-fault/missing \
	  > build/flat-timing-fault/missing.log
	grep -q "FAIL top SPEF is missing" build/flat-timing-fault/missing.log
	@echo "flat-timing-fault: flat timing failed on both faults, as it must"

# Layout targets that sign-off does not measure
TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
TILE_PLAN ?= build/vru_tile/plan/base/tile_plan.json
TILE_LEF ?= build/vru_tile/views/vru_tile.lef
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TILE_REPORT ?= $(TILE_SIGNOFF)/report.json
TOP_REPORT ?= $(TOP_SIGNOFF)/report.json
LAYOUT_FAULT ?= build/check/layout
LAYOUT_TILE = $(OPENROAD_PYTHON) checks/layout.py -- tile
LAYOUT_TOP = $(OPENROAD_PYTHON) checks/layout.py -- top
NOT_RUN = could not run\|no database\|unannotated

check-layout-tile:
	$(LAYOUT_TILE) $(TILE_ODB) $(TILE_SPEF) constraints/vru_tile_func.sdc $(TILE_PLAN)

check-layout-top:
	$(LAYOUT_TOP) $(TOP_ODB) $(TILE_LEF) $(TILE_REPORT) $(TOP_REPORT)

# Show that each layout check fails on its damaged input, for its own reason
check-layout-fault:
	mkdir -p $(LAYOUT_FAULT)
	$(OPENROAD_PYTHON) checks/damage_layout.py -- tile $(TILE_ODB) $(TILE_PLAN) $(LAYOUT_FAULT)
	$(OPENROAD_PYTHON) checks/damage_layout.py -- top $(TOP_ODB) $(TILE_LEF) $(TILE_REPORT) $(LAYOUT_FAULT)
	for check in slvt_share stage_balance adder_fanout utilization m6_bands pin_sides; do \
	  log=$(LAYOUT_FAULT)/tile_$$check.log; \
	  ! $(LAYOUT_TILE) $(LAYOUT_FAULT)/tile_$$check.odb $(TILE_SPEF) constraints/vru_tile_func.sdc $(TILE_PLAN) > $$log || exit 1; \
	  grep "^FAIL  $$check:" $$log | grep -v "$(NOT_RUN)" || exit 1; \
	done
	for damage in slvt_share:slvt_share channel_widths:channel_widths m6_bands:m6_bands m6_bands_tile:m6_bands pin_sides:pin_sides; do \
	  log=$(LAYOUT_FAULT)/top_$${damage%:*}.log; \
	  ! $(LAYOUT_TOP) $(LAYOUT_FAULT)/top_$${damage%:*}.odb $(TILE_LEF) $(TILE_REPORT) $(TOP_REPORT) > $$log || exit 1; \
	  grep "^FAIL  $${damage#*:}:" $$log | grep -v "$(NOT_RUN)" || exit 1; \
	done
	! $(LAYOUT_TOP) $(TOP_ODB) $(TILE_LEF) $(LAYOUT_FAULT)/tile_report_ir_split.json $(TOP_REPORT) > $(LAYOUT_FAULT)/top_ir_split.log
	grep "^FAIL  ir_split:" $(LAYOUT_FAULT)/top_ir_split.log | grep -v "$(NOT_RUN)"
	@echo "check-layout-fault: every layout check failed on its damaged input"

# Scan shift through every chain of the final netlists
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TILE_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v

scan-shift-tile:
	$(PYTHON) checks/scan_shift.py $(SCAN_TILE_NETLIST) --simulator icarus --work build/scan_shift/tile

scan-shift-top:
	$(PYTHON) checks/scan_shift.py $(TOP_NETLIST) $(TILE_NETLIST) --simulator verilator --threads 4 --work build/scan_shift/top

scan-shift-fault:
	PYTHON=$(PYTHON) bash checks/scan/fault.sh $(SCAN_TILE_NETLIST) build/scan_shift/fault

# Four-state reset check of the RTL in Icarus
reset-x:
	$(PYTHON) checks/reset_x/run.py --work build/reset_x/rtl

reset-x-fault:
	PYTHON=$(PYTHON) bash checks/reset_x/fault.sh build/reset_x/fault

# The project's own checks on the final databases of both levels
checks: check-layout-tile check-layout-top check-layout-fault scan-shift-tile scan-shift-top scan-shift-fault \
  reset-x reset-x-fault flat-timing flat-timing-fault
