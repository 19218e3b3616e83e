# FLAT TIMING AND CLOCK TARGETS
# Both levels are read from their sign-off runs. FLAT_LEVEL=head times the partition alone,
# with its own constraints, while the top has no routed run.
FLAT_LEVEL ?= top
SIGNOFF_HEAD_OUT ?= build/signoff/head_full
SIGNOFF_TOP_OUT ?= build/signoff/top_full
FLAT_SDC ?= flow/sdc/hsb_$(FLAT_LEVEL)_func.sdc
FLAT_PLACED ?= build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base/3_place.odb
FLAT_WORK := build/flatcheck
FLAT_RESULTS := $(FLAT_WORK)/$(FLAT_LEVEL)
FLAT_CASES := $(FLAT_WORK)/cases/$(FLAT_LEVEL)

FLAT_ENV := FLAT_LEVEL=$(FLAT_LEVEL) FLAT_HEAD_OUT=$(SIGNOFF_HEAD_OUT) FLAT_TOP_OUT=$(SIGNOFF_TOP_OUT) FLAT_SDC=$(FLAT_SDC)
FLAT_STA := sta -no_splash -no_init -threads 4 -exit
FLAT_RUN := bash flow/check/run.sh

.PHONY: check-flat check-flat-fails check-clock-targets check-clock-targets-fails
check-flat:
	status=0; \
	for corner in slow fast; do \
	  $(FLAT_ENV) FLAT_CORNER=$$corner $(FLAT_RUN) "FLAT TIMING" $(FLAT_RESULTS)/$$corner/flat_timing.log \
	    $(FLAT_STA) flow/check/flat_timing.tcl || status=1; \
	done; \
	exit $$status

check-clock-targets:
	status=0; \
	for corner in slow fast; do \
	  $(FLAT_ENV) FLAT_CORNER=$$corner $(FLAT_RUN) "CLOCK TARGETS" $(FLAT_RESULTS)/$$corner/clock_targets.log \
	    $(FLAT_STA) flow/check/clock_targets.tcl || status=1; \
	done; \
	FLAT_PLACED=$(FLAT_PLACED) $(FLAT_RUN) "PARTITION UTILIZATION" $(FLAT_WORK)/utilization.log \
	  openroad -no_splash -no_init -threads 1 -exit flow/check/utilization.tcl || status=1; \
	exit $$status

# BAD INPUTS
# Flat timing must fail with the core clock at 6 ns, on setup at both corners.
check-flat-fails:
	python3 tests/cases/flat_cases.py period flow/sdc $(FLAT_CASES)/short_period 6.0
	for corner in slow fast; do \
	  ! $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_CASES)/short_period/hsb_$(FLAT_LEVEL)_func.sdc \
	    $(FLAT_RUN) "FLAT TIMING" $(FLAT_CASES)/short_period/$$corner.log $(FLAT_STA) flow/check/flat_timing.tcl || exit 1; \
	  grep -q '^FLAT TIMING FAIL: .* setup -' $(FLAT_CASES)/short_period/$$corner.log || exit 1; \
	done

# The clock targets must fail, at the slow corner, on a partition leaf net of clk and a
# ring_clk subtree whose resistance is scaled 4000 times, on 4000 extra hold buffers in the
# partition, on the placed partition with a core cut by a third, and at the top on the
# tap net to u_head0 scaled alike. Net names follow the clock tree builder's.
FLAT_BAD_CLOCK_NET ?= clknet_leaf_*
FLAT_BAD_RING_NET ?= clknet_3_*_ring_clk_regs
FLAT_BAD_TARGETS = ! $(FLAT_ENV) FLAT_CORNER=slow $(1) $(FLAT_RUN) "CLOCK TARGETS" $(FLAT_CASES)/$(2)/slow.log \
  $(FLAT_STA) flow/check/clock_targets.tcl && grep '^FAIL $(3)' $(FLAT_CASES)/$(2)/slow.log

check-clock-targets-fails:
	python3 tests/cases/flat_cases.py clock-net $(SIGNOFF_HEAD_OUT) $(FLAT_CASES)/clock 4000 --net '$(FLAT_BAD_CLOCK_NET)'
	$(call FLAT_BAD_TARGETS,FLAT_HEAD_OUT=$(FLAT_CASES)/clock,clock,skew/clk)
	grep '^FAIL insertion' $(FLAT_CASES)/clock/slow.log
	python3 tests/cases/flat_cases.py clock-net $(SIGNOFF_HEAD_OUT) $(FLAT_CASES)/ring 4000 --net '$(FLAT_BAD_RING_NET)'
	$(call FLAT_BAD_TARGETS,FLAT_HEAD_OUT=$(FLAT_CASES)/ring,ring,skew/ring_clk)
	python3 tests/cases/flat_cases.py holds $(SIGNOFF_HEAD_OUT) $(FLAT_CASES)/holds 4000
	$(call FLAT_BAD_TARGETS,FLAT_HEAD_OUT=$(FLAT_CASES)/holds,holds,hold_buffers/head)
ifeq ($(FLAT_LEVEL),top)
	python3 tests/cases/flat_cases.py clock-net $(SIGNOFF_TOP_OUT) $(FLAT_CASES)/tap 4000 --pin u_head0:clk
	$(call FLAT_BAD_TARGETS,FLAT_TOP_OUT=$(FLAT_CASES)/tap,tap,tap_spread)
endif
	mkdir -p $(FLAT_WORK)/cases/core
	FLAT_SOURCE=$(FLAT_PLACED) FLAT_BAD=$(FLAT_WORK)/cases/core/3_place.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/small_core.tcl > $(FLAT_WORK)/cases/core/write.log 2>&1
	! FLAT_PLACED=$(FLAT_WORK)/cases/core/3_place.odb $(FLAT_RUN) "PARTITION UTILIZATION" $(FLAT_WORK)/cases/core/check.log \
	  openroad -no_splash -no_init -threads 1 -exit flow/check/utilization.tcl
	grep '^PARTITION UTILIZATION FAIL' $(FLAT_WORK)/cases/core/check.log

# LINK BUDGETS
# Each corner's minimum delay on the neighbor-link and chain inputs must cover the clock
# skew that flat timing measures across the links. The partition's run gives the capture
# flops and reference registers, the top's run the flat paths.
LINK_WORK := $(FLAT_WORK)/links
LINK_ENV := BUDGET_HEAD_OUT=$(SIGNOFF_HEAD_OUT) BUDGET_TOP_OUT=$(SIGNOFF_TOP_OUT)
link_budget = $(LINK_ENV) BUDGET_LEVEL=$(1) BUDGET_CORNER=$(2) BUDGET_TABLE=$(3)/$(2).tsv $(4) \
  $(FLAT_RUN) "LINK BUDGET" $(3)/$(1)_$(2).log $(FLAT_STA) flow/check/link_budget.tcl

.PHONY: check-link-budget check-link-budget-fails
check-link-budget:
	status=0; \
	for corner in slow typ fast; do \
	  { $(call link_budget,head,$$corner,$(LINK_WORK)) && $(call link_budget,top,$$corner,$(LINK_WORK)); } || status=1; \
	done; \
	exit $$status

# With no hold budget at all on the links at the fast corner, the check must fail there.
check-link-budget-fails:
	mkdir -p $(LINK_WORK)/no_budget/sdc
	cp flow/sdc/*.sdc $(LINK_WORK)/no_budget/sdc/
	sed -i 's/fast -0\.[0-9]*}/fast 0.0}/' $(LINK_WORK)/no_budget/sdc/hsb_head_base.sdc
	grep -q 'fast 0.0}' $(LINK_WORK)/no_budget/sdc/hsb_head_base.sdc
	$(call link_budget,head,fast,$(LINK_WORK)/no_budget,BUDGET_SDC_DIR=$(LINK_WORK)/no_budget/sdc)
	! $(call link_budget,top,fast,$(LINK_WORK)/no_budget,BUDGET_SDC_DIR=$(LINK_WORK)/no_budget/sdc)
	grep '^LINK BUDGET FAIL: top fast, west_in takes' $(LINK_WORK)/no_budget/top_fast.log

# CLOCK POWER
# Sign-off's power of each instance on the workload, grouped by clock, by the part of the
# clock network that a cell belongs to, and by cell.
POWER_WORK := $(FLAT_WORK)/power
# Release 1.2's targets (specification, section Clock power): the clock cells of the four
# partitions and the top at most 70% of release 1.1's 28.666 mW, and the top's power_mw at
# most 90% of release 1.1's 58.421 mW.
POWER_CLOCK_TARGET_MW ?= 20.066
POWER_TARGET_MW ?= 52.579
clock_power = POWER_LEVEL=$(1) POWER_OUT=$(2) POWER_HEAD_OUT=$(SIGNOFF_HEAD_OUT) POWER_TABLE=$(3).tsv \
  POWER_CLOCK_TARGET_MW=$(POWER_CLOCK_TARGET_MW) POWER_TARGET_MW=$(POWER_TARGET_MW) \
  $(FLAT_RUN) "CLOCK POWER" $(3).log $(FLAT_STA) flow/check/clock_power.tcl

.PHONY: check-clock-power check-clock-power-fails
check-clock-power:
	status=0; \
	$(call clock_power,head,$(SIGNOFF_HEAD_OUT),$(POWER_WORK)/head) || status=1; \
	$(call clock_power,top,$(SIGNOFF_TOP_OUT),$(POWER_WORK)/top) || status=1; \
	exit $$status

# Without the row of one clock buffer, the breakdown must fail.
check-clock-power-fails:
	python3 tests/cases/flat_cases.py power-row $(SIGNOFF_HEAD_OUT) $(POWER_WORK)/cases/row
	! $(call clock_power,head,$(POWER_WORK)/cases/row,$(POWER_WORK)/cases/row/head)
	grep '^CLOCK POWER FAIL: head, 1 clock cells have no row' $(POWER_WORK)/cases/row/head.log

# CLOCK WIRE
# Routed clock wire by layer at each level, and the delay cells on the partition's
# neighbor-link inputs, for the release's before-and-after table.
WIRE_WORK := $(FLAT_WORK)/wire
WIRE_HEAD_DB ?= $(HEAD_ECO)/6_final.odb
WIRE_TOP_DB ?= $(TOP_FIX)/6_final.odb
clock_wire = WIRE_DB=$(2) WIRE_LEVEL=$(1) WIRE_TABLE=$(3).tsv \
  $(FLAT_RUN) "CLOCK WIRE" $(3).log openroad -no_splash -no_init -threads 1 -exit flow/check/clock_wire.tcl

.PHONY: report-clock-wire report-clock-wire-fails
report-clock-wire:
	status=0; \
	$(call clock_wire,head,$(WIRE_HEAD_DB),$(WIRE_WORK)/head) || status=1; \
	$(call clock_wire,top,$(WIRE_TOP_DB),$(WIRE_WORK)/top) || status=1; \
	exit $$status

# On the placed partition, before any clock wire is routed, the report must fail.
report-clock-wire-fails:
	! $(call clock_wire,head,$(FLAT_PLACED),$(WIRE_WORK)/cases/placed)
	grep '^CLOCK WIRE FAIL: head, no routed clock wire' $(WIRE_WORK)/cases/placed.log

# RELEASE TABLE
# The before-and-after table of two releases from their build folders, as `make signoff`
# leaves them (see release_table.py). The after build is this one.
RELEASE_BEFORE_NAME ?= release-1.1r
RELEASE_BEFORE_BUILD ?=
RELEASE_AFTER_NAME ?= this build
RELEASE_TABLE := $(FLAT_WORK)/release_table.rst

.PHONY: report-release-table report-release-table-fails
report-release-table:
	test -n "$(RELEASE_BEFORE_BUILD)" || { echo "RELEASE TABLE FAIL: RELEASE_BEFORE_BUILD is not set"; exit 1; }
	python3 flow/check/release_table.py "$(RELEASE_BEFORE_NAME)" $(RELEASE_BEFORE_BUILD) "$(RELEASE_AFTER_NAME)" build > $(RELEASE_TABLE); \
	  status=$$?; tail -1 $(RELEASE_TABLE); exit $$status

# With the tap spread line taken out of the after build's slow clock targets, the table must fail.
report-release-table-fails:
	python3 tests/cases/flat_cases.py drop-line build $(FLAT_WORK)/cases/release \
	  flatcheck/top/slow/clock_targets.log '^PASS tap_spread'
	! python3 flow/check/release_table.py before build after $(FLAT_WORK)/cases/release > $(FLAT_WORK)/cases/release.log
	grep '^RELEASE TABLE FAIL: no tap_spread line in' $(FLAT_WORK)/cases/release.log

# GDS ANTENNAS
# The kit's antenna deck takes a gate as protected once a diode joins its net on any layer.
# Our copy counts a layer's metal only while no diode joins the net at or below that
# layer, and takes every gate as unprotected otherwise. The copy is made from the kit on
# every run. The greps stop the check when a kit update leaves an edit unmatched, because
# the copy would then quietly equal the stock deck.
ANTENNA_WORK := build/antenna
ANTENNA_DECK := $(ANTENNA_WORK)/strict.drc
ANTENNA_STOCK_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CASES := $(ANTENNA_WORK)/cases
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
# A ratio of Ant.b from the kit's 200 up to 220 is accepted in this stricter count, and
# listed.
ANTENNA_ACCEPTED ?= 220
ANTENNA_HEAD_GDS ?= $(HEAD_ECO)/6_final.gds
ANTENNA_TOP_GDS ?= $(TOP_FIX)/6_final.gds

# The report is given as a full path. The deck takes a relative one from the folder of
# the GDS.
antenna_gds = RUN_TIMEOUT=$(ANTENNA_TIMEOUT) $(FLAT_RUN) "GDS ANTENNAS" $(4).log sh -c ' \
  rm -f $(abspath $(4)).lyrdb && \
  klayout -b -r $(or $(5),$(ANTENNA_DECK)) -rd input=$(2) -rd topcell=$(3) \
    -rd report=$(abspath $(4)).lyrdb -rd threads=$(ANTENNA_THREADS) && \
  python3 flow/check/antenna_gds.py $(1) $(3) $(4).lyrdb $(ANTENNA_ACCEPTED)'

.PHONY: antenna-deck check-antenna-gds check-antenna-gds-head check-antenna-gds-top check-antenna-gds-fails
antenna-deck:
	mkdir -p $(ANTENNA_WORK)
	D=$$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$$D'|" $$D/antenna.drc > $(ANTENNA_DECK)
	grep -q '"d" => diode' $(ANTENNA_DECK) && grep -q 'area(d) > 0.16 ? 0 :' $(ANTENNA_DECK) && \
	  grep -q "put('has_diode', 0)" $(ANTENNA_DECK) && grep -q "^script_dir = '" $(ANTENNA_DECK) || \
	  { echo "GDS ANTENNAS FAIL: the kit's antenna.drc no longer takes the edits, see $(ANTENNA_DECK)"; exit 1; }

# The two levels run one after the other to hold the thread count. The top takes over
# half an hour.
check-antenna-gds: antenna-deck
	status=0; \
	$(call antenna_gds,head,$(ANTENNA_HEAD_GDS),hsb_head,$(ANTENNA_WORK)/head) || status=1; \
	$(call antenna_gds,top,$(ANTENNA_TOP_GDS),hsb_top,$(ANTENNA_WORK)/top) || status=1; \
	exit $$status

check-antenna-gds-head: antenna-deck
	$(call antenna_gds,head,$(ANTENNA_HEAD_GDS),hsb_head,$(ANTENNA_WORK)/head)

check-antenna-gds-top: antenna-deck
	$(call antenna_gds,top,$(ANTENNA_TOP_GDS),hsb_top,$(ANTENNA_WORK)/top)

# A gate under a 900 um2 Metal3 plate whose diode joins the net only on Metal4 must fail
# on Metal3, while the kit's own deck passes it. With the diode joined on Metal1 the
# check must pass.
check-antenna-gds-fails: antenna-deck
	klayout -b -r tests/cases/antenna_case.py -rd out=$(ANTENNA_CASES)
	! $(call antenna_gds,metal4,$(ANTENNA_CASES)/antenna_metal4.gds,antenna_metal4,$(ANTENNA_CASES)/metal4)
	grep '^FAIL Ant.b_Metal3: ' $(ANTENNA_CASES)/metal4.log
	grep '^GDS ANTENNAS FAIL: metal4 .* worst Ant.b_Metal3 ' $(ANTENNA_CASES)/metal4.log
	$(call antenna_gds,stock,$(ANTENNA_CASES)/antenna_metal4.gds,antenna_metal4,$(ANTENNA_CASES)/stock,$(ANTENNA_STOCK_DECK))
	$(call antenna_gds,metal1,$(ANTENNA_CASES)/antenna_metal1.gds,antenna_metal1,$(ANTENNA_CASES)/metal1)
