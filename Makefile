THREADS := 4
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# A stage runs again when the content of its inputs changes, never on file dates.
STAGE := bash flow/common/stage.sh

.PHONY: all
all: place check-plan

# SIMULATION AND BENCH
# Each signoff run empties its own folder, so every run gets one of its own.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)
FUNCTION := lock,design,bench,coverage,mutants

.PHONY: bench bench-head bench-top function function-top function-head
bench: bench-top bench-head

bench-top:
	$(SIGNOFF) signoff/hsb_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-head:
	$(SIGNOFF) signoff/hsb_head.toml --only lock,design,bench --out build/signoff/bench_head

function: function-top function-head

function-top:
	$(SIGNOFF) signoff/hsb_top.toml --only $(FUNCTION) --out build/signoff/function_top

function-head:
	$(SIGNOFF) signoff/hsb_head.toml --only $(FUNCTION) --out build/signoff/function_head

include flow/hsb_head/head.mk
include flow/hsb_top/top.mk
include tests/checks.mk
include flow/check/checks.mk
include flow/handoff/handoff.mk

# CONTINUOUS INTEGRATION
# The partition is placed and held to its plan; the top is judged on its synthesized
# netlist against the partition's views.
.PHONY: ci ci-flow early-top-synth
early-top-synth: top-synth
	$(SIGNOFF) signoff/hsb_top.toml -D head_views=$(HEAD_VIEW_DIR) --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff/early_top_synth

ci-flow:
	$(MAKE) place
	$(MAKE) check-plan
	$(MAKE) check-plan-fails
	$(MAKE) early-head
	$(MAKE) early-top-synth HEAD_VIEW_DIR=$(HEAD_RESULTS)
	$(MAKE) check-fourstate
	$(MAKE) check-fourstate-fails
	$(MAKE) check-counter
	$(MAKE) check-counter-fails
	$(MAKE) check-throughput
	$(MAKE) check-scan-head
	$(MAKE) check-scan-head-fails
	$(MAKE) check-antenna-gds-fails

ci:
	$(MAKE) -j 3 function-top function-head ci-flow

# SIGN-OFF
# Every level from a clean checkout to GDS, ECO included, then the command on each level and
# the project's own checks, with the scan shift on the routed netlists. Each part runs even
# when an earlier one fails, and the target fails if any did. The partition's sign-off and
# GDS antenna check run beside the top's flow, and the top's GDS antenna check and the scan
# shift beside the top's sign-off.
.PHONY: signoff signoff-head signoff-top
signoff-head: views-routed
	$(SIGNOFF) signoff/hsb_head.toml --out build/signoff/head_full

signoff-top: top-fix
	$(SIGNOFF) signoff/hsb_top.toml --out build/signoff/top_full

SIGNOFF_SCAN_DBS := SCAN_HEAD_DB=$(HEAD_ECO)/6_final.odb SCAN_TOP_DB=$(TOP_FIX)/6_final.odb
SIGNOFF_FAILED := build/signoff/failed

# Sub-makes run side by side as shell jobs, never under make -j, whose job slots would
# reach the flow's own make and run its steps out of order. The top's check of levels
# reads the partition's run, so the top's sign-off starts after it. Without the partition's
# views or the top's fix stage nothing further can run.
signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) views-routed
	{ $(MAKE) signoff-head SIGNOFF_JOBS=4 || echo signoff-head >> $(SIGNOFF_FAILED); \
	  $(MAKE) check-fourstate || echo check-fourstate >> $(SIGNOFF_FAILED); \
	  $(MAKE) check-antenna-gds-head || echo check-antenna-gds-head >> $(SIGNOFF_FAILED); } & \
	status=0; \
	$(MAKE) top-fix || status=1; \
	wait; \
	exit $$status
	{ for target in check-antenna-gds-top check-scan-head check-scan-top; do \
	    $(MAKE) $$target $(SIGNOFF_SCAN_DBS) || echo $$target >> $(SIGNOFF_FAILED); \
	  done; } & \
	for target in signoff-top check-flat check-clock-targets check-link-budget check-clock-power report-clock-wire; do \
	  $(MAKE) $$target || echo $$target >> $(SIGNOFF_FAILED); \
	done; \
	wait
	if [ -f $(SIGNOFF_FAILED) ]; then sed 's/$$/ FAILED/' $(SIGNOFF_FAILED); exit 1; fi
