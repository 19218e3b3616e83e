# FOUR-STATE RESET
CHECKS := build/checks
FOURSTATE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/head/*.sv rtl/top/*.sv))

.PHONY: check-fourstate check-fourstate-fails
check-fourstate:
	bash tests/fourstate/run.sh $(CHECKS)/fourstate $(FOURSTATE_RTL)

# The check must fail on the link FIFO with the reset of its valid flag taken out.
FOURSTATE_BAD := $(CHECKS)/fourstate_bad/hsb_link_fifo.sv

check-fourstate-fails:
	mkdir -p $(CHECKS)/fourstate_bad
	sed "/^ *valid_q <= 1'b0;/d" rtl/top/hsb_link_fifo.sv > $(FOURSTATE_BAD)
	! cmp -s rtl/top/hsb_link_fifo.sv $(FOURSTATE_BAD)
	! bash tests/fourstate/run.sh $(CHECKS)/fourstate_bad \
	  $(filter-out rtl/top/hsb_link_fifo.sv,$(FOURSTATE_RTL)) $(FOURSTATE_BAD)
	grep '^FOURSTATE FAIL' $(CHECKS)/fourstate_bad/sim.log

# SCAN SHIFT OF THE PARTITION
# The netlist is written from the placed database, in which the chains are stitched.
# Verilator reads cell models that Yosys writes from Liberty.
SCAN_HEAD_DB ?= build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base/3_place.odb
SCAN_CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_CELLS := $(CHECKS)/scan/cells.v
SCAN_NETLIST := $(CHECKS)/scan/hsb_head.v

# Both are written again on every run, since they take a second.
.PHONY: scan-head-netlist
scan-head-netlist:
	mkdir -p $(CHECKS)/scan
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIB); write_verilog -noattr $(SCAN_CELLS)"
	SCAN_DESIGN=$(SCAN_HEAD_DB) SCAN_NETLIST=$(SCAN_NETLIST) openroad -threads 2 -no_init -exit \
	  tests/scan/write_netlist.tcl > $(CHECKS)/scan/write_netlist.log 2>&1 || \
	  { tail $(CHECKS)/scan/write_netlist.log; rm -f $(SCAN_NETLIST); exit 1; }

.PHONY: check-scan-head check-scan-head-fails
check-scan-head: scan-head-netlist
	bash tests/scan/run.sh head $(CHECKS)/scan $(SCAN_CELLS) $(SCAN_NETLIST)

# The check must fail on a netlist with one chain connection cut, which the chain trace
# finds, and on one with a ring-clock gate's test enable tied low, which only the
# simulation finds.
check-scan-head-fails: scan-head-netlist
	python3 tests/cases/break_netlist.py cut $(SCAN_NETLIST) $(CHECKS)/scan_cut/hsb_head.v
	! bash tests/scan/run.sh head $(CHECKS)/scan_cut $(SCAN_CELLS) $(CHECKS)/scan_cut/hsb_head.v
	grep '^SCAN CHAINS FAIL' $(CHECKS)/scan_cut/chains.log
	python3 tests/cases/break_netlist.py gate $(SCAN_NETLIST) $(CHECKS)/scan_gate/hsb_head.v
	! bash tests/scan/run.sh head $(CHECKS)/scan_gate $(SCAN_CELLS) $(CHECKS)/scan_gate/hsb_head.v
	grep '^SCAN HEAD FAIL' $(CHECKS)/scan_gate/verilator.log
	grep '^SCAN HEAD FAIL' $(CHECKS)/scan_gate/icarus.log

# SCAN SHIFT OF THE TOP
# The top's chains pass chain k of each head, so the head netlist is simulated in all four
# places. The run takes 16 to 21 minutes, most of it in Icarus.
SCAN_TOP_DB ?= build/flow/hsb_top/results/ihp-sg13g2/hsb_top/base/3_place.odb
SCAN_TOP_NETLIST := $(CHECKS)/scan_top/hsb_top.v

.PHONY: scan-top-netlist check-scan-top check-scan-top-fails
scan-top-netlist: scan-head-netlist
	mkdir -p $(CHECKS)/scan_top
	SCAN_DESIGN=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_TOP_NETLIST) openroad -threads 2 -no_init -exit \
	  tests/scan/write_netlist.tcl > $(CHECKS)/scan_top/write_netlist.log 2>&1 || \
	  { tail $(CHECKS)/scan_top/write_netlist.log; rm -f $(SCAN_TOP_NETLIST); exit 1; }

check-scan-top: scan-top-netlist
	bash tests/scan/run.sh top $(CHECKS)/scan_top $(SCAN_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_NETLIST)

# The check must fail on the top netlist with one connection of its own segment cut.
check-scan-top-fails: scan-top-netlist
	python3 tests/cases/break_netlist.py cut $(SCAN_TOP_NETLIST) $(CHECKS)/scan_top_cut/hsb_top.v hsb_head
	! bash tests/scan/run.sh top $(CHECKS)/scan_top_cut $(SCAN_CELLS) $(CHECKS)/scan_top_cut/hsb_top.v $(SCAN_NETLIST)
	grep '^SCAN CHAINS FAIL' $(CHECKS)/scan_top_cut/chains.log

# REPEATED HANDOFF
# The comparison must pass on the first run of make handoff-repeat with only its manifest's
# time moved, and fail on it with one digit changed in the top's slow timing model.
HANDOFF_CASES := $(CHECKS)/handoff_repeat
HANDOFF_BAD_FILE ?= lib/hsb_top_slow.lib

.PHONY: handoff-repeat-fails
handoff-repeat-fails:
	rm -rf $(HANDOFF_CASES)
	python3 tests/cases/handoff_cases.py later $(HANDOFF_FIRST) $(HANDOFF_CASES)/later
	python3 flow/handoff/provenance.py compare --work $(HANDOFF_WORK) $(HANDOFF_FIRST) $(HANDOFF_CASES)/later
	python3 tests/cases/handoff_cases.py alter $(HANDOFF_FIRST) $(HANDOFF_CASES)/altered $(HANDOFF_BAD_FILE)
	! python3 flow/handoff/provenance.py compare --work $(HANDOFF_WORK) $(HANDOFF_FIRST) $(HANDOFF_CASES)/altered \
	  > $(HANDOFF_CASES)/altered.log || { cat $(HANDOFF_CASES)/altered.log; exit 1; }
	cat $(HANDOFF_CASES)/altered.log
	grep -q '^HANDOFF REPEAT FAIL: $(HANDOFF_BAD_FILE) differs:' $(HANDOFF_CASES)/altered.log
	grep -q '^HANDOFF REPEAT FAIL: 1 difference;' $(HANDOFF_CASES)/altered.log

# GATED SEAM COUNTER
# The gated counter must count as the ungated one did, cycle by cycle, and the comparison
# must fail when the successor's gate never opens, and when the count's gate stays shut in
# a reset that starts without an edge.
COUNTER_BAD := $(CHECKS)/counter_bad

.PHONY: check-counter check-counter-fails
check-counter:
	bash tests/counter/run.sh $(CHECKS)/counter rtl/head/hsb_dose_counter.sv

check-counter-fails:
	mkdir -p $(COUNTER_BAD)/next $(COUNTER_BAD)/reset
	sed "s/\.enable      (count_moved || count_reset),/.enable      (1'b0),/" rtl/head/hsb_dose_counter.sv \
	  > $(COUNTER_BAD)/next/hsb_dose_counter.sv
	sed "s/ || count_reset;$$/;/" rtl/head/hsb_dose_counter.sv > $(COUNTER_BAD)/reset/hsb_dose_counter.sv
	for case in next reset; do \
	  ! cmp -s rtl/head/hsb_dose_counter.sv $(COUNTER_BAD)/$$case/hsb_dose_counter.sv || exit 1; \
	  ! bash tests/counter/run.sh $(COUNTER_BAD)/$$case $(COUNTER_BAD)/$$case/hsb_dose_counter.sv || exit 1; \
	  grep '^COUNTER COMPARE FAIL' $(COUNTER_BAD)/$$case/sim.log || exit 1; \
	done

# HEAD THROUGHPUT
# Rows at full rate must pass through the partition 116 cycles apart at every accepted
# output buffer depth while the head driver takes 64 beats every 116 cycles, and the check
# must fail when the driver takes only 60.
THROUGHPUT_RTL ?= rtl

.PHONY: check-throughput check-throughput-fails
check-throughput:
	bash tests/throughput/run.sh $(CHECKS)/throughput $(THROUGHPUT_RTL)

check-throughput-fails:
	! bash tests/throughput/run.sh $(CHECKS)/throughput_slow $(THROUGHPUT_RTL) +ready_cycles=60
	grep '^THROUGHPUT FAIL: 64 of 64 runs failed' $(CHECKS)/throughput_slow/sim.log
