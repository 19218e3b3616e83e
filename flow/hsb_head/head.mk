# PARTITION FLOW
HEAD_WORK := $(CURDIR)/build/flow/hsb_head
HEAD_RESULTS := $(HEAD_WORK)/results/ihp-sg13g2/hsb_head/base
HEAD_LOGS := $(HEAD_WORK)/logs/ihp-sg13g2/hsb_head/base
HEAD_STAMPS := $(HEAD_WORK)/stamps
HEAD_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hsb_head/config.mk \
  WORK_HOME=$(HEAD_WORK) NUM_CORES=$(THREADS)

HEAD_RTL := $(sort $(wildcard rtl/common/*.sv rtl/head/*.sv))
HEAD_SDC := flow/sdc/hsb_head_base.sdc flow/sdc/hsb_head_flow.sdc
HEAD_FLOORPLAN := flow/hsb_head/config.mk flow/common/tracks.tcl flow/common/fastroute.tcl \
  flow/common/checks.tcl flow/hsb_head/scan.tcl flow/hsb_head/macros.tcl flow/hsb_head/rows.tcl \
  flow/hsb_head/pdn.tcl flow/hsb_head/pins.tcl flow/hsb_head/power.tcl
HEAD_PLACE := flow/common/scan_stitch.tcl flow/common/ties.tcl flow/hsb_head/global_place.tcl flow/hsb_head/pin_buffers.tcl \
  flow/hsb_head/detail_place.tcl \
  flow/hsb_head/report_timing.tcl flow/sdc/hsb_head_func.sdc

# A constraint that names nothing only warns in OpenSTA, so the log decides.
UNMATCHED := test -f $(HEAD_LOGS)/1_synth.log && ! grep -H 'STA-[0-9]*\].* not found' $(HEAD_LOGS)/1_synth.log

.PHONY: synth floorplan place cts views
synth:
	$(STAGE) $(HEAD_STAMPS)/synth \
	  "$(HEAD_ORFS) clean_synth && $(HEAD_ORFS) do-yosys-canonicalize do-yosys do-1_synth && $(UNMATCHED)" \
	  flow/hsb_head/config.mk $(HEAD_RTL) $(HEAD_SDC)

floorplan: synth
	$(STAGE) $(HEAD_STAMPS)/floorplan "$(HEAD_ORFS) clean_floorplan && $(HEAD_ORFS) do-floorplan" \
	  $(HEAD_STAMPS)/synth $(HEAD_FLOORPLAN)

place: floorplan
	$(STAGE) $(HEAD_STAMPS)/place "$(HEAD_ORFS) clean_place && $(HEAD_ORFS) do-place && $(HEAD_TIMING)" \
	  $(HEAD_STAMPS)/floorplan $(HEAD_PLACE)

# CLOCK TREE AND ROUTING
# None of these is part of CI, which stops at placement.
.PHONY: grt route final
cts: place
	$(STAGE) $(HEAD_STAMPS)/cts "$(HEAD_ORFS) clean_cts && $(HEAD_ORFS) do-cts" \
	  $(HEAD_STAMPS)/place flow/hsb_head/cts_pre.tcl flow/hsb_head/cts.tcl flow/common/clock_sizes.tcl

# Global routing stops on overflow, so its congestion report is read before detailed routing.
grt: cts
	$(STAGE) $(HEAD_STAMPS)/grt "$(HEAD_ORFS) clean_route && $(HEAD_ORFS) do-grt" \
	  $(HEAD_STAMPS)/cts flow/hsb_head/global_route.tcl

route: grt
	$(STAGE) $(HEAD_STAMPS)/route "$(HEAD_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(HEAD_STAMPS)/grt

final: route
	$(STAGE) $(HEAD_STAMPS)/final "$(HEAD_ORFS) clean_finish && $(HEAD_ORFS) do-finish do-gds" \
	  $(HEAD_STAMPS)/route

# ROUTED ECO
# The last setup, hold and port-buffer misses are repaired on the routed database, timed with
# sign-off's own extraction of it. The result is reported and streamed as the eco variant,
# which sign-off and the views take.
HEAD_ECO := $(HEAD_WORK)/results/ihp-sg13g2/hsb_head/eco
KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HEAD_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HEAD_ECO_RUN := signoff run signoff/hsb_head.toml -j $(THREADS) -D variant=base --only parasitics \
    --out $(HEAD_WORK)/eco_parasitics > $(HEAD_WORK)/eco_parasitics.log && \
  mkdir -p $(HEAD_ECO) $(HEAD_WORK)/logs/ihp-sg13g2/hsb_head/eco && \
  ECO_DESIGN=$(HEAD_RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/flow/sdc/hsb_head_flow.sdc \
  ECO_PARASITICS=$(HEAD_WORK)/eco_parasitics/parasitics ECO_RESULTS=$(HEAD_ECO) ECO_SCAN_OUTPUTS='scan_out*' \
  ECO_LIBS_SLOW='$(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(HEAD_SRAMS),$(SRAM_LIBS)/$(m)_slow_1p08V_125C.lib)' \
  ECO_LIBS_FAST='$(KIT_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(HEAD_SRAMS),$(SRAM_LIBS)/$(m)_fast_1p32V_m55C.lib)' \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' HSB_SDC_DIR=$(CURDIR)/flow/sdc \
  openroad -threads $(THREADS) -no_init -exit flow/common/eco.tcl > $(HEAD_WORK)/logs/ihp-sg13g2/hsb_head/eco/eco.log 2>&1 && \
  $(HEAD_ORFS) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: eco
eco: final
	$(STAGE) $(HEAD_STAMPS)/eco "$(HEAD_ECO_RUN)" $(HEAD_STAMPS)/final flow/common/eco.tcl flow/common/eco_steps.tcl \
	  $(HEAD_SDC)

# Timing of a stage at each corner in a session of its own, as sign-off times it.
# Arguments: report name, database, parasitics (placement, global_route or extracted).
head_report = for corner in slow fast; do \
  REPORT_CORNER=$$corner REPORT_DESIGN=$(HEAD_RESULTS)/$(2) REPORT_PARASITICS=$(3) \
  REPORT_GUIDES=$(HEAD_RESULTS)/route.guide HSB_SDC_DIR=$(CURDIR)/flow/sdc \
  openroad -threads $(THREADS) -no_init -exit flow/hsb_head/report_stage.tcl \
  > $(HEAD_WORK)/$(1)_$$corner.txt 2>&1 || { tail -20 $(HEAD_WORK)/$(1)_$$corner.txt; exit 1; }; \
  grep -A4 '^WORST' $(HEAD_WORK)/$(1)_$$corner.txt; done

.PHONY: timing-cts timing-grt timing-final
timing-cts:
	$(call head_report,cts_timing,4_cts.odb,placement)

timing-grt:
	$(call head_report,grt_timing,5_1_grt.odb,global_route)

timing-final:
	$(call head_report,final_timing,6_final.odb,extracted)

# VIEWS FOR THE TOP
# From the placed database with ideal clocks until the partition is routed, one corner a
# session, at the paths that the top's configuration reads.
HEAD_VIEWS := for corner in slow fast typ; do \
  VIEW_CORNER=\$$corner VIEW_SOURCE=$(HEAD_RESULTS)/3_place.odb VIEW_DIR=$(HEAD_RESULTS) \
  HSB_SDC_DIR=$(CURDIR)/flow/sdc openroad -threads $(THREADS) -no_init -exit flow/hsb_head/views.tcl \
  > $(HEAD_LOGS)/views_\$$corner.log 2>&1 || { tail -20 $(HEAD_LOGS)/views_\$$corner.log; exit 1; }; done

# The routed views go to a folder of their own, which the top takes as HEAD_VIEW_DIR.
HEAD_ROUTED_VIEWS := $(HEAD_WORK)/views
# They are timed on sign-off's own extraction of the eco variant.
HEAD_VIEWS_ROUTED := mkdir -p $(HEAD_ROUTED_VIEWS) && \
  signoff run signoff/hsb_head.toml -j $(THREADS) -D variant=eco --only parasitics \
    --out $(HEAD_WORK)/views_parasitics > $(HEAD_WORK)/views_parasitics.log && \
  for corner in slow fast typ; do \
  VIEW_CORNER=\$$corner VIEW_SOURCE=$(HEAD_ECO)/6_final.odb VIEW_DIR=$(HEAD_ROUTED_VIEWS) \
  VIEW_CLOCK_TREE=1 VIEW_SPEF_DIR=$(HEAD_WORK)/views_parasitics/parasitics HSB_SDC_DIR=$(CURDIR)/flow/sdc \
  openroad -threads $(THREADS) -no_init -exit flow/hsb_head/views.tcl \
  > $(HEAD_LOGS)/views_routed_\$$corner.log 2>&1 || { tail -20 $(HEAD_LOGS)/views_routed_\$$corner.log; exit 1; }; done

.PHONY: views-routed
views-routed: eco
	$(STAGE) $(HEAD_STAMPS)/views_routed "$(HEAD_VIEWS_ROUTED)" $(HEAD_STAMPS)/eco flow/hsb_head/views.tcl \
	  flow/common/abstract.tcl flow/sdc/hsb_head_views.sdc $(HEAD_SDC)

views: place
	$(STAGE) $(HEAD_STAMPS)/views "$(HEAD_VIEWS)" $(HEAD_STAMPS)/place flow/hsb_head/views.tcl \
	  flow/common/abstract.tcl flow/sdc/hsb_head_views.sdc $(HEAD_SDC)

HEAD_TIMING = cd $(HEAD_WORK) && HSB_SDC_DIR=$(CURDIR)/flow/sdc openroad -threads $(THREADS) -no_init -exit \
  $(CURDIR)/flow/hsb_head/report_timing.tcl > $(HEAD_WORK)/place_timing.txt 2>&1 && \
  grep -A4 '^WORST' $(HEAD_WORK)/place_timing.txt

.PHONY: timing-place
timing-place:
	$(HEAD_TIMING)

# PLAN CHECK
PLAN_CHECK := openroad -threads $(THREADS) -no_init -exit flow/check/plan_check.tcl

.PHONY: check-plan check-plan-fails
check-plan:
	PLAN_DESIGN=$(HEAD_RESULTS)/3_place.odb PLAN_CONFIG=flow/hsb_head/config.mk PLAN_STAGE=place \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PLAN_CHECK)

# The plan check must reject the placed partition with its north-east SRAM turned over.
check-plan-fails: place
	mkdir -p build/flow
	PLAN_SOURCE=$(HEAD_RESULTS)/3_place.odb PLAN_BAD=$(CURDIR)/build/flow/flipped_macro.odb \
	  openroad -threads $(THREADS) -no_init -exit tests/cases/flipped_macro.tcl > build/flow/flipped_macro.log 2>&1
	! PLAN_DESIGN=build/flow/flipped_macro.odb PLAN_CONFIG=flow/hsb_head/config.mk PLAN_STAGE=place \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PLAN_CHECK) > build/flow/plan_check_flipped.txt 2>&1
	grep 'FAIL macros/orientation' build/flow/plan_check_flipped.txt

# EARLY SIGN-OFF
.PHONY: early-head
early-head: place
	signoff run signoff/hsb_head.toml -j $(THREADS) --early $(HEAD_RESULTS)/3_place.odb --out build/flow/so_early_head


# PICTURE
# The routed partition's wiring, from the ECO's GDS.
.PHONY: picture-head
picture-head: eco
	klayout -b -r flow/common/layout_picture.py -rd gds=$(HEAD_ECO)/6_final.gds \
	  -rd picture=$(HEAD_WORK)/hsb_head_routed.png -rd width=600
