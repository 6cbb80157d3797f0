#!/bin/sh
# builds the partition's unit bench, writes its cases from model/band.py and runs them (default: all)
cd "$(dirname "$0")/../.." || exit 1
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/band_rtl
rtl="rtl/bbr_band.sv rtl/bbr_bank_port.sv rtl/bbr_in_pack.sv rtl/bbr_strip_ctrl.sv rtl/bbr_warp.sv rtl/bbr_window.sv rtl/bbr_vfilt.sv rtl/bbr_hfilt.sv rtl/bbr_out.sv rtl/bbr_coef_rom.sv rtl/bbr_mbist.sv rtl/bbr_reset_sync.sv rtl/bbr_clock_gate.sv rtl/bbr_sram_1p.sv"
mkdir -p $out
python3 tb/unit/bbr_band_unit_cases.py $out/cases > $out/cases.log 2>&1 || { cat $out/cases.log; exit 1; }
verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module bbr_band_unit_tb -Mdir $out/obj +define+FUNCTIONAL \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $rtl tb/unit/bbr_band_unit_tb.sv > $out/sim_build.log 2>&1 || { tail -30 $out/sim_build.log; exit 1; }
status=0
for c in ${*:-$(ls $out/cases)}; do
  case $c in
    identity|flat|plain|long|skew|skew_up|first_change|second_change|border_change|fast|slow|still|upstep) rate="+min_rate=996 +max_line=1025" ;;
    late_lead) rate="+max_prefetch=0" ;;
    *) rate= ;;
  esac
  $out/obj/Vbbr_band_unit_tb +case=$out/cases/$c $rate > $out/run_$c.log 2>&1
  grep -q "PASS" $out/run_$c.log || status=1
  grep -E "PASS|FAIL|rate|latency|timeout|Assert" $out/run_$c.log | sed "s/^/$c: /"
done
exit $status
