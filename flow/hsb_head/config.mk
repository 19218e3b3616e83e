export DESIGN_NAME = hsb_head
export DESIGN_NICKNAME = hsb_head
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export HEAD_FLOW = $(PROJECT_ROOT)/flow/hsb_head
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common
export HSB_SDC_DIR = $(PROJECT_ROOT)/flow/sdc

# SOURCES
HEAD_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/head/*.sv))
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(HEAD_RTL)
export SDC_FILE = $(HSB_SDC_DIR)/hsb_head_flow.sdc

# SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# SYNTHESIS
# Synthesis maps at the slow corner, where the period is specified.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# FLOORPLAN
# Outline and core are derived in doc/budgets.rst.
export POST_FLOORPLAN_TCL = $(HEAD_FLOW)/scan.tcl
export DIE_AREA = 0 0 1157.28 1179.36
export CORE_AREA = 4.80 7.56 1152.48 1171.80
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(HEAD_FLOW)/macros.tcl
export MACRO_HALO_X = 20.0
export MACRO_HALO_Y = 20.0
export TAPCELL_TCL = $(HEAD_FLOW)/rows.tcl
export PDN_TCL = $(HEAD_FLOW)/pdn.tcl
export POST_PDN_TCL = $(HEAD_FLOW)/power.tcl

# Setup repair before placement sees only the unbuffered reset and scan-enable fanout,
# which placement buffers anyway, so ABC's buffers are removed instead.
export REMOVE_ABC_BUFFERS = 1

# Tie cells are shared after global placement by the project's own repair (ties.tcl).
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_HIGH = $(TIEHI_CELL_AND_PORT)
export TIE_LOW = $(TIELO_CELL_AND_PORT)

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HEAD_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HEAD_FLOW)/detail_place.tcl

# CLOCK TREE
# Sized from the flops' spacing and the clock-pin slew limit, as derived in the specification,
# section Clock power. cts_pre.tcl hands these to the tree builder with its buffer choice.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HEAD_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(HEAD_FLOW)/cts.tcl
# Hold is repaired with margin before routing, where its buffers route with the rest: with
# the sized tree, 0.03 ns left 193 hold misses on the routed partition's extraction, and the
# routed ECO's incremental global route found no room for their 761 nets (GRT-0232).
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(HEAD_FLOW)/global_route.tcl
# The partition of release 1.1 needs about 27 rounds of rip-up in its first global route,
# and the reroute after the antenna diodes stopped on one overflowed gcell above the north
# SRAMs' gap within the stock 30 rounds. Giving Metal4 and Metal5 all their tracks made it
# worse, so the rounds are raised instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
# No timing repair after global routing: hold is repaired with margin in the clock stage and
# on the extraction in the ECO. With the sized tree the global route stage added 80 hold
# buffers near the north SRAMs, and the reroute after its antenna repair then stopped on
# congestion (GRT-0232, head-power-3).
export SKIP_INCREMENTAL_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# REPORTS
# Timing at each stage comes from report_timing.tcl, so the stock metrics are skipped.
export SKIP_REPORT_METRICS = 1
