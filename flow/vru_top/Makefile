# Control top flow and tile views

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
TILE_VARIANT ?= base
export TMPDIR = /tmp
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.SECONDARY:

# The platform's list replaces DFFHQx4 only when given on the command line.
# Without DFFHQx4 every flip-flop maps to DFFHQN, which has a scan twin.
# Synthesis maps to LVT alone, as for the tile; repair may use SLVT.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

SCRIPTS = $(PROJECT_DIR)/flow/scripts
TOP_CONFIG = $(PROJECT_DIR)/flow/vru_top/config.mk
TILE_CONFIG = $(PROJECT_DIR)/flow/vru_tile/config.mk
TOP_WORK = $(PROJECT_DIR)/build/vru_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/vru_top/$(FLOW_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/vru_top/$(FLOW_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/vru_top/$(FLOW_VARIANT)
TOP_PLAN_DIR = $(TOP_WORK)/plan/$(FLOW_VARIANT)
STAMPS = $(TOP_WORK)/stamps/$(FLOW_VARIANT)
# The tile's views are shared by every variant of the top, and so are their
# stamps: a variant of its own would write them again while another reads them
VIEW_STAMPS = $(TOP_WORK)/stamps/views
VIEWS = $(PROJECT_DIR)/build/vru_tile/views
BUDGET_VIEWS = $(VIEWS)/budget
TILE_RESULTS = $(PROJECT_DIR)/build/vru_tile/results/asap7/vru_tile/$(TILE_VARIANT)

# Tile database: the stage that the tile flow wrote last. A later stage left
# from an earlier run is older than the stage before it, so it is passed over.
TILE_ODB ?= $(firstword $(shell ls -t $(wildcard $(addprefix $(TILE_RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)) 2>/dev/null))
TILE_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(TILE_ODB))),$(wildcard $(TILE_RESULTS)/6_final.spef))
TILE_SDC = $(PROJECT_DIR)/constraints/vru_tile_flow.sdc
TILE_GDS ?= $(TILE_RESULTS)/6_final.gds

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(TOP_CONFIG)
ORFS_TOP = $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_SYNTH = $(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
ORFS_TILE = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# Values of ORFS variables, read from the tile or top configuration
tile_value = $(shell $(ORFS_TILE) print-$(1) | sed 's/^[A-Z_0-9]*: //')
top_values = $(ORFS_TOP) -s $(addprefix print-,$(1))

KIT_LEFS = $(call tile_value,TECH_LEF) $(call tile_value,SC_LEF) $(call tile_value,ADDITIONAL_LEFS)
slow_LIBS = $(call tile_value,WC_NLDM_LIB_FILES)
typical_LIBS = $(call tile_value,TC_NLDM_LIB_FILES)
fast_LIBS = $(call tile_value,BC_NLDM_LIB_FILES)

# Content stamps
# A stamp holds the hashes of a stage's inputs and the values of its
# settings. It is rewritten, and so gets a new date, only when they change,
# so that make's date check reruns a stage only on changed content.
define update_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

.PHONY: all views lef libs synth plan floorplan place report cts grt route eco final gds picture clean_top FORCE
all: views place report

# Tile abstract views
views: lef libs
lef: $(VIEWS)/vru_tile.lef
libs: $(VIEWS)/vru_tile_slow.lib $(VIEWS)/vru_tile_typical.lib $(VIEWS)/vru_tile_fast.lib \
  $(BUDGET_VIEWS)/vru_tile_slow.lib $(BUDGET_VIEWS)/vru_tile_fast.lib

$(VIEW_STAMPS)/lef.sha: FORCE
	@test -n "$(TILE_ODB)" || { echo "No tile database in $(TILE_RESULTS)"; exit 1; }
	$(call update_stamp,$(TILE_ODB) $(SCRIPTS)/abstract_lef.tcl,echo $(TILE_ODB))

$(VIEWS)/vru_tile.lef: $(VIEW_STAMPS)/lef.sha
	@mkdir -p $(VIEWS)
	ABSTRACT_LEFS="$(KIT_LEFS)" ABSTRACT_ODB=$(TILE_ODB) ABSTRACT_LEF=$@ \
	  $(OPENROAD) $(SCRIPTS)/abstract_lef.tcl 2>&1 | tee $(VIEWS)/vru_tile_lef.log

$(VIEW_STAMPS)/lib_%.sha: FORCE
	@test -n "$(TILE_ODB)" || { echo "No tile database in $(TILE_RESULTS)"; exit 1; }
	$(call update_stamp,$(TILE_ODB) $(TILE_SPEF) $(TILE_SDC) $(SCRIPTS)/abstract_timing.tcl $(PROJECT_DIR)/flow/liberty_tables.py \
	  $($*_LIBS),echo $(TILE_ODB) $($*_LIBS))

# Write each corner's model in a session of its own, then put the tile's
# derated checks and both clock-to-output delays into it
$(VIEWS)/vru_tile_%.lib: $(VIEW_STAMPS)/lib_%.sha
	@mkdir -p $(VIEWS)
	ABSTRACT_LIBS="$($*_LIBS)" ABSTRACT_ODB=$(TILE_ODB) ABSTRACT_SDC=$(TILE_SDC) ABSTRACT_SPEF=$(TILE_SPEF) \
	  ABSTRACT_CORNER=$* ABSTRACT_LIB=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) $(SCRIPTS)/abstract_timing.tcl 2>&1 | tee $(VIEWS)/vru_tile_$*.log
	python3 $(PROJECT_DIR)/flow/liberty_tables.py --model $@.model --tables $@.tables --out $@

# The same views with the tile's port budgets in their arcs, which the top's
# flow times the tiles through (flow/budget_tables.py). The scan pins keep
# their own arcs: their budgets hold in shift, at the tester's period.
$(VIEW_STAMPS)/budget_%.sha: $(VIEWS)/vru_tile_%.lib FORCE
	$(call update_stamp,$(VIEWS)/vru_tile_$*.lib $(VIEWS)/vru_tile_$*.lib.model $(VIEWS)/vru_tile_$*.lib.tables \
	  $(VIEWS)/vru_tile_$*.lib.latency $(TILE_SDC) $(PROJECT_DIR)/flow/budget_tables.py $(PROJECT_DIR)/flow/liberty_tables.py \
	  $(PROJECT_DIR)/checks/tile_budgets.py,true)

$(BUDGET_VIEWS)/vru_tile_%.lib: $(VIEW_STAMPS)/budget_%.sha
	@mkdir -p $(BUDGET_VIEWS)
	python3 $(PROJECT_DIR)/flow/budget_tables.py --tables $(VIEWS)/vru_tile_$*.lib.tables \
	  --latency $(VIEWS)/vru_tile_$*.lib.latency --sdc $(TILE_SDC) --skip 'scan_*' --out $@.tables
	python3 $(PROJECT_DIR)/flow/liberty_tables.py --model $(VIEWS)/vru_tile_$*.lib.model --tables $@.tables --out $@
	cp $(VIEWS)/vru_tile_$*.lib.latency $@.latency

# Top synthesis with the tile as a black box
RTL = $(shell $(call top_values,VERILOG_FILES) | sed 's/^[A-Z_]*: //')
SYNTH_SETTINGS = VERILOG_FILES SDC_FILE SYNTH_BLACKBOXES CORNER ABC_CLOCK_PERIOD_IN_PS ASAP7_USE_VT \
  ADDER_MAP_FILE SYNTH_ARGS ABC_AREA SYNTH_HDL_FRONTEND DONT_USE_CELLS

$(STAMPS)/synth.sha: FORCE
	$(call update_stamp,$(RTL) $(PROJECT_DIR)/constraints/vru_top_flow.sdc,$(ORFS_SYNTH) -s $(addprefix print-,$(SYNTH_SETTINGS)))

$(TOP_RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha | $(VIEWS)/vru_tile_slow.lib
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys

# Netlist database. It holds the tile's LEF as read here, so a new abstract
# needs a new database even where the netlist stays the same.
$(STAMPS)/netlist.sha: $(TOP_RESULTS)/1_2_yosys.v FORCE | $(VIEWS)/vru_tile.lef
	$(call update_stamp,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(VIEWS)/vru_tile.lef \
	  $(VIEWS)/vru_tile_slow.lib $(SCRIPTS)/top_cells.tcl,true)

synth: $(TOP_RESULTS)/1_synth.odb
$(TOP_RESULTS)/1_synth.odb: $(STAMPS)/netlist.sha
	$(ORFS_SYNTH) do-1_synth
	TOP_ODB=$@ TOP_REPORTS=$(TOP_REPORTS) $(OPENROAD) $(SCRIPTS)/top_cells.tcl 2>&1 | tee $(TOP_LOGS)/1_3_top_cells.log

# Floorplan plan from the tile's abstract and the netlist
$(STAMPS)/plan.sha: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call update_stamp,$(PROJECT_DIR)/flow/top_floorplan.py $(VIEWS)/vru_tile.lef $(TOP_RESULTS)/1_2_yosys.v,true)

plan: $(TOP_PLAN_DIR)/top_plan.tcl
$(TOP_PLAN_DIR)/top_plan.tcl: $(STAMPS)/plan.sha
	python3 $(PROJECT_DIR)/flow/top_floorplan.py --lef $(VIEWS)/vru_tile.lef \
	  --netlist $(TOP_RESULTS)/1_2_yosys.v --kit-lefs $(KIT_LEFS) --out $(TOP_PLAN_DIR)

# Floorplan: tiles, pins, taps, power grid and bands
FLOORPLAN_SETTINGS = POST_FLOORPLAN_TCL DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  FOOTPRINT_TCL MACRO_PLACEMENT_TCL PDN_TCL POST_PDN_TCL ADDITIONAL_LEFS ADDITIONAL_LIBS

$(STAMPS)/floorplan.sha: $(TOP_PLAN_DIR)/top_plan.tcl FORCE
	$(call update_stamp,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_PLAN_DIR)/top_plan.tcl \
	  $(VIEWS)/vru_tile.lef $(VIEWS)/vru_tile_slow.lib \
	  $(addprefix $(SCRIPTS)/,scan_replace.tcl top_pins.tcl top_macros.tcl top_pdn.tcl top_bands.tcl),$(call top_values,$(FLOORPLAN_SETTINGS)))

floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS_TOP) do-floorplan

# Placement of the top's own cells
PLACE_SETTINGS = PRE_GLOBAL_PLACE_SKIP_IO_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PLACE_DENSITY \
  PRE_DETAIL_PLACE_TCL DETAIL_PLACEMENT_ARGS POST_DETAIL_PLACE_TCL TOP_FENCE_UTILIZATION GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN ADDITIONAL_LIBS

$(STAMPS)/place.sha: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/2_floorplan.odb $(VIEWS)/vru_tile_slow.lib $(BUDGET_VIEWS)/vru_tile_slow.lib \
	  $(addprefix $(SCRIPTS)/,top_spine.tcl top_fence.tcl top_fence_procs.tcl top_scan_enable_keep.tcl top_scan_enable_buffer.tcl scan_procs.tcl top_scan_stitch.tcl top_place_report.tcl), \
	  $(call top_values,$(PLACE_SETTINGS)))

place: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS_TOP) do-place

# Timing report and picture of the placed top
$(STAMPS)/report.sha: $(TOP_RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/3_place.odb $(SCRIPTS)/top_report.tcl,true)

report: $(TOP_REPORTS)/3_top_timing.rpt
$(TOP_REPORTS)/3_top_timing.rpt: $(STAMPS)/report.sha
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_REPORTS=$(TOP_REPORTS) \
	  TOP_LIBS="$(slow_LIBS) $(BUDGET_VIEWS)/vru_tile_slow.lib" TOP_LEFS="$(KIT_LEFS) $(VIEWS)/vru_tile.lef" \
	  TOP_SDC=$(PROJECT_DIR)/constraints/vru_top_flow.sdc TOP_PICTURE=$(TOP_WORK)/vru_top_placed.png \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads $(NUM_CORES) -gui -exit $(SCRIPTS)/top_report.tcl 2>&1 | tee $(TOP_LOGS)/3_top_report.log

# Clock tree and timing repair at both corners
CTS_SETTINGS = TOP_LAYER_RC TILE_ALIGN_AIM PRE_CTS_TCL CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL TOP_FLOW_SDC SLOW_LIB_FILES FAST_LIB_FILES TILE_LATENCY

$(STAMPS)/cts.sha: $(TOP_RESULTS)/3_place.odb $(BUDGET_VIEWS)/vru_tile_fast.lib FORCE
	$(call update_stamp,$(TOP_RESULTS)/3_place.odb $(BUDGET_VIEWS)/vru_tile_slow.lib $(BUDGET_VIEWS)/vru_tile_fast.lib \
	  $(VIEWS)/vru_tile_slow.lib.latency $(PROJECT_DIR)/constraints/vru_top_flow.sdc \
	  $(addprefix $(SCRIPTS)/,top_cts_wires.tcl top_fence_procs.tcl top_cts_repair.tcl top_tile_align.tcl top_register_taps.tcl top_clock_balance.tcl \
	  top_clock_report.tcl top_clock_tree.tcl),$(call top_values,$(CTS_SETTINGS)))

cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS_TOP) do-4_1_cts do-4_cts

# Global route on M2 to M7, with timing repair on its parasitics
GRT_SETTINGS = TOP_LAYER_RC MIN_ROUTING_LAYER MAX_ROUTING_LAYER PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL FASTROUTE_TCL

$(STAMPS)/grt.sha: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/4_cts.odb $(addprefix $(SCRIPTS)/,top_route_setup.tcl top_fence_procs.tcl top_route_repair.tcl top_route_report.tcl top_clock_report.tcl top_clock_tree.tcl), \
	  $(call top_values,$(GRT_SETTINGS)))

grt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS_TOP) do-5_1_grt

# Detailed route and filler cells. The router's result depends on its
# thread count, so the count is pinned: 12, as in top-route-3.
ROUTE_CORES = 12
ROUTE_SETTINGS = DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL

$(STAMPS)/route.sha: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/5_1_grt.odb,$(call top_values,$(ROUTE_SETTINGS)))

route: $(TOP_RESULTS)/5_3_fillcell.odb
$(TOP_RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha
	$(ORFS_TOP) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route.sdc

# ECO on the routed database: hold buffers, setup swaps and slew buffers
# chosen on extracted parasitics (flow/scripts/top_eco.tcl), then made and
# routed (flow/scripts/top_eco_apply.tcl). A second round on the result
# mends what the new routes moved, and routes its own buffers. Each detailed route runs at a
# pinned thread count too, 14 as in top-eco-2, so that it repeats.
ECO_CORES = 14
ECO_SETTINGS = ECO_ROUTE_END_ITERATION ECO_HOLD_MARGIN ECO_ROUND2_HOLD_MARGIN ECO_PORT_HOLD_MARGIN ECO_HOLD_SETUP_ROOM ECO_HOLD_CHAIN ECO_HOLD_BUFFER ECO_SETUP_FLOOR ECO_MAX_SWAPS \
  ECO_SLEW_LIMIT ECO_SLEW_BUFFER ECO_SLEW_GROUP_SPAN ECO_SLEW_GROUP_SIZE ECO_REROUTE_NETS ECO_REROUTE_PINS ECO_ROUTE_ALL RCX_RULES \
  ECO_BUDGET_MARGIN ECO_BUDGET_SETUP_ROOM ECO_TILE_SDC ECO_PORT_SETUP_MARGIN ECO_SLEW_SETUP_ROOM ECO_SIZE_MAX_MOVE

$(STAMPS)/eco.sha: $(TOP_RESULTS)/5_3_fillcell.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.sdc $(PROJECT_DIR)/constraints/vru_top_flow.sdc \
	  $(BUDGET_VIEWS)/vru_tile_slow.lib $(BUDGET_VIEWS)/vru_tile_fast.lib \
	  $(BUDGET_VIEWS)/vru_tile_slow.lib.latency $(BUDGET_VIEWS)/vru_tile_fast.lib.latency \
	  $(TILE_SDC) $(PROJECT_DIR)/checks/tile_budgets.py \
	  $(addprefix $(SCRIPTS)/,top_eco.tcl top_eco_budgets.tcl top_eco_apply.tcl top_eco_place.tcl top_row_check.tcl top_net_names.tcl top_route_setup.tcl top_fence_procs.tcl), \
  $(call top_values,$(ECO_SETTINGS)); echo threads $(ECO_CORES))

eco: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	ECO_ROUND=1 $(ORFS_TOP) run RUN_SCRIPT=$(SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	ECO_ROUND=1 $(ORFS_TOP) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(SCRIPTS)/top_eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	ECO_ROUND=2 $(ORFS_TOP) run RUN_SCRIPT=$(SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=5_6_eco
	ECO_ROUND=2 $(ORFS_TOP) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(SCRIPTS)/top_eco_apply.tcl RUN_LOG_NAME_STEM=5_7_eco_apply

# Metal fill and the final report on extracted parasitics
$(STAMPS)/final.sha: $(TOP_RESULTS)/5_route.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/5_route.odb $(VIEWS)/vru_tile_slow.lib $(VIEWS)/vru_tile_fast.lib \
	  $(addprefix $(SCRIPTS)/,top_pre_final.tcl top_power_rc.tcl top_net_names.tcl top_final_report.tcl top_clock_report.tcl top_clock_tree.tcl), \
	  $(call top_values,PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL))

final: $(TOP_RESULTS)/6_final.odb
$(TOP_RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(ORFS_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Layout with the tile's GDS merged
$(STAMPS)/gds.sha: $(TOP_RESULTS)/6_final.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TILE_GDS),$(call top_values,ADDITIONAL_GDS))

gds: $(TOP_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.gds: $(STAMPS)/gds.sha
	$(ORFS_TOP) do-gds

# Picture of the latest layout stage of the top. The stage is looked up when
# the picture is drawn: make reads a folder once, so a name that it looked up
# before the flow wrote the stage would be empty.
LAYOUT_STAGES = $(addprefix $(TOP_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)
TOP_LAYOUT_ODB = $(firstword $(wildcard $(LAYOUT_STAGES)))
picture: $(TOP_WORK)/vru_top_layout.png
$(TOP_WORK)/vru_top_layout.png: $(TOP_LAYOUT_ODB) $(SCRIPTS)/top_picture.tcl
	layout=""; for stage in $(LAYOUT_STAGES); do test -f $$stage && { layout=$$stage; break; }; done; \
	test -n "$$layout" || { echo "No layout stage of the top to draw"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen TOP_ODB=$$layout TOP_LEFS="$(KIT_LEFS) $(VIEWS)/vru_tile.lef" \
	  TOP_PICTURE=$@ TOP_PICTURE_WIDTH=1200 \
	  openroad -no_init -threads $(NUM_CORES) -gui -exit $(SCRIPTS)/top_picture.tcl 2>&1 | tee $(TOP_LOGS)/top_picture.log

clean_top:
	rm -rf $(TOP_WORK)/results/asap7/vru_top/$(FLOW_VARIANT) $(TOP_WORK)/logs/asap7/vru_top/$(FLOW_VARIANT) \
	  $(TOP_WORK)/reports/asap7/vru_top/$(FLOW_VARIANT) $(TOP_WORK)/objects/asap7/vru_top/$(FLOW_VARIANT) \
	  $(TOP_PLAN_DIR) $(STAMPS)
