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

.PHONY: ci model-test unit-test function-tile function-top formal bench tile-global-place tile-place tile-route \
  tile-final top-synth top-place top-final check-floorplan-tile check-floorplan-top check-floorplan-fault early-tile \
  early-top early-top-placed signoff signoff-tile signoff-top vectors flat-timing flat-timing-fault \
  check-layout-tile check-layout-top check-layout-fault scan-shift-tile scan-shift-top scan-shift-fault \
  bench-final bench-final-fault reset-x reset-x-fault checks view-pins view-pins-aligned view-correlation \
  view-correlation-fault tile-budgets tile-budgets-fault

# Checks of every landing
ci: model-test unit-test function-tile function-top formal tile-global-place check-floorplan-tile \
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

# Proofs that two surviving mutants of the tile are equivalent, each with a
# fault task that must fail
formal:
	for proof in lane_tags lane_reads; do \
	  sby -f --prefix build/formal/$$proof tests/formal/$$proof.sby || exit 1; \
	done

# Tile flow
tile-global-place:
	$(MAKE) -C flow tile-global-place CORES=$(CORES)

tile-place:
	$(MAKE) -C flow tile-place CORES=$(CORES)

tile-route:
	$(MAKE) -C flow tile-route CORES=$(CORES)

tile-final:
	$(MAKE) -C flow tile-final CORES=$(CORES)

# Top flow, with the tile's views from its latest database. Its stages run
# one after another (-j1), whatever make's job count: ORFS takes the steps of
# a stage as separate goals of one call, and under -j2 it copied a step's
# database before the step had written it.
top-synth:
	$(MAKE) -j1 -C flow/vru_top views synth NUM_CORES=$(CORES)

top-place:
	$(MAKE) -j1 -C flow/vru_top place report NUM_CORES=$(CORES)

# The top reads the tile's views, so it waits for them; under make -j2 the
# tile's sign-off then runs beside the top's flow
top-final: tile-handoff-views
	$(MAKE) -j1 -C flow/vru_top views synth plan floorplan place report cts grt route eco final gds picture NUM_CORES=$(CORES)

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

# Full sign-off of both levels. SIGNOFF_FLAGS=--release applies the release
# bars, under which nothing may stand on the pending list.
SIGNOFF_FLAGS ?=

signoff-tile: tile-final
	$(SIGNOFF) run signoff/vru_tile.toml -j $(CORES) $(SIGNOFF_FLAGS)

signoff-top: top-final
	$(SIGNOFF) run signoff/vru_top.toml -j $(CORES) $(SIGNOFF_FLAGS)

signoff: signoff-tile signoff-top
	$(MAKE) checks

# Flat timing of both levels, every mode at SS and FF
flat-timing:
	$(PYTHON) checks/flat_timing.py --top vru_top --level $(TOP_SIGNOFF) --block vru_tile=$(TILE_SIGNOFF) \
	  --mode func=constraints/vru_top_func.sdc --mode shift=constraints/vru_top_shift.sdc \
	  --report build/flat-timing --jobs 4 --pins --clocks

# The tile's view against the flat netlist at every tile pin, by class of
# boundary path (the flat run is flat-timing's). The view lumps the tile's
# wire behind a pin into one capacitance, and its tables interpolate between
# slews 35 to 100 ps apart, which left up to 5 ps between the two on most
# classes (runs/view-correlation-1.rst). The constraints count port delays
# from the register nearest the mean clock arrival, which in the flat run
# may lie inside a tile, so the run for the comparison moves its port delays
# to the flat run's reference (runs/view-correlation-3.rst). view-pins keeps
# the top's own references, as the top's flow and tile-budgets time it.
VIEW_TOLERANCE ?= 5.0
SESSIONS = func_SS func_FF shift_SS shift_FF

view-pins:
	$(PYTHON) checks/flat_timing.py --top vru_top --level $(TOP_SIGNOFF) --view "vru_tile=build/vru_tile/views/vru_tile_{corner}.lib" \
	  --mode func=constraints/vru_top_func.sdc --mode shift=constraints/vru_top_shift.sdc \
	  --report build/view-correlation/view --jobs 4 --pins

view-pins-aligned: flat-timing
	$(PYTHON) checks/flat_timing.py --top vru_top --level $(TOP_SIGNOFF) --view "vru_tile=build/vru_tile/views/vru_tile_{corner}.lib" \
	  --mode func=constraints/vru_top_func.sdc --mode shift=constraints/vru_top_shift.sdc \
	  --reference build/flat-timing --report build/view-correlation/aligned --jobs 4 --pins

view-correlation: view-pins-aligned
	$(PYTHON) checks/view_correlation.py --flat build/flat-timing --view build/view-correlation/aligned \
	  $(addprefix --session ,$(SESSIONS)) --tolerance $(VIEW_TOLERANCE) --report build/view-correlation

# Show that the comparison fails on a view that times one pin 20 ps too
# kindly, and on a run through the views with the top's own port references
view-correlation-fault: view-pins-aligned view-pins
	rm -rf build/view-correlation-fault
	mkdir -p build/view-correlation-fault/view/func_SS
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "u_tile_3" && $$2 == "node_a[7]" { $$4 = sprintf("%.4f", $$4 + 0.020) } { print }' \
	  build/view-correlation/aligned/func_SS/pins.tsv > build/view-correlation-fault/view/func_SS/pins.tsv
	cp build/view-correlation/aligned/func_SS/summary.txt build/view-correlation-fault/view/func_SS/summary.txt
	! $(PYTHON) checks/view_correlation.py --flat build/flat-timing --view build/view-correlation-fault/view \
	  --session func_SS --tolerance $(VIEW_TOLERANCE) --report build/view-correlation-fault > build/view-correlation-fault/run.log
	grep -q "FAIL func_SS node inputs setup: the view is .* kinder than flat at u_tile_3/node_a\[7\]" build/view-correlation-fault/run.log
	! $(PYTHON) checks/view_correlation.py --flat build/flat-timing --view build/view-correlation/view \
	  --session func_SS --tolerance $(VIEW_TOLERANCE) --report build/view-correlation-fault/own > build/view-correlation-fault/own.log
	grep -q "FAIL func_SS clk: the run through the views did not take the flat run's reference" build/view-correlation-fault/own.log
	@echo "view-correlation-fault: the comparison failed on the kinder view and on the top's own references, as it must"

# Each tile pin's arrival or required time on the top against the tile's
# budget, from the run through the views: the functional pins in func, the
# scan pins in shift
BUDGET_LATENCY = build/vru_tile/views/vru_tile_slow.lib.latency

tile-budgets: view-pins
	for pair in SS:slow FF:fast; do \
	  corner=$${pair%:*}; latency=build/vru_tile/views/vru_tile_$${pair#*:}.lib.latency; \
	  $(PYTHON) checks/tile_budgets.py --sdc constraints/vru_tile_flow.sdc --latency $$latency \
	    --times build/view-correlation/view/func_$$corner/pin_times.tsv --period 889 --untimed scan_en --skip "scan_*" \
	    --report build/tile-budgets/func_$$corner.txt || status=1; \
	  $(PYTHON) checks/tile_budgets.py --sdc constraints/vru_tile_shift.sdc --latency $$latency \
	    --times build/view-correlation/view/shift_$$corner/pin_times.tsv --period 10000 --untimed scan_en \
	    --report build/tile-budgets/shift_$$corner.txt || status=1; \
	done; exit $${status:-0}

# Show that the comparison fails on a budget that the top cannot meet
tile-budgets-fault: view-pins
	mkdir -p build/tile-budgets-fault
	sed 's/-max [0-9]* $$node_inputs/-max 0 $$node_inputs/' constraints/vru_tile_flow.sdc > build/tile-budgets-fault/vru_tile_flow.sdc
	! $(PYTHON) checks/tile_budgets.py --sdc build/tile-budgets-fault/vru_tile_flow.sdc --latency $(BUDGET_LATENCY) \
	  --times build/view-correlation/view/func_SS/pin_times.tsv --period 889 --untimed scan_en --skip "scan_*" \
	  --report build/tile-budgets-fault/func_SS.txt > build/tile-budgets-fault/run.log
	grep -q "^FAIL u_tile_[0-9]*/node_.* late: arrives .* beyond the budget of 0.0 ps" build/tile-budgets-fault/run.log
	@echo "tile-budgets-fault: the comparison failed on the tightened budget, as it must"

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

# Top bench on the final netlists of both levels
bench-final:
	$(PYTHON) checks/bench_final/run.py $(TOP_NETLIST) $(TILE_NETLIST) --threads 4 --build build/bench_final/build \
	  --work build/bench_final/run

bench-final-fault:
	PYTHON=$(PYTHON) bash checks/bench_final/fault.sh $(TOP_NETLIST) $(TILE_NETLIST) build/bench_final

# Four-state reset check of the RTL in Icarus
reset-x:
	$(PYTHON) checks/reset_x/run.py --work build/reset_x/rtl

reset-x-fault:
	PYTHON=$(PYTHON) bash checks/reset_x/fault.sh build/reset_x/fault

# The project's own checks on the final databases of both levels
checks: check-layout-tile check-layout-top check-layout-fault scan-shift-tile scan-shift-top scan-shift-fault \
  bench-final bench-final-fault reset-x reset-x-fault flat-timing flat-timing-fault view-correlation view-correlation-fault \
  tile-budgets tile-budgets-fault

# Hand-off views of both levels, from their final databases
.PHONY: handoff handoff-readback handoff-readback-fault
HANDOFF = build/handoff
HANDOFF_FAULT = build/handoff-fault
HANDOFF_LOGS = $(HANDOFF)/logs
FLOW_HOME ?= /opt/orfs/flow
TILE_VIEWS ?= build/vru_tile/views
KIT = MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/vru_tile/config.mk)
kit_value = $(shell $(KIT) print-$(1) | sed 's/^[A-Z_0-9]*: //')
KIT_LEFS = $(call kit_value,TECH_LEF) $(call kit_value,SC_LEF) $(call kit_value,ADDITIONAL_LEFS)
SS_LIBS = $(call kit_value,WC_NLDM_LIB_FILES)
TT_LIBS = $(call kit_value,TC_NLDM_LIB_FILES)
FF_LIBS = $(call kit_value,BC_NLDM_LIB_FILES)
HANDOFF_CORNERS = SS TT FF
HANDOFF_FILES = $(addprefix $(HANDOFF)/,gds/vru_tile.gds gds/vru_top.gds lef/vru_tile.lef lef/vru_top.lef \
  netlist/vru_tile.v netlist/vru_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),lib/vru_tile_$(corner).lib lib/vru_top_$(corner).lib \
    spef/vru_tile_$(corner).spef spef/vru_top_$(corner).spef) \
  $(foreach level,vru_tile vru_top,sdc/$(level)_func.sdc sdc/$(level)_shift.sdc))
copy_view = @mkdir -p $(@D) && cp $< $@ && echo "handoff: copied $< to $@"

# Every view is remade when its source is newer. The tile's views and
# sign-off's netlists and parasitics are not rebuilt here, so each must be
# newer than its final database. Run it as make -j4 handoff for four
# sessions of one thread at most.
handoff: $(HANDOFF_FILES)
	@for pair in $(foreach view,vru_tile.lef vru_tile_slow.lib vru_tile_typical.lib vru_tile_fast.lib,$(TILE_VIEWS)/$(view):$(TILE_ODB)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_SIGNOFF)/parasitics/$(corner).spef:$(TILE_ODB) $(TOP_SIGNOFF)/parasitics/$(corner).spef:$(TOP_ODB)) \
	  $(TILE_NETLIST):$(TILE_ODB) $(TOP_NETLIST):$(TOP_ODB); do \
	  test $${pair%:*} -nt $${pair#*:} || { echo "handoff: $${pair%:*} is older than $${pair#*:}, rebuild it first"; exit 1; }; \
	done
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF)

$(HANDOFF)/gds/vru_tile.gds: $(TILE_RESULTS)/6_final.gds
	$(copy_view)

$(HANDOFF)/gds/vru_top.gds: $(TOP_RESULTS)/6_final.gds
	$(copy_view)

$(HANDOFF)/netlist/vru_tile.v: $(TILE_NETLIST)
	$(copy_view)

$(HANDOFF)/netlist/vru_top.v: $(TOP_NETLIST)
	$(copy_view)

$(HANDOFF)/spef/vru_tile_%.spef: $(TILE_SIGNOFF)/parasitics/%.spef
	$(copy_view)

$(HANDOFF)/spef/vru_top_%.spef: $(TOP_SIGNOFF)/parasitics/%.spef
	$(copy_view)

$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	$(copy_view)

# The tile's committed views are held to these copies by its sign-off
.PHONY: tile-handoff-views
TILE_HANDOFF_VIEWS = $(HANDOFF)/lef/vru_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/vru_tile_$(corner).lib)
signoff-tile: tile-handoff-views
tile-handoff-views: tile-final
	$(MAKE) -j1 -C flow/vru_top views NUM_CORES=$(CORES)
	$(MAKE) $(TILE_HANDOFF_VIEWS)

# The top's committed views are held to these by its sign-off
.PHONY: top-handoff-views
TOP_HANDOFF_VIEWS = $(HANDOFF)/lef/vru_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/vru_top_$(corner).lib)
signoff-top: top-handoff-views
top-handoff-views: top-final tile-handoff-views
	$(MAKE) -j 3 $(TOP_HANDOFF_VIEWS)

# Tile views as the top flow wrote them (make -C flow/vru_top views)
$(HANDOFF)/lef/vru_tile.lef: $(TILE_VIEWS)/vru_tile.lef
	$(copy_view)

$(HANDOFF)/lib/vru_tile_SS.lib: $(TILE_VIEWS)/vru_tile_slow.lib
	$(copy_view)

$(HANDOFF)/lib/vru_tile_TT.lib: $(TILE_VIEWS)/vru_tile_typical.lib
	$(copy_view)

$(HANDOFF)/lib/vru_tile_FF.lib: $(TILE_VIEWS)/vru_tile_fast.lib
	$(copy_view)

# Top abstract with the M6 bands free
$(HANDOFF)/lef/vru_top.lef: $(TOP_ODB) flow/scripts/abstract_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ABSTRACT_LEFS="$(KIT_LEFS)" ABSTRACT_ODB=$(TOP_ODB) ABSTRACT_LEF=$@.new \
	  openroad -no_init -threads 1 -exit flow/scripts/abstract_lef.tcl > $(HANDOFF_LOGS)/vru_top_lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/vru_top_lef.log; exit 1; }
	mv $@.new $@
	@echo "handoff: wrote $@"
	@grep "M6 blocked" $(HANDOFF_LOGS)/vru_top_lef.log

# Top timing view of one corner, over the tile's view of that corner. The
# session writes the nominal model, the derated tables and each port's
# related clock next to its log, outside the set, and liberty_tables.py
# puts the tables into the model. It reads the flow's extraction, as the
# tile's view does, so that the view exists before sign-off, whose rebuilt
# check holds the committed copy to it.
$(HANDOFF)/lib/vru_top_%.lib: $(TOP_ODB) $(TOP_RESULTS)/6_final.spef constraints/vru_top_flow.sdc \
  flow/scripts/top_abstract_timing.tcl flow/liberty_tables.py $(HANDOFF)/lib/vru_tile_%.lib
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ABSTRACT_LIBS="$($*_LIBS) $(HANDOFF)/lib/vru_tile_$*.lib" ABSTRACT_ODB=$(TOP_ODB) \
	  ABSTRACT_SDC=constraints/vru_top_flow.sdc ABSTRACT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ABSTRACT_CORNER=$* ABSTRACT_LIB=$(HANDOFF_LOGS)/vru_top_$*.lib \
	  openroad -no_init -threads 1 -exit flow/scripts/top_abstract_timing.tcl > $(HANDOFF_LOGS)/vru_top_$*_lib.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/vru_top_$*_lib.log; exit 1; }
	$(PYTHON) flow/liberty_tables.py --model $(HANDOFF_LOGS)/vru_top_$*.lib.model \
	  --tables $(HANDOFF_LOGS)/vru_top_$*.lib.tables --clocks $(HANDOFF_LOGS)/vru_top_$*.lib.clocks --out $@.new
	mv $@.new $@
	@echo "handoff: wrote $@"

# Read the set back as an integrator would
handoff-readback:
	$(PYTHON) checks/handoff_readback.py $(HANDOFF) --report $(HANDOFF)/readback --kit-lefs "$(KIT_LEFS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)="$($(corner)_LIBS)") --jobs 4

# Show that the read-back fails on a tile SPEF that lacks one net
handoff-readback-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	for folder in gds lef lib netlist sdc spef; do cp -rs $(abspath $(HANDOFF))/$$folder $(HANDOFF_FAULT)/ || exit 1; done
	cp -s $(abspath $(HANDOFF))/manifest.txt $(HANDOFF_FAULT)/
	rm $(HANDOFF_FAULT)/spef/vru_tile_TT.spef
	awk '/^\*D_NET/ && !done { skip = 1; print "removed net " $$2 > "/dev/stderr" } !skip { print } \
	  skip && /^\*END/ { skip = 0; done = 1 }' $(HANDOFF)/spef/vru_tile_TT.spef > $(HANDOFF_FAULT)/spef/vru_tile_TT.spef
	! $(PYTHON) checks/handoff_readback.py $(HANDOFF_FAULT) --report $(HANDOFF_FAULT)/readback --kit-lefs "$(KIT_LEFS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)="$($(corner)_LIBS)") --jobs 4 > $(HANDOFF_FAULT)/readback.log
	grep "FAIL SPEF vru_tile_TT.spef: 1 drivers with loads unannotated" $(HANDOFF_FAULT)/readback.log
	@echo "handoff-readback-fault: the read-back failed on the SPEF without one net, as it must"
