# Lane tile flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = vru_tile
export DESIGN_NICKNAME = vru_tile

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  vru_clock_gate.sv \
  $(notdir $(wildcard $(PROJECT_DIR)/rtl/vru_fp_add*.sv)) \
  vru_lane.sv \
  vru_node.sv \
  vru_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/vru_tile_flow.sdc
export TILE_FLOW_SDC = $(SDC_FILE)

# Synthesis at the slow corner. ABC_AREA selects ABC's script that maps
# for delay against the clock period.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Floorplan from the plan that flow/floorplan.py derives from the netlist
export TILE_PLAN_DIR = $(WORK_HOME)/plan/$(FLOW_VARIANT)
export TILE_PLAN = $(TILE_PLAN_DIR)/tile_plan.tcl
-include $(TILE_PLAN_DIR)/tile_plan.mk
export FOOTPRINT_TCL = $(TILE_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/scan_replace.tcl

# Power grid and the reserved M6 bands
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(TILE_SCRIPTS)/tile_bands.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/place_check.tcl
export PLACE_DENSITY ?= 0.60
export PRE_RESIZE_TCL = $(TILE_SCRIPTS)/port_buffers.tcl
export POST_RESIZE_TCL = $(TILE_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/place_report.tcl

# Timing at the slow and the fast corner from the clock tree on, with
# margins for the parasitics after routing and for flat hold timing at the
# top, which reads a few ps worse than the tile alone. ORFS's step names
# (do-4_1_cts and later) select them, so that synthesis and placement keep
# the slow corner alone.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12
endif

# Clock tree, with clusters within the fanout limit of 24 sinks. Timing is
# repaired after the flow constraints are read again with the tree built,
# and after any leaf over the limit has given sinks to its neighbours.
export PRE_CTS_TCL = $(TILE_SCRIPTS)/cts_wires.tcl
export CTS_CLUSTER_SIZE = 16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_SCRIPTS)/cts_repair.tcl

# Global route report
export POST_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/route_report.tcl

# Final report on extracted parasitics, after a check that no wire lies in
# a reserved band
export PRE_FINAL_REPORT_TCL = $(TILE_SCRIPTS)/band_check.tcl
export POST_FINAL_REPORT_TCL = $(TILE_SCRIPTS)/tile_final_report.tcl
