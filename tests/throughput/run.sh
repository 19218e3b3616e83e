#!/bin/bash
# Usage: run.sh FOLDER RTL_FOLDER [PLUSARG...]
set -euo pipefail

folder=$1
rtl=$2
shift 2
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
depths="8 12 16 24"
links="ideal top"
phases="0 15 29 44 58 73 87 102"
mkdir -p "$folder"
rm -f "$folder"/*.vvp "$folder"/*.log

# BUILDS
# Every depth and link FIFO is a compile of its own.
for depth in $depths; do
  for link in $links; do
    build=depth${depth}_$link
    if ! iverilog -g2012 -DFUNCTIONAL -s hsb_throughput_tb -o "$folder/$build.vvp" \
        -P hsb_throughput_tb.OUTBUF_DEPTH=$depth -P hsb_throughput_tb.TOP_FIFO=$([ $link = top ] && echo 1 || echo 0) \
        tests/throughput/hsb_throughput_tb.sv "$rtl"/common/*.sv "$rtl"/head/*.sv "$rtl"/top/hsb_link_fifo.sv \
        $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
        > "$folder/$build.compile.log" 2>&1; then
      grep -v 'sorry:' "$folder/$build.compile.log" | tail -n 20
      echo "THROUGHPUT FAIL: the testbench did not compile at depth $depth with the $link FIFO"
      exit 1
    fi
  done
done

# RUNS
# At most four simulations run at a time.
simulate() {
  timeout 300 vvp -n "$folder/$1.vvp" +phase=$2 "${@:3}" > "$folder/$1_phase$2.log" 2>&1 || true
}

for depth in $depths; do
  for link in $links; do
    for phase in $phases; do
      while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n || true
      done
      simulate depth${depth}_$link $phase "$@" &
    done
  done
done
wait

# RESULTS
expected=0
for depth in $depths; do
  for link in $links; do
    for phase in $phases; do
      expected=$((expected + 1))
      log=$folder/depth${depth}_${link}_phase$phase.log
      grep '^THROUGHPUT RUN' "$log" ||
        echo "THROUGHPUT RUN FAIL: depth $depth, $link FIFO, phase $phase, the simulation did not finish"
    done
  done
done > "$folder/sim.log"

cat "$folder/sim.log"
passed=$(grep -c '^THROUGHPUT RUN PASS' "$folder/sim.log" || true)
if [ "$passed" -eq "$expected" ] && ! grep -q '^THROUGHPUT RUN FAIL' "$folder/sim.log"; then
  echo "THROUGHPUT PASS: $passed runs" | tee -a "$folder/sim.log"
else
  echo "THROUGHPUT FAIL: $((expected - passed)) of $expected runs failed" | tee -a "$folder/sim.log"
  exit 1
fi
