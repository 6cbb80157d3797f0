#!/bin/bash
# four-state reset check of bbr_top in Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=rtl
out=build/fourstate
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-dir)
      [ $# -ge 2 ] || { echo "FOURSTATE FAIL: --rtl-dir needs a directory"; exit 1; }
      rtl_dir=${2%/}
      out=build/fourstate/$(basename "$rtl_dir")
      shift 2
      ;;
    *)
      echo "usage: $0 [--rtl-dir DIR]"
      exit 1
      ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl_dir" ] || fail "no directory $rtl_dir"

# sources in the order of the design description, taken from the chosen directory
if [ -f designs/bbr_top.json ]; then
  listed=$(jq -r '.files[]' designs/bbr_top.json)
else
  listed=$(ls rtl/*.sv)
fi
sources=()
for file in $listed; do
  case $file in
    rtl/*) file=$rtl_dir/${file#rtl/} ;;
  esac
  [ -f "$file" ] || fail "missing source $file"
  sources+=("$file")
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
macro_ports="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
macro_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $cell_lib $cell_models $macro_models tests/fourstate/fourstate_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out/sim"
mkdir -p "$out/sim"

# Icarus 13 rejects the named struct assignment patterns and unpacked array parameters of the RTL,
# so yosys flattens it to plain Verilog first. Kit cells and macros stay black boxes, and no pass
# that could resolve an X is run.
cat > "$out/sim/flatten.ys" << END
read_liberty -lib $cell_lib
read_verilog -lib -DFUNCTIONAL $macro_ports
read_slang --threads 1 --ignore-assertions --top bbr_top ${sources[*]}
hierarchy -top bbr_top
proc
flatten
opt_clean
bwmuxmap
write_verilog -noattr $out/sim/bbr_top_flat.v
END
yosys -q -l "$out/sim/yosys.log" -s "$out/sim/flatten.ys" > /dev/null 2>&1 || {
  grep -i "error" "$out/sim/yosys.log" | head -20
  fail "netlist build failed, see $out/sim/yosys.log"
}

iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/sim/fourstate.vvp" \
  tests/fourstate/fourstate_tb.sv "$out/sim/bbr_top_flat.v" $cell_models $macro_models \
  > "$out/sim/iverilog.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/sim/iverilog.log" | head -20
  fail "Icarus build failed, see $out/sim/iverilog.log"
}

status=0
timeout 60 vvp -n "$out/sim/fourstate.vvp" > "$out/sim/vvp.log" 2>&1 || status=$?
grep "^FOURSTATE\|^unknown:\|^before reset" "$out/sim/vvp.log" || true
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim/vvp.log"
grep -q "^FOURSTATE PASS" "$out/sim/vvp.log" && exit 0
grep -q "^FOURSTATE FAIL" "$out/sim/vvp.log" && exit 1
fail "no result line in $out/sim/vvp.log"
