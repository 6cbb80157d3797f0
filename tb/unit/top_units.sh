#!/bin/bash
# builds and runs the unit testbenches of the top's own units
# usage: tb/unit/top_units.sh [apb|tap|mbist|model|slice ...] [-- plusargs]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
out=${UNIT_OUT:-$root/build/top_rtl/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

benches=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  benches+=("$1")
  shift
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=(apb tap mbist model slice)
fi

for bench in "${benches[@]}"; do
  case $bench in
    apb)
      sources="$rtl/bbr_apb_regs.sv $rtl/bbr_cdc_handshake.sv $rtl/bbr_core_regs.sv $rtl/bbr_sync2.sv $rtl/bbr_reset_sync.sv"
      ;;
    tap)
      sources="$rtl/bbr_tap.sv $rtl/bbr_bist_sched.sv $rtl/bbr_sync2.sv $rtl/bbr_reset_sync.sv"
      ;;
    mbist)
      sources="$rtl/bbr_mbist.sv $rtl/bbr_sram_1p.sv $rtl/bbr_sram_2p.sv
        $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      ;;
    model)
      sources="$rtl/bbr_model.sv $rtl/bbr_divider.sv $rtl/bbr_clock_gate.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
      ;;
    slice)
      sources="$rtl/bbr_slice.sv"
      ;;
    *)
      echo "unknown bench $bench"
      exit 1
      ;;
  esac
  top=bbr_${bench}_unit_tb
  mkdir -p "$out/$bench"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    +define+FUNCTIONAL --top-module "$top" --Mdir "$out/$bench/obj" \
    "$root/tb/unit/$top.sv" $sources > "$out/$bench/build.log" 2>&1 || { tail -30 "$out/$bench/build.log"; exit 1; }
  "$out/$bench/obj/V$top" "${plusargs[@]}" | tee "$out/$bench/run.log"
done
