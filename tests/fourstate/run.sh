#!/bin/bash
# Usage: run.sh FOLDER RTL_FILE...
set -euo pipefail

folder=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$folder"
rm -f "$folder/sim.vvp" "$folder/sim.log"

# The clock gate wrapper needs the kit's cell model, so the standard cells are read too.
if ! iverilog -g2012 -DFUNCTIONAL -s hsb_fourstate_tb -o "$folder/sim.vvp" \
    tests/fourstate/hsb_fourstate_tb.sv "$@" \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    > "$folder/compile.log" 2>&1; then
  grep -v 'sorry:' "$folder/compile.log" | tail -n 20
  echo "FOURSTATE FAIL: the testbench did not compile"
  exit 1
fi

timeout 300 vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1 || true
tail -n 14 "$folder/sim.log"
if ! grep -q '^FOURSTATE PASS' "$folder/sim.log"; then
  grep -q '^FOURSTATE FAIL' "$folder/sim.log" || echo "FOURSTATE FAIL: the simulation did not finish"
  exit 1
fi
