#!/bin/bash
# memory BIST of bbr_top started and read through the TAP
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "BIST CHECK FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--rtl] [--out DIR] [PARTITION_NETLIST [TOP_NETLIST]]"
  echo "  netlists are Verilog, or an OpenROAD database (.odb) that is written out first"
  exit 1
}

# final netlist when the flow has written it, else the synthesized one
default_netlist() {
  local dir=build/flow/$1/results/ihp-sg13g2/$1
  for name in eco/6_final.v base/1_synth.v base/1_2_yosys.v; do
    if [ -f "$dir/$name" ]; then
      echo "$dir/$name"
      return
    fi
  done
  echo "$dir/eco/6_final.v"
}

mode=netlist
out=""
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) mode=rtl ;;
    --out)
      [ $# -ge 2 ] || usage
      out=$2
      shift
      ;;
    -*) usage ;;
    *) arguments+=("$1") ;;
  esac
  shift
done
[ ${#arguments[@]} -le 2 ] || usage
[ $mode = netlist ] || [ ${#arguments[@]} -eq 0 ] || usage
band_netlist=${arguments[0]:-$(default_netlist bbr_band)}
top_netlist=${arguments[1]:-$(default_netlist bbr_top)}

for tool in verilator yosys awk timeout jq; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_ports="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
macro_cores="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $cell_lib $macro_ports $macro_cores tests/bist/bist_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

out=${out:-build/bist/$mode}
rm -rf "$out"
mkdir -p "$out"
echo "output in $out"

# Verilator ignores specify blocks, and the kit's cell models reach their UDPs only through the
# delayed nets that $setuphold drives, so those models never switch. Cells are built from the
# Liberty instead, with no delay.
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

# design sources and the macro instance paths under bbr_top
if [ $mode = rtl ]; then
  if [ -f designs/bbr_top.json ]; then
    sources=$(jq -r '.files[]' designs/bbr_top.json)
  else
    sources=$(ls rtl/*.sv)
  fi
  for file in $sources; do
    [ -f "$file" ] || fail "missing source $file"
  done
  for kind in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    yosys -q -l "$out/macros_$kind.log" -p "read_liberty -lib $cell_lib; read_verilog -lib -DFUNCTIONAL $macro_ports;
        read_slang --threads 1 --ignore-assertions --top bbr_top $(echo $sources);
        hierarchy -top bbr_top; flatten; tee -q -o $out/macros_$kind.txt select -list t:$kind" \
      > /dev/null 2>&1 || fail "RTL not read, see $out/macros_$kind.log"
    sed "s|^bbr_top/|$kind\t|" "$out/macros_$kind.txt" >> "$out/macros.txt"
  done
else
  netlists=()
  for level in band top; do
    if [ $level = band ]; then
      netlist=$band_netlist
      design=bbr_band
    else
      netlist=$top_netlist
      design=bbr_top
    fi
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    if [[ $netlist == *.odb ]]; then
      command -v openroad > /dev/null || fail "openroad not found"
      # fill and decap left out, as in the flow's final netlist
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
  sources="${netlists[*]}"

  # macro paths from bbr_top down, with a space closing each escaped name
  awk '
    function walk(parent, path,    i, type, name) {
      for (i = 1; i <= count[parent]; i++) {
        type = child_type[parent, i]
        name = child_name[parent, i]
        if (name ~ /^\\/) {
          name = name " "
        }
        if (type ~ /^RM_IHPSG13_/) {
          print type "\t" path name
        } else if (type in count) {
          walk(type, path name ".")
        }
      }
    }
    /^module / {
      current = $2
      sub(/\(.*/, "", current)
      count[current] = 0
      next
    }
    /^endmodule/ {
      current = ""
      next
    }
    current != "" && NF >= 3 && $3 ~ /^\(/ && $1 !~ /^(input|output|inout|wire|reg|assign)$/ {
      count[current]++
      child_type[current, count[current]] = $1
      child_name[current, count[current]] = $2
    }
    END {
      walk("bbr_top", "")
    }
  ' $sources > "$out/macros.txt"
fi

# every macro is reached, and the faulted ones are found by name
single_count=$(grep -c "^RM_IHPSG13_1P_512x64_c2_bm_bist" "$out/macros.txt" || true)
dual_count=$(grep -c "^RM_IHPSG13_2P_512x32_c2_bm_bist" "$out/macros.txt" || true)
echo "macros under bbr_top: $single_count single-port, $dual_count two-port"
[ "$single_count" -eq 16 ] && [ "$dual_count" -eq 4 ] || fail "expected 16 single-port and 4 two-port macros, see $out/macros.txt"

cell_macro=$(awk -F'\t' '$1 ~ /_1P_/ && $2 ~ /^u_band2\./ && index($2, "g_bank[1]") { print $2 }' "$out/macros.txt")
port_macro=$(awk -F'\t' '$1 ~ /_2P_/ && index($2, "g_macro[2]") { print $2 }' "$out/macros.txt")
[ -n "$cell_macro" ] && [ "$(echo "$cell_macro" | wc -l)" -eq 1 ] || fail "no single macro for band 2 bank 1 in $out/macros.txt"
[ -n "$port_macro" ] && [ "$(echo "$port_macro" | wc -l)" -eq 1 ] || fail "no single macro for correlator macro 2 in $out/macros.txt"
echo "cell fault in bist_tb.dut.$cell_macro"
echo "port B fault in bist_tb.dut.$port_macro"

# Band 2 bank 1 is status port 9 and correlator macro 2 port B is port 21. The cell is set again at
# every falling edge, so a written 0 never reaches a read. The port B bit is forced only after the
# macro has sampled the read of its address, so the capture register takes it with that read's data
# and not with the one before.
cell_address=301
cell_bit=41
port_address=158
port_bit=7
cell_label=${cell_macro//\\/}
port_label=${port_macro//\\/}
cat > "$out/bist_fault.sv" << END
module bist_fault;

  initial begin
    if (\$test\$plusargs("fault_cell")) begin
      \$display("fault: bit $cell_bit of address $cell_address stuck at 1 in $cell_label");
      forever begin
        @(negedge bist_tb.dut.$cell_macro.A_CLK);
        bist_tb.dut.$cell_macro.i_SRAM_1P_behavioral_bm_bist.memory[$cell_address][$cell_bit] = 1'b1;
      end
    end
  end

  initial begin
    if (\$test\$plusargs("fault_port_b")) begin
      wait (bist_tb.dut.$port_macro.B_BIST_EN === 1'b1 && bist_tb.dut.$port_macro.B_BIST_MEN === 1'b1
            && bist_tb.dut.$port_macro.B_BIST_REN === 1'b1 && bist_tb.dut.$port_macro.B_BIST_ADDR === 9'd$port_address);
      @(posedge bist_tb.dut.$port_macro.B_CLK);
      @(negedge bist_tb.dut.$port_macro.B_CLK);
      force bist_tb.dut.$port_macro.B_DOUT[$port_bit] = 1'b1;
      \$display("fault: B_DOUT[$port_bit] of $port_label stuck at 1 from %0.1f ns", \$realtime);
    end
  end

endmodule

module bist_enable_window;

  int cycle = 0;
  int single_first = -1;
  int single_last = -1;
  int dual_first = -1;
  int dual_last = -1;

  always @(posedge bist_tb.clk) begin
    cycle++;
    if (!bist_tb.armed) begin
    end else if (bist_tb.dut.$cell_macro.A_BIST_EN === 1'b1) begin
      single_first = single_first < 0 ? cycle : single_first;
      single_last = cycle;
    end
    if (bist_tb.armed && (bist_tb.dut.$port_macro.A_BIST_EN === 1'b1 || bist_tb.dut.$port_macro.B_BIST_EN === 1'b1)) begin
      dual_first = dual_first < 0 ? cycle : dual_first;
      dual_last = cycle;
    end
  end

  final begin
    \$display("cycles: BIST enable 1 at %0d clk edges of a single-port macro and %0d of a two-port macro",
             single_last - single_first + 1, dual_last - dual_first + 1);
    \$display("cycles: %0d from bist_start at the partition pins to the last edge with a BIST enable, %0.1f us at %0.3f ns",
             dual_last - bist_tb.start_cycle + 1, (dual_last - bist_tb.start_cycle + 1) * bist_tb.CLK_PERIOD / 1000.0,
             bist_tb.CLK_PERIOD);
  end

endmodule
END

# one build serves every run
build_start=$SECONDS
status=0
timeout 3600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --timescale 1ns/1ps +define+FUNCTIONAL --Mdir "$out/obj" -o bist_sim \
  tests/bist/bist_tb.sv "$out/bist_fault.sv" $sources \
  -v "$out/cells.v" $(for file in $macro_ports $macro_cores; do echo "-v $file"; done) \
  > "$out/build.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/bist_sim" ]; then
  grep "%Error" "$out/build.log" | head -20 || true
  [ $status -eq 124 ] && fail "build timed out, see $out/build.log"
  fail "build failed with status $status, see $out/build.log"
fi
echo "build: $((SECONDS - build_start)) s"

runs=(
  "clean||"
  "band2_bank1_cell|+fault_cell|+expect_fail=9:$cell_address"
  "corr2_port_b|+fault_port_b|+expect_fail=21:$port_address"
  "two_faults|+fault_cell +fault_port_b|+expect_fail=9:$cell_address,21:$port_address"
)
seed=1
for run in "${runs[@]}"; do
  IFS='|' read -r name fault expect <<< "$run"
  log=$out/$name.log
  run_start=$SECONDS
  status=0
  timeout 1200 "$out/obj/bist_sim" +verilator+rand+reset+2 +verilator+seed+$seed $fault $expect \
    > "$log" 2>&1 || status=$?
  seed=$((seed + 1))
  grep "^fault:\|^port \|^mismatch:\|^BIST \|^done seen\|^band 0\|^streams\|^cycles\|%Error" "$log" \
    | sed "s/^/$name: /" || true
  [ $status -ne 124 ] || fail "$name timed out, see $log"
  [ $status -eq 0 ] || fail "$name ended with status $status, see $log"
  if grep -q "^BIST FAIL\|%Error" "$log" || ! grep -q "^BIST PASS" "$log"; then
    fail "$name, see $log"
  fi
  echo "$name: passed in $((SECONDS - run_start)) s"
done

echo "BIST CHECK PASS ($mode)"
