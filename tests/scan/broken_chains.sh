#!/bin/bash
# the scan flush check on two broken copies of the partition netlist, each of which must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--partition] [--out DIR] [PARTITION_NETLIST [TOP_NETLIST]]"
  exit 1
}

mode=()
out=build/scan/broken
arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --partition) mode=(--partition) ;;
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
band_netlist=${arguments[0]:-build/flow/bbr_band/results/ihp-sg13g2/bbr_band/base/6_final.v}
top_netlist=${arguments[1]:-build/flow/bbr_top/results/ihp-sg13g2/bbr_top/base/6_final.v}

rm -rf "$out"
mkdir -p "$out"
[ -f "$band_netlist" ] || { echo "missing netlist $band_netlist"; exit 1; }
if [[ $band_netlist == *.odb ]]; then
  cat > "$out/write.tcl" << END
read_db $band_netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [\$master getType]] || [regexp {_(fill|decap)_} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/bbr_band.v
END
  timeout 600 openroad -no_init -no_splash -threads 1 -exit "$out/write.tcl" > "$out/write.log" 2>&1
  band_netlist=$out/bbr_band.v
fi

# the partition's chain members, to pick the cells to break
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
    write_verilog -noattr $out/cells.v" > /dev/null 2>&1
python3 scripts/scan_chains.py --cells "$out/cells.v" --top bbr_band --lengths "$out/traced.hex" \
  --members "$out/members.txt" "$band_netlist" > "$out/trace.log" 2>&1 || true

# Two faults: the SCD pin of flop 100 of segment 5 moves to the net that feeds flop 100 of segment 7,
# and the lockup latch that ends segment 3 is removed, its input driving scan_out[3] directly.
python3 - "$band_netlist" "$out" << 'END'
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
members = {}
for line in open(f"{out}/members.txt"):
    chain, position, kind, path = line.split()
    members[int(chain), int(position)] = (kind, path)


def statement(path):
    found = re.search(r" \\?" + re.escape(path) + r"\s+\(", text)
    if not found:
        sys.exit(f"no instance {path} in {netlist}")
    return text.rfind("\n", 0, found.start()) + 1, text.index(";", found.start()) + 1


def pin(body, name):
    return re.search(r"\." + name + r"\(([^()]*)\)", body)


moved_path = members[5, 100][1]
source_path = members[7, 100][1]
start, end = statement(source_path)
source_net = pin(text[start:end], "SCD").group(1)
start, end = statement(moved_path)
body = text[start:end]
found = pin(body, "SCD")
moved = text[:start] + body[:found.start(1)] + source_net + body[found.end(1):] + text[end:]
open(f"{out}/scd_moved.v", "w").write(moved)
print(f"scd_moved: SCD of {moved_path} moved from {found.group(1).strip()} to {source_net.strip()}, the SCD net of {source_path}")

last = max(position for chain, position in members if chain == 3)
kind, latch_path = members[3, last]
if kind != "latch":
    sys.exit(f"segment 3 ends on {kind} {latch_path}, not on a latch")
start, end = statement(latch_path)
body = text[start:end]
data = pin(body, "D").group(1)
output = pin(body, "Q").group(1)
removed = text[:start] + f" assign {output} = {data};" + text[end:]
open(f"{out}/latch_missing.v", "w").write(removed)
print(f"latch_missing: {latch_path} removed, scan_out[3] driven by {data.strip()}")
END

result=0
for case in scd_moved latch_missing; do
  status=0
  netlists=("$out/$case.v")
  [ ${#mode[@]} -gt 0 ] || netlists+=("$top_netlist")
  scripts/check_scan_flush.sh "${mode[@]}" --out "$out/$case" "${netlists[@]}" > "$out/$case.log" 2>&1 || status=$?
  grep "^error:\|FAIL" "$out/$case.log" | sed "s/^/$case: /" || true
  if [ $status -eq 0 ]; then
    echo "$case: the check passed a broken netlist"
    result=1
  elif ! grep -q "^SCAN FLUSH CHECK FAIL: \(chain structure\|flush\)" "$out/$case.log"; then
    echo "$case: the check did not run to its result, see $out/$case.log"
    result=1
  fi
done
[ $result -eq 0 ] && echo "BROKEN CHAINS FAIL AS EXPECTED"
exit $result
