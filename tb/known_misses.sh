#!/bin/sh
# builds the top testbench and runs the runs that the RTL is known to fail; exits non-zero while any of them fails
cd "$(dirname "$0")/.." || exit 1
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${MISSES_OUT:-build/known_misses}
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bbr_top.json"))["files"]))')
mkdir -p $out
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module bbr_top_tb -Mdir $out/obj +define+FUNCTIONAL \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $rtl tb/bbr_tb_pkg.sv tb/bbr_top_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# skew_borders: band 2 changes source line on pixel 2 just after a column word step on pixel 1 and spends a
# prefetch-only cycle there, so its lines take 1,026 cycles and it falls one cycle further behind the other bands on
# every line
status=0
for run in +test=skew_borders; do
  name=$(echo "$run" | sed 's/^+//; s/,+/,/g')
  $out/obj/Vbbr_top_tb +verilator+seed+1 $(echo "$run" | tr ',' ' ') +period_ns=8.474 > "$out/$name.log" 2>&1
  grep -q "^BENCH PASS" "$out/$name.log" || status=1
  echo "$name: $(grep -E '^BENCH' "$out/$name.log" | tail -1)"
  grep -E "^ERROR" "$out/$name.log" | head -3 | sed 's/^/  /'
  grep -E "^(case|band [0-3](:| line periods))" "$out/$name.log" | sed 's/^/  /'
done
exit $status
