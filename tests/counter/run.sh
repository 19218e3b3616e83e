#!/bin/bash
# Usage: run.sh FOLDER GATED_COUNTER_RTL
set -euo pipefail

folder=$1
counter=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$folder"
rm -f "$folder/sim.vvp" "$folder/sim.log"

if ! iverilog -g2012 -DFUNCTIONAL -s hsb_counter_tb -o "$folder/sim.vvp" tests/counter/hsb_counter_tb.sv \
    tests/counter/hsb_dose_counter_ungated.sv "$counter" rtl/common/hsb_clock_gate.sv \
    $kit/sg13g2_stdcell.v $kit/sg13g2_udp.v > "$folder/compile.log" 2>&1; then
  grep -v 'sorry:' "$folder/compile.log" | tail -n 20
  echo "COUNTER COMPARE FAIL: the testbench did not compile"
  exit 1
fi

timeout 300 vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1 || true
tail -n 5 "$folder/sim.log"
if ! grep -q '^COUNTER COMPARE PASS' "$folder/sim.log"; then
  grep -q '^COUNTER COMPARE FAIL' "$folder/sim.log" || echo "COUNTER COMPARE FAIL: the simulation did not finish"
  exit 1
fi
