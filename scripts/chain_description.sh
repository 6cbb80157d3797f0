#!/bin/bash
# chain description of the assembled design from the final databases of both levels
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CHAIN DESCRIPTION FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--limits] [--out DIR] PARTITION_ODB TOP_ODB"
  echo "  --limits fails on a chain over 3% of the mean length or out of placement order"
  exit 1
}

limits=()
out=build/handoff/scan
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --limits) limits=(--limits) ;;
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
[ ${#arguments[@]} -eq 2 ] || usage

for tool in openroad yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in "${arguments[@]}" $cell_lib scripts/scan_chains.py; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"
work=$out/work
rm -rf "$work"
mkdir -p "$work"

# netlist without fill and decap, and the centre of every scan cell; partition cells relative to the die
designs=(bbr_band bbr_top)
for index in 0 1; do
  design=${designs[$index]}
  cat > "$work/$design.tcl" << END
read_db [file normalize ${arguments[$index]}]
set block [ord::get_db_block]
set unit [expr {double([\$block getDbUnitsPerMicron])}]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [\$master getType]] || [regexp {_(fill|decap)_} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/$design.v

set die [\$block getDieArea]
set places [open $work/$design.places w]
foreach inst [\$block getInsts] {
  set master [[\$inst getMaster] getName]
  set box [\$inst getBBox]
  if {[regexp {^sg13g2_(sdf|dll)} \$master]} {
    set x [expr {(([\$box xMin] + [\$box xMax]) / 2.0 - [\$die xMin]) / \$unit}]
    set y [expr {(([\$box yMin] + [\$box yMax]) / 2.0 - [\$die yMin]) / \$unit}]
    puts \$places [format "cell %s %.3f %.3f" [\$inst getName] \$x \$y]
  } elseif {\$master eq "bbr_band"} {
    puts \$places [format "partition %s %.3f %.3f %.3f %.3f %s" [\$inst getName] \
      [expr {([\$box xMin] - [\$die xMin]) / \$unit}] [expr {([\$box yMin] - [\$die yMin]) / \$unit}] \
      [expr {[\$box getDX] / \$unit}] [expr {[\$box getDY] / \$unit}] [\$inst getOrient]]
  }
}
close \$places
END
  timeout 900 openroad -no_init -no_splash -threads 1 -exit "$work/$design.tcl" > "$work/$design.log" 2>&1 \
    || fail "${arguments[$index]} not read, see $work/$design.log"
  grep -q "^module $design *(" "$work/$design.v" || fail "$work/$design.v holds no module $design"
  [ -s "$work/$design.places" ] || fail "no scan cell placed in ${arguments[$index]}"
done
[ "$(grep -c "^partition " "$work/bbr_top.places")" -eq 4 ] || fail "expected four partitions in $work/bbr_top.places"

yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "cell models not built, see $work/cells.log"

# read_liberty leaves out the clock gates, whose pins the clock branches need
cat >> "$work/cells.v" << 'END'
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
endmodule
END

status=0
python3 scripts/scan_chains.py --cells "$work/cells.v" --top bbr_top --lengths "$work/lengths.hex" \
  --description "$out/scan_chains.csv" --summary "$out/scan_chains.txt" \
  --places "$work/bbr_band.places" "$work/bbr_top.places" --source "${arguments[*]}" "${limits[@]}" \
  "$work/bbr_band.v" "$work/bbr_top.v" > "$work/trace.log" 2>&1 || status=$?
grep -v "^capture" "$work/trace.log"
[ -s "$out/scan_chains.csv" ] || fail "no description written, see $work/trace.log"
[ $status -eq 0 ] || fail "see $work/trace.log"
echo "CHAIN DESCRIPTION PASS: $out/scan_chains.csv, $out/scan_chains.txt"
