# TOP FLOW
TOP_WORK := $(CURDIR)/build/flow/hsb_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/hsb_top/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/hsb_top/base
TOP_STAMPS := $(TOP_WORK)/stamps

# The top is built against the routed partition's views. CI gives it the views of the placed
# partition instead (HEAD_VIEW_DIR=$(HEAD_RESULTS)), and another folder can stand in for
# them, which leaves the partition's flow alone.
HEAD_VIEW_DIR ?= $(HEAD_ROUTED_VIEWS)
HEAD_VIEW_FILES = $(HEAD_VIEW_DIR)/hsb_head.lef $(HEAD_VIEW_DIR)/hsb_head_slow.lib \
  $(HEAD_VIEW_DIR)/hsb_head_fast.lib $(HEAD_VIEW_DIR)/hsb_head_typ.lib
ifeq ($(abspath $(HEAD_VIEW_DIR)),$(abspath $(HEAD_RESULTS)))
TOP_HEAD_VIEWS := views
else ifeq ($(abspath $(HEAD_VIEW_DIR)),$(abspath $(HEAD_ROUTED_VIEWS)))
TOP_HEAD_VIEWS := views-routed
endif

# The partition's mean clock insertion comes with its routed views; another file can stand
# in for it while the top is built against the placed partition's views.
HEAD_INSERTION ?= $(HEAD_VIEW_DIR)/hsb_head_slow.insertion
TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hsb_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) HEAD_VIEW_DIR=$(abspath $(HEAD_VIEW_DIR)) \
  HEAD_INSERTION=$(abspath $(HEAD_INSERTION))

TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_SDC := flow/sdc/hsb_top_base.sdc flow/sdc/hsb_top_flow.sdc
TOP_FLOORPLAN := flow/hsb_top/config.mk flow/common/tracks.tcl flow/common/fastroute.tcl \
  flow/hsb_top/geometry.tcl flow/hsb_top/outline.tcl flow/hsb_top/scan.tcl flow/hsb_top/macros.tcl \
  flow/hsb_top/pins.tcl flow/hsb_top/rows.tcl flow/hsb_top/pdn.tcl flow/hsb_top/supply_pins.tcl
TOP_PLACE := flow/common/scan_stitch.tcl flow/common/checks.tcl flow/common/ties.tcl flow/hsb_top/global_place.tcl \
  flow/hsb_top/fences.tcl flow/hsb_top/detail_place.tcl flow/hsb_top/report_timing.tcl \
  flow/sdc/hsb_top_func.sdc

# A constraint that names nothing only warns in OpenSTA, so the log decides.
TOP_UNMATCHED := test -f $(TOP_LOGS)/1_synth.log && ! grep -H 'STA-[0-9]*\].* not found' $(TOP_LOGS)/1_synth.log

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_HEAD_VIEWS)
	$(STAGE) $(TOP_STAMPS)/synth \
	  "$(TOP_ORFS) clean_synth && $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && $(TOP_UNMATCHED)" \
	  flow/hsb_top/config.mk $(TOP_RTL) $(TOP_SDC) $(HEAD_VIEW_DIR)/hsb_head_slow.lib

top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/floorplan "$(TOP_ORFS) clean_floorplan && $(TOP_ORFS) do-floorplan" \
	  $(TOP_STAMPS)/synth $(TOP_FLOORPLAN) $(HEAD_VIEW_FILES)

top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place \
	  "$(TOP_ORFS) clean_place && $(TOP_ORFS) do-place && $(MAKE) --no-print-directory timing-place-top" \
	  $(TOP_STAMPS)/floorplan $(TOP_PLACE)

# CLOCK TREE AND ROUTING
.PHONY: top-cts top-grt top-route top-final
top-cts: top-place
	$(STAGE) $(TOP_STAMPS)/cts "$(TOP_ORFS) clean_cts && $(TOP_ORFS) do-cts" \
	  $(TOP_STAMPS)/place flow/hsb_top/htree.tcl flow/hsb_top/htree_plan.tcl flow/hsb_top/cts.tcl \
	  flow/hsb_top/ring_tree.tcl flow/hsb_top/far_leaves.tcl flow/common/clock_sizes.tcl $(HEAD_INSERTION)

top-grt: top-cts
	$(STAGE) $(TOP_STAMPS)/grt "$(TOP_ORFS) clean_route && $(TOP_ORFS) do-grt" \
	  $(TOP_STAMPS)/cts flow/hsb_top/global_route.tcl flow/hsb_top/partition_diodes.tcl flow/hsb_top/diodes.tcl \
	  flow/hsb_top/htree_guides.tcl

top-route: top-grt
	$(STAGE) $(TOP_STAMPS)/route "$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(TOP_STAMPS)/grt

# The final report's hook is given here, so that it leaves the earlier stages as they are.
TOP_FINAL_HOOK := PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/hsb_top/final_report.tcl

top-final: top-route
	$(STAGE) $(TOP_STAMPS)/final "$(TOP_ORFS) clean_finish && $(TOP_ORFS) $(TOP_FINAL_HOOK) do-finish do-gds" \
	  $(TOP_STAMPS)/route flow/hsb_top/final_report.tcl

# ROUTED ECO
# As for the partition: repair on sign-off's extraction of the routed top, then report and
# stream the result. This round routes the whole top again, globally and in detail, and is
# the last full route. New buffers over a partition are made sg13g2_buf_8
# (ECO_OVER_MASTERS), since legalization moves them off it: one sg13g2_buf_1 drove the ring
# reset of heads 2 and 3 over 2.4 mm, with 6.1 ns of slew at sign-off (top-full-1).
TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/hsb_top/eco
TOP_FIX_PORTS := hd*_ready rast_valid rast_data* rast_sof
TOP_FIX := $(TOP_WORK)/results/ihp-sg13g2/hsb_top/fix
TOP_LIBS_SLOW = $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(abspath $(HEAD_VIEW_DIR))/hsb_head_slow.lib
TOP_LIBS_FAST = $(KIT_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(abspath $(HEAD_VIEW_DIR))/hsb_head_fast.lib
TOP_PARASITICS = signoff run signoff/hsb_top.toml -j $(THREADS) -D variant=$(1) --only parasitics \
    --out $(TOP_WORK)/$(1)_parasitics > $(TOP_WORK)/$(1)_parasitics.log

TOP_ECO_ROUND = $(call TOP_PARASITICS,base) && \
  mkdir -p $(TOP_ECO) $(TOP_WORK)/logs/ihp-sg13g2/hsb_top/eco && \
  ECO_DESIGN=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/flow/sdc/hsb_top_flow.sdc \
  ECO_PARASITICS=$(TOP_WORK)/base_parasitics/parasitics ECO_RESULTS=$(TOP_ECO) \
  ECO_SCAN_OUTPUTS='scan_out*' ECO_OVER_MASTERS=hsb_head ECO_REROUTE=pins ECO_ROUND=1 \
  ECO_DESIGN_MARGIN=50 ECO_NEW_BUFFER_SPAN='200 400' \
  ECO_CLOCK_TCL=$(CURDIR)/flow/hsb_top/eco_edits.tcl ECO_PORT_NETS='$(TOP_FIX_PORTS)' \
  ECO_HEAD_INSERTION=$(abspath $(HEAD_INSERTION)) \
  ECO_GLOBAL_ROUTE=full ECO_DETAIL_ROUTE=all MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 \
  ECO_LAYER_ADJUSTMENT=0.2 ECO_GUIDES_TCL=$(CURDIR)/flow/hsb_top/eco_guides.tcl \
  ECO_LIBS_SLOW='$(TOP_LIBS_SLOW)' ECO_LIBS_FAST='$(TOP_LIBS_FAST)' \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' HSB_SDC_DIR=$(CURDIR)/flow/sdc \
  openroad -threads $(THREADS) -no_init -exit flow/common/eco.tcl > $(TOP_WORK)/logs/ihp-sg13g2/hsb_top/eco/eco.log 2>&1 && \
  $(TOP_ORFS) $(TOP_FINAL_HOOK) FLOW_VARIANT=eco do-6_report do-gds

TOP_ECO_INPUTS := flow/hsb_top/eco_edits.tcl flow/hsb_top/eco_guides.tcl flow/hsb_top/clock_eco.tcl flow/hsb_top/port_nets.tcl \
  flow/hsb_top/htree_plan.tcl flow/hsb_top/htree_guides.tcl $(HEAD_INSERTION)

.PHONY: top-eco top-fix
top-eco: top-final
	$(STAGE) $(TOP_STAMPS)/eco "$(TOP_ECO_ROUND)" $(TOP_STAMPS)/final \
	  flow/common/eco.tcl flow/common/eco_steps.tcl $(TOP_SDC) flow/hsb_top/final_report.tcl $(TOP_ECO_INPUTS)

# FINAL FIX
# One stage on the routed ECO result that never routes the whole top again: it times the
# repairs on sign-off's extraction of that database, routes only the nets that it changed,
# and then extracts and times its own result with sign-off's parasitics, slack and electrical
# checks (fix_check). Those checks report here, whatever their verdict; the whole sign-off
# run judges.
TOP_FIX_COMMAND = $(call TOP_PARASITICS,eco) && \
  mkdir -p $(TOP_FIX) $(TOP_WORK)/logs/ihp-sg13g2/hsb_top/fix && \
  FIX_DESIGN=$(TOP_ECO)/6_final.odb FIX_SDC=$(CURDIR)/flow/sdc/hsb_top_flow.sdc \
  FIX_PARASITICS=$(TOP_WORK)/eco_parasitics/parasitics FIX_RESULTS=$(TOP_FIX) \
  FIX_PORT_NETS='$(TOP_FIX_PORTS)' ECO_ROUND=fix ECO_HEAD_INSERTION=$(abspath $(HEAD_INSERTION)) \
  FIX_LIBS_SLOW='$(TOP_LIBS_SLOW)' FIX_LIBS_FAST='$(TOP_LIBS_FAST)' \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' HSB_SDC_DIR=$(CURDIR)/flow/sdc \
  openroad -threads $(THREADS) -no_init -exit flow/hsb_top/final_fix.tcl > $(TOP_WORK)/logs/ihp-sg13g2/hsb_top/fix/fix.log 2>&1 && \
  $(TOP_ORFS) $(TOP_FINAL_HOOK) FLOW_VARIANT=fix do-6_report do-gds && \
  { signoff run signoff/hsb_top.toml -j $(THREADS) -D variant=fix --only parasitics,slack,electrical \
    --out $(TOP_WORK)/fix_check > $(TOP_WORK)/fix_check.log 2>&1; \
    grep -E '^SIGNOFF ' $(TOP_WORK)/fix_check.log; }

top-fix: top-eco
	$(STAGE) $(TOP_STAMPS)/fix "$(TOP_FIX_COMMAND)" $(TOP_STAMPS)/eco \
	  flow/hsb_top/final_fix.tcl flow/hsb_top/late_diodes.tcl flow/hsb_top/diodes.tcl flow/common/eco_steps.tcl \
	  flow/hsb_top/clock_eco.tcl flow/hsb_top/port_nets.tcl \
	  flow/hsb_top/htree_plan.tcl flow/hsb_top/htree_guides.tcl $(TOP_SDC) flow/hsb_top/final_report.tcl $(HEAD_INSERTION)

# Placed timing with ideal clocks at the slow corner.
.PHONY: timing-place-top
timing-place-top:
	cd $(TOP_WORK) && HSB_SDC_DIR=$(CURDIR)/flow/sdc HEAD_SLOW_LIB=$(abspath $(HEAD_VIEW_DIR))/hsb_head_slow.lib \
	  openroad -threads $(THREADS) -no_init -exit $(CURDIR)/flow/hsb_top/report_timing.tcl \
	  > $(TOP_WORK)/place_timing.txt 2>&1
	grep -A4 '^WORST' $(TOP_WORK)/place_timing.txt

# Global route of the placed top, to judge congestion before the clock tree. It keeps
# its own database and leaves the placed one as it is.
.PHONY: route-probe-top
route-probe-top: top-place
	cd $(TOP_WORK) && HEAD_SLOW_LIB=$(abspath $(HEAD_VIEW_DIR))/hsb_head_slow.lib COMMON_FLOW=$(CURDIR)/flow/common \
	  openroad -threads $(THREADS) -no_init -exit $(CURDIR)/flow/hsb_top/route_probe.tcl \
	  > $(TOP_WORK)/route_probe.txt 2>&1
	grep -A12 'Final congestion report' $(TOP_WORK)/route_probe.txt

# PICTURE
TOP_PICTURE := $(TOP_WORK)/hsb_top_placed.png
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(abspath $(HEAD_VIEW_DIR))/hsb_head.lef

.PHONY: picture-top
picture-top: top-place
	cd $(TOP_WORK) && openroad -threads $(THREADS) -no_init -exit $(CURDIR)/flow/hsb_top/placed_def.tcl \
	  > $(TOP_WORK)/placed_def.log 2>&1
	klayout -b -r flow/hsb_top/picture.py -rd design=$(TOP_RESULTS)/3_place.def \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd picture=$(TOP_PICTURE)

# EARLY SIGN-OFF
.PHONY: early-top
early-top: top-place
	signoff run signoff/hsb_top.toml -j $(THREADS) --early $(TOP_RESULTS)/3_place.odb --out build/flow/so_early_top

# The routed top's wiring, from the final GDS, partitions included.
.PHONY: picture-top-routed
picture-top-routed: top-fix
	klayout -b -r flow/common/layout_picture.py -rd gds=$(TOP_FIX)/6_final.gds \
	  -rd picture=$(TOP_WORK)/hsb_top_routed.png -rd width=1000
