export DESIGN_NAME = hsb_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export COMMON_FLOW = $(REPO_DIR)/flow/common
export HSB_SDC_DIR = $(REPO_DIR)/flow/sdc

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export SDC_FILE ?= $(HSB_SDC_DIR)/hsb_top_flow.sdc

# PARTITION AND SRAM VIEWS
# The partition is a black box here, read from its own flow's abstract.
HEAD_VIEW_DIR ?= $(REPO_DIR)/build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base
HEAD_LEF ?= $(HEAD_VIEW_DIR)/hsb_head.lef
HEAD_SLOW_LIB ?= $(HEAD_VIEW_DIR)/hsb_head_slow.lib
HEAD_FAST_LIB ?= $(HEAD_VIEW_DIR)/hsb_head_fast.lib
HEAD_TYP_LIB ?= $(HEAD_VIEW_DIR)/hsb_head_typ.lib
SEED_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(HEAD_LEF) $(SRAM_DIR)/lef/$(SEED_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(HEAD_SLOW_LIB) $(SRAM_DIR)/lib/$(SEED_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(HEAD_FAST_LIB) $(SRAM_DIR)/lib/$(SEED_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(HEAD_TYP_LIB) $(SRAM_DIR)/lib/$(SEED_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
HEAD_GDS ?= $(REPO_DIR)/build/flow/hsb_head/results/ihp-sg13g2/hsb_head/eco/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SEED_SRAM).gds $(HEAD_GDS)

# Placement is timed at the slow corner, where the clock is specified.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Tie cells are shared after global placement by the project's own repair (ties.tcl).
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_HIGH = $(TIEHI_CELL_AND_PORT)
export TIE_LOW = $(TIELO_CELL_AND_PORT)

# FLOORPLAN
# The outline and all placements follow from the partition's size.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/supply_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl
# Repair buffers on nets that cross a partition land over it, and the nearest
# rows can be a partition's height away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 800}

# CLOCK TREE
# htree.tcl builds the trunk and branches to the partitions and a tap for each group of the
# top's own sinks, and hands the tree builder the top's nets; cts.tcl then delays each group
# and the partitions to the latest of them. The tree from the branch point to the taps
# crosses the die: with a buffer every 100 um the groups and partitions met at 4.16 ns after
# the pin, every 300 um at 3.82 ns (estimates).
export CORNERS = slow fast
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/htree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export HEAD_VIEW_DIR
export HEAD_INSERTION

# ROUTING
# Timing is repaired after detailed routing on extracted parasitics, since the global
# router's guesses for the H-tree are not the layers that it is routed on.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/htree_guides.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# REPORTS
export SKIP_REPORT_METRICS = 1
