#!/bin/bash
# Usage: run.sh head FOLDER CELL_MODELS HEAD_NETLIST
#        run.sh top FOLDER CELL_MODELS TOP_NETLIST HEAD_NETLIST
set -euo pipefail

level=$1
folder=$2
cells=$3
label="SCAN ${level^^}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
srams="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
mkdir -p "$folder"
rm -rf "$folder"/*.args "$folder/verilator.log" "$folder/icarus.log" "$folder/icarus.vvp" "$folder/obj"

# CHAIN LENGTHS
# A top chain passes chain k of every head, so the head netlist is traced first.
if [ "$level" = top ]; then
  netlists="$4 $5"
  defines=-DSCAN_TOP
  python3 tests/scan/chains.py "$5" "$folder/head_chains.args" | tee "$folder/head_chains.log"
  head_lengths=$(sed -n 's/^+chain[0-9]*=\([0-9]*\) .*/\1/p' "$folder/head_chains.args" | paste -sd,)
  python3 tests/scan/chains.py "$4" "$folder/chains.args" "hsb_head=$head_lengths" | tee "$folder/chains.log"
else
  netlists=$4
  defines=
  python3 tests/scan/chains.py "$4" "$folder/chains.args" | tee "$folder/chains.log"
fi
lengths=$(cat "$folder/chains.args")

# VERILATOR
# Cells from Liberty and the own clock gate model.
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL $defines --top-module hsb_scan_tb -Mdir "$folder/obj" -CFLAGS -O1 -o scan_tb \
    tests/scan/hsb_scan_tb.sv tests/scan/sg13g2_slgcp_1.v "$cells" $netlists $srams \
    > "$folder/verilator_build.log" 2>&1; then
  tail -n 20 "$folder/verilator_build.log"
  echo "$label FAIL: Verilator did not build the testbench"
  exit 1
fi
timeout 3600 "$folder/obj/scan_tb" $lengths > "$folder/verilator.log" 2>&1 || true
echo "Verilator, Liberty cells:"
grep -v '^- ' "$folder/verilator.log"

# ICARUS
# The kit's own cell models, its clock gate included. They give every cell zero delay, so
# where the clock reaches a flop through more buffers than its neighbour on the chain, the
# flop takes the neighbour's new Q in the same time step: a race that the cells' clock-to-
# output delay rules out. The routed top, with clock paths of very different depth, lost
# bits on chains 0 and 3 that way. The run therefore reads a copy of the kit's model file,
# written here at run time, in which the Q output of each of its 14 flop and latch models
# has 0.1 ns of delay; nothing else in it changes.
models=$folder/sg13g2_stdcell_q_delay.v
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$models"
if [ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$models")" != 14 ]; then
  echo "$label FAIL: the Q delay did not go into the 14 sequential models of the kit's file"
  exit 1
fi
if ! iverilog -g2012 -DFUNCTIONAL $defines -s hsb_scan_tb -o "$folder/icarus.vvp" tests/scan/hsb_scan_tb.sv \
    $netlists "$models" $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $srams \
    > "$folder/icarus_build.log" 2>&1; then
  grep -v 'sorry:' "$folder/icarus_build.log" | tail -n 20
  echo "$label FAIL: Icarus did not compile the testbench"
  exit 1
fi
timeout 3600 vvp -n "$folder/icarus.vvp" $lengths > "$folder/icarus.log" 2>&1 || true
echo "Icarus, kit cells:"
grep -v '\$finish called' "$folder/icarus.log"

if grep -q "^$label PASS" "$folder/verilator.log" && grep -q "^$label PASS" "$folder/icarus.log"; then
  echo "$label PASS in both simulators"
else
  echo "$label FAIL"
  exit 1
fi
