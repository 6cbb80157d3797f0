#!/bin/sh
# builds the top testbench with the latency monitor and runs the bench's runs (default: every run in designs/bbr_top.json)
cd "$(dirname "$0")/../.." || exit 1
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${LATENCY_OUT:-build/top_rtl/latency}
monitor=${LATENCY_MONITOR:-tb/unit/bbr_top_latency_tb.sv}
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bbr_top.json"))["files"]))')
mkdir -p $out
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module bbr_top_latency_tb -Mdir $out/obj +define+FUNCTIONAL \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $rtl tb/bbr_tb_pkg.sv tb/bbr_top_tb.sv $monitor > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

# the bench's runs, with the seed that sign-off gives them
if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/bbr_top.json"))["bench"]["plusargs"]))')
fi
status=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/,+/,/g')
  $out/obj/Vbbr_top_latency_tb +verilator+seed+1 $(echo "$run" | tr ',' ' ') +period_ns=8.474 > "$out/$name.log" 2>&1
  grep -q "^BENCH PASS" "$out/$name.log" || status=1
  echo "$name: $(grep -E '^BENCH' "$out/$name.log" | tail -1)"
  grep "^latency band" "$out/$name.log" | sed 's/^/  /'
  # the workload runs with the compressor always ready, so every band must have been measured
  if [ "$name" = "test=workload" ] && grep -q "^latency band .: not measured" "$out/$name.log"; then
    echo "  a band was not measured in the workload"
    status=1
  fi
done
exit $status
