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
HEAD_PLACE := flow/common/scan_stitch.tcl flow/hsb_head/global_place.tcl flow/hsb_head/detail_place.tcl \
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

# The clock tree is not part of CI, which stops at placement.
cts: place
	$(STAGE) $(HEAD_STAMPS)/cts "$(HEAD_ORFS) clean_cts && $(HEAD_ORFS) do-cts" \
	  $(HEAD_STAMPS)/place flow/hsb_head/cts.tcl

# VIEWS FOR THE TOP
# From the placed database with ideal clocks until the partition is routed, one corner a
# session, at the paths that the top's configuration reads.
HEAD_VIEWS := for corner in slow fast typ; do \
  VIEW_CORNER=\$$corner VIEW_SOURCE=$(HEAD_RESULTS)/3_place.odb VIEW_DIR=$(HEAD_RESULTS) \
  HSB_SDC_DIR=$(CURDIR)/flow/sdc openroad -threads $(THREADS) -no_init -exit flow/hsb_head/views.tcl \
  > $(HEAD_LOGS)/views_\$$corner.log 2>&1 || { tail -20 $(HEAD_LOGS)/views_\$$corner.log; exit 1; }; done

views: place
	$(STAGE) $(HEAD_STAMPS)/views "$(HEAD_VIEWS)" $(HEAD_STAMPS)/place flow/hsb_head/views.tcl \
	  flow/sdc/hsb_head_views.sdc $(HEAD_SDC)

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

