#!/bin/bash
# scan shift and capture through the 20 chains of the final netlists, driven from the scan ports
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN FLUSH CHECK FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--partition] [--out DIR] [--description CSV] [PARTITION_NETLIST [TOP_NETLIST]]"
  echo "  netlists are Verilog, or an OpenROAD database (.odb) that is written out first"
  echo "  --partition shifts the partition's 20 segments alone"
  echo "  --description compares the traced chains with a chain description, cell for cell"
  exit 1
}

# the flow's final netlist, or its final database
default_netlist() {
  local dir=build/flow/$1/results/ihp-sg13g2/$1/eco
  for name in 6_final.v 6_final.odb; do
    if [ -f "$dir/$name" ]; then
      echo "$dir/$name"
      return
    fi
  done
  echo "$dir/6_final.v"
}

mode=top
out=""
description=""
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --partition) mode=partition ;;
    --out)
      [ $# -ge 2 ] || usage
      out=$2
      shift
      ;;
    --description)
      [ $# -ge 2 ] || usage
      description=$2
      shift
      ;;
    -*) usage ;;
    *) arguments+=("$1") ;;
  esac
  shift
done
[ ${#arguments[@]} -le 2 ] || usage
[ $mode = top ] || [ ${#arguments[@]} -le 1 ] || usage
band_netlist=${arguments[0]:-$(default_netlist bbr_band)}
top_netlist=${arguments[1]:-$(default_netlist bbr_top)}
out=${out:-build/scan/$mode}

for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_ports="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
for file in $cell_lib $macro_ports tests/scan/scan_flush_tb.sv tests/scan/scan_band.sv tests/scan/scan_top.sv \
    scripts/scan_chains.py scripts/protocol_times.py $description; do
  [ -f "$file" ] || fail "missing $file"
done

# scan_en around the capture pulse as the test protocol gives it to the tester
times=$(python3 scripts/protocol_times.py doc/test.rst) || fail "no scan_en times read from doc/test.rst"
read -r scan_en_lead scan_en_hold <<< "$times"

rm -rf "$out"
mkdir -p "$out"
echo "output in $out"
echo "scan_en at 0 from $scan_en_lead ns before the capture edge to $scan_en_hold ns after it"

# netlists, with fill and decap left out of a database
designs=(bbr_band)
[ $mode = partition ] || designs+=(bbr_top)
netlists=()
for design in "${designs[@]}"; do
  if [ $design = bbr_band ]; then
    netlist=$band_netlist
  else
    netlist=$top_netlist
  fi
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  if [[ $netlist == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    cat > "$out/write_$design.tcl" << END
read_db $netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [\$master getType]] || [regexp {_(fill|decap)_} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/$design.v
END
    timeout 600 openroad -no_init -no_splash -threads 1 -exit "$out/write_$design.tcl" \
      > "$out/write_$design.log" 2>&1 || fail "$netlist not written out, see $out/write_$design.log"
    netlist=$out/$design.v
  fi
  grep -q "^module $design *(" "$netlist" || fail "$netlist holds no module $design"
  netlists+=("$netlist")
  echo "$design netlist: $netlist"
done

# Verilator ignores specify blocks, and the kit's cell models switch only through the delayed nets that
# $setuphold drives, so cells are built from the Liberty instead, with no delay.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "cell models not built, see $out/cells.log"

# read_liberty leaves out the clock gates, whose state is a statetable
cat >> "$out/cells.v" << 'END'
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
END
for cell in sg13g2_sdfrbpq_1 sg13g2_dllrq_1 sg13g2_slgcp_1; do
  grep -q "^module $cell *(" "$out/cells.v" || fail "no model of $cell in $out/cells.v"
done

# macros as their ports with outputs low; no predicted capture reads one
for file in $macro_ports; do
  awk '
    /^`/ {
      if (started) {
        exit
      }
      next
    }
    /^module / {
      started = 1
    }
    started {
      print
    }
    started && $1 == "output" {
      name = $NF
      sub(/;.*/, "", name)
      ties = ties "  assign " name " = '"'"'0;\n"
    }
    END {
      printf "%sendmodule\n\n", ties
    }
  ' "$file" >> "$out/macros.v"
done

# chains traced from scan_in through SCD pins, lockup latches and buffers to scan_out
top=bbr_top
dut=tests/scan/scan_top.sv
if [ $mode = partition ]; then
  top=bbr_band
  dut=tests/scan/scan_band.sv
fi
expect=()
[ -z "$description" ] || expect=(--expect "$description")
trace_status=0
python3 scripts/scan_chains.py --cells "$out/cells.v" --top $top --lengths "$out/traced.hex" \
  --capture "$out/capture.txt" "${expect[@]}" "${netlists[@]}" > "$out/trace.log" 2>&1 || trace_status=$?
cat "$out/trace.log"
[ -s "$out/traced.hex" ] || fail "no chain traced, see $out/trace.log"
[ -s "$out/capture.txt" ] || fail "no register with a known capture, see $out/trace.log"

build_start=$SECONDS
status=0
timeout 3600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module scan_flush_tb \
  --Mdir "$out/obj" -o scan_sim tests/scan/scan_flush_tb.sv $dut "${netlists[@]}" \
  -v "$out/cells.v" -v "$out/macros.v" > "$out/build.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/scan_sim" ]; then
  grep "%Error" "$out/build.log" | head -20 || true
  [ $status -eq 124 ] && fail "build timed out, see $out/build.log"
  fail "build failed with status $status, see $out/build.log"
fi
echo "build: $((SECONDS - build_start)) s"

# Registers start at 0, at 1 and at random. Any bit that depended on that start state would be X in
# a four-state simulator, and then differs between the runs.
result=0
for start in 0 1 2; do
  log=$out/shift_start$start.log
  run_start=$SECONDS
  status=0
  timeout 1200 "$out/obj/scan_sim" +verilator+rand+reset+$start +verilator+seed+7 +lengths="$out/traced.hex" \
    +capture="$out/capture.txt" +scan_en_lead=$scan_en_lead +scan_en_hold=$scan_en_hold > "$log" 2>&1 || status=$?
  [ $status -ne 124 ] || fail "shift from start state $start timed out, see $log"
  [ $status -eq 0 ] || fail "shift from start state $start ended with status $status, see $log"
  grep "^chain\|^flush\|^unload\|^capture\|^captured\|^mismatch\|^SCAN FLUSH\|%Error" "$log" \
    > "$out/result_start$start.txt" || true
  if [ $start -eq 0 ]; then
    grep -v "^- \|^\s*$" "$log" || true
  elif ! cmp -s "$out/result_start0.txt" "$out/result_start$start.txt"; then
    echo "start state $start changes the result:"
    diff "$out/result_start0.txt" "$out/result_start$start.txt" | grep "^[<>]" | head -20 || true
    result=1
  fi
  grep -q "^SCAN FLUSH PASS" "$log" || result=1
  echo "start state $start: $(grep "^SCAN FLUSH" "$log" || echo "no result line"), $((SECONDS - run_start)) s"
done

[ $trace_status -eq 0 ] || fail "chain structure, see $out/trace.log"
[ $result -eq 0 ] || fail "flush, see $out/shift_start*.log"
echo "SCAN FLUSH CHECK PASS ($mode)"
