# Control top flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = vru_top
export DESIGN_NICKNAME = vru_top

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  vru_clock_gate.sv \
  vru_reset_pipe.sv \
  vru_regs.sv \
  vru_result_fifo.sv \
  vru_sequencer.sv \
  vru_spine.sv \
  vru_top.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/vru_top_flow.sdc

# Lane tile, hardened once. Its ports come from the abstract Liberty view.
export TILE_VIEWS ?= $(PROJECT_DIR)/build/vru_tile/views
export SYNTH_BLACKBOXES = vru_tile
export ADDITIONAL_LEFS += $(TILE_VIEWS)/vru_tile.lef
# The flow times the tiles through views that hold the tile's port budgets
# (flow/budget_tables.py), so that its repair keeps every tile pin inside
# its budget. The final report times them through the tile's own views, as
# sign-off does.
export TILE_BUDGET_VIEWS = $(TILE_VIEWS)/budget
export ADDITIONAL_LIBS += $(TILE_BUDGET_VIEWS)/vru_tile_slow.lib

# Synthesis at the slow corner, mapped for delay, as for the tile
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# Scan flip-flops in place of every flip-flop, swapped before the spine
# registers are fixed, and chains stitched by location after global placement
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_replace.tcl

# Floorplan from the plan that flow/top_floorplan.py derives from the tile's abstract
export TOP_PLAN_DIR = $(WORK_HOME)/plan/$(FLOW_VARIANT)
export TOP_PLAN = $(TOP_PLAN_DIR)/top_plan.tcl
-include $(TOP_PLAN_DIR)/top_plan.mk
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81

# Power grid: M9 over the whole die with stacked vias onto the tiles' M6
# straps and the strips' own grid, and the reserved M6 bands
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_bands.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_pre_final.tcl

# Routing layers: M7 is the only one over the tiles
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: spine registers fixed beside the tile pins that they drive
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_spine.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_enable_keep.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
# The sequencer's and the result FIFO's fences, built after global placement
# (flow/scripts/top_fence.tcl, from top_scan_stitch.tcl). Port and repair
# buffers in a fence join it before legalizing. The legalizer may move a
# cell up to 110 um sideways and 60 um up or down, as it spreads the
# members that were moved to a fence's edge.
export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_fence_procs.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {110 60}
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_report.tcl
export PLACE_DENSITY ?= 0.50
# The FIFO's fence holds its synthesized cells at 35%: at 50% the corner
# reached 65% with the clock and hold buffers, 22 pins per um2, and detailed
# routing stalled at 1,730 violations (runs/top-fence-1.rst)
export TOP_FENCE_UTILIZATION = 0.35

# Leave routability mode off: its estimate counts the tiles, where only M7
# is free, as overflow, and global routing of the placed top had none.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing at the slow and the fast corner from the clock tree on, each with
# the tile's budget view of that corner, and the final report with the
# tile's own views. The stages before the tree time the slow corner alone.
# The ECO stage after detailed routing runs as the goal run.
ifneq ($(filter do-6_%,$(MAKECMDGOALS)),)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/vru_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/vru_tile_fast.lib
else
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_BUDGET_VIEWS)/vru_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_BUDGET_VIEWS)/vru_tile_fast.lib
endif
ifneq ($(filter do-4_% do-5_% do-6_% run,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
endif

# Clock tree to the tile clock pins and the top's registers. The tree
# builder puts the tiles and the clock gates on a tree of their own and
# balances it with the insertion delay of the tile's view. After it, the
# registers that no clock gate drives get leaves of their own beside them
# (flow/scripts/top_register_taps.tcl), reg_clk is delayed to clk's mean,
# and timing is repaired after the flow constraints are read again with
# the tree built.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_wires.tcl
# Tiles and clock gates in clusters of at most 60 um, so that a leaf of
# their tree clocks neighbours only
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_repair.tcl
export TOP_FLOW_SDC = $(PROJECT_DIR)/constraints/vru_top_flow.sdc
export TILE_LATENCY = $(TILE_VIEWS)/vru_tile_slow.lib.latency
# The tiles and the spine's gated groups are brought to the latest of them
# after the tree is built (flow/scripts/top_tile_align.tcl), the tiles aimed
# this much later: detailed routing moved the tiles 19 ps earlier against
# the hop registers than the placement estimate had them (top-fence-1).
export TILE_ALIGN_AIM = 12

# Global route, with the tree and slack report on its parasitics
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_report.tcl

# Final report on extracted parasitics, and the layout with the tile's GDS
export POST_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_report.tcl
export TILE_GDS ?= $(PROJECT_DIR)/build/vru_tile/results/asap7/vru_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# ECO on the routed database (flow/scripts/top_eco.tcl), judged on the
# extracted parasitics at both corners through the tile's views:
# - a hold buffer in front of each endpoint under the hold margin, up to
#   three in a row, while its setup slack has 40 ps of room (a buffer costs
#   about 18 ps at the slow corner). The margin is 6 ps:
#   the views time the lane sums' hold up to 2.6 ps more kindly than the
#   flat netlist (runs/view-correlation-1.rst);
# - LVT to SLVT swaps on the data paths under the setup floor of 5 ps (the
#   views are up to 3.4 ps kinder for setup);
# - clock-cell swaps only for hold endpoints without setup room;
# - buffers behind the driver of every net with a slew above 260 ps, under
#   the design's 290 ps, so that sign-off's extraction leaves room: one for
#   each group of loads within 25 um of each other, at the group.
export ECO_HOLD_MARGIN = 6
# Round 2 mends the misses that round 1's routes made, to a margin of 2 ps,
# and leaves the rest of round 1's margin. A clock swap moves every register
# of a clock gate's tree and the mean arrival that the port budgets count
# from, so it stays only where the total negative hold slack does not grow.
export ECO_ROUND2_HOLD_MARGIN = 2
# A hold path from a data input port counts from the mean clock arrival
# over the registers, which in the netlist of both levels takes in the
# tiles' registers, clocked earlier than the top's: rst_n into
# u_sequencer.u_result_fifo.out_valid held by +3.1 ps here and by -0.3 ps
# there (runs/eco-checks-1.rst). Such endpoints get 4 ps more margin.
export ECO_PORT_HOLD_MARGIN = 4
# A setup path from a data input of clk gets at least 17 ps more floor, or
# the ECO's own estimate of the shift of the port reference where that is
# more (flow/scripts/top_eco.tcl): in build closure-build-1 a path from
# res_ready had +14.0 ps through the views and -2.5 ps flat, 16.5 ps apart.
export ECO_PORT_SETUP_MARGIN = 17
export ECO_HOLD_SETUP_ROOM = 40
export ECO_HOLD_CHAIN = 3
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export ECO_SETUP_FLOOR = 5
export ECO_MAX_SWAPS = 30
export ECO_SLEW_LIMIT = 260
export ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
export ECO_SLEW_GROUP_SPAN = 25
export ECO_SLEW_GROUP_SIZE = 16
# A slew net gets buffers only where the setup slack through its driver has
# 150 ps, what a buffer at the driver and one at a group took together in
# build rb2 (62.9 and 124.6 ps at SS, runs/closure-build-2.rst); a net left
# unbuffered stays under sign-off's 320 ps unless it was over it already.
export ECO_SLEW_SETUP_ROOM = 150
# Tile pins that the tile budgets' check would find within 3 ps of their
# earliest budget get hold buffers (flow/scripts/top_eco_budgets.tcl): the
# check takes the data's earliest arrival against the tile's clock midway
# between early and late, with no credit for the clock path common to both
# that the ECO's hold slack has, and in build closure-build-1 it failed
# three pins by up to 6.8 ps at SS.
export ECO_BUDGET_MARGIN = 3
# A budget pin needs about one buffer (18 ps at the slow corner), so it
# takes one where its setup slack has 25 ps of room.
export ECO_BUDGET_SETUP_ROOM = 25
# A larger drive that the legalizer moves further than this, in um, goes
# back to its own master, place and orientation (flow/scripts/top_eco_apply.tcl)
export ECO_SIZE_MAX_MOVE = 3
export ECO_TILE_SDC = $(PROJECT_DIR)/constraints/vru_tile_flow.sdc
# Detailed route stops after 30 iterations. With the budget views and the
# tile clock alignment, 4 markers beside tile 15's west edge were left from
# the 41st iteration on, and the 51st ran for over ten minutes on them
# (runs/tile-budgets-2.rst). The ECO stage's route takes up what remains,
# and stops after as many iterations.
export DETAILED_ROUTE_END_ITERATION = 30
export ECO_ROUTE_END_ITERATION = 30

# Nets that the ECO's detailed route rips up and routes afresh, for a net
# that the router cannot route again in part (DRT-1231, runs/top-eco-2.rst).
# The name given there, net3832, is made by the flow and named a scan-enable
# net of the FIFO in build B1, not the net that it was given for; with the
# sequencer's fence fed by fan-in the names change again, so none is given.
export ECO_REROUTE_NETS =
# Pins whose nets are routed afresh for the same reason. The first ECO of
# build C2 stopped on this one (runs/top-fence-2.rst).
export ECO_REROUTE_PINS = u_spine.hop\[13\].a\[63\]$$_DFF_P_/SE
# Every signal net is routed afresh from its guide in the ECO's routes, the
# clock nets keep theirs: build C2's incremental route stopped on DRT-1231
# at a second untouched pin in its 14th iteration, with an access point
# found for every pin (runs/top-fence-3.rst).
export ECO_ROUTE_ALL = 1
