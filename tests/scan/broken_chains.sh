#!/bin/bash
# the scan check on broken copies of the partition netlist, each of which must fail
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
band_netlist=${arguments[0]:-build/flow/bbr_band/results/ihp-sg13g2/bbr_band/eco/6_final.v}
top_netlist=${arguments[1]:-build/flow/bbr_top/results/ihp-sg13g2/bbr_top/eco/6_final.v}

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
  --members "$out/members.txt" --capture "$out/capture.txt" --description "$out/description.csv" \
  "$band_netlist" > "$out/trace.log" 2>&1 || true
[ -s "$out/description.csv" ] || { echo "no description of $band_netlist, see $out/trace.log"; exit 1; }

# Faults: the SCD pin of flop 100 of segment 5 moves to the net that feeds flop 100 of segment 7; the lockup
# latch that ends segment 3 is removed, its input driving scan_out[3] directly; two neighbouring flops of
# segment 6 change places in the shift order; the registers with a known capture have their scan enable tied
# high; segments 3 and 4 cross over, so that one grows by about 100 flops and the other shrinks.
python3 - "$band_netlist" "$out" << 'END'
import functools
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
members = {}
branches = {}
for line in open(f"{out}/members.txt"):
    chain, position, kind, path, branch = line.split(maxsplit=4)
    members[int(chain), int(position)] = (kind, path)
    branches[path] = branch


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


def rewire(source, changes):
    """changes: instance path, pin, new net"""
    for path, name, net in sorted(changes, key=lambda change: -statement(change[0])[0]):
        start, end = statement(path)
        body = source[start:end]
        found = pin(body, name)
        body = body[:found.start(1)] + net + body[found.end(1):]
        source = source[:start] + body + source[end:]
    return source


@functools.lru_cache(maxsize=None)
def net_of(path, name):
    start, end = statement(path)
    return pin(text[start:end], name).group(1)


def flop(chain, position):
    kind, path = members.get((chain, position), ("none", ""))
    return path if kind == "flop" else None


# neighbours on one clock branch, so that the swap needs no lockup latch
for position in range(100, 200):
    first, second, after = flop(6, position), flop(6, position + 1), flop(6, position + 2)
    if first and second and after and branches[first] == branches[second] == branches[after]:
        break
else:
    sys.exit("no three neighbouring flops on one clock net in segment 6")
swapped = rewire(text, [(second, "SCD", net_of(first, "SCD")), (first, "SCD", net_of(second, "Q")),
                        (after, "SCD", net_of(first, "Q"))])
open(f"{out}/cells_swapped.v", "w").write(swapped)
print(f"cells_swapped: {first} and {second} (segment 6 positions {position} and {position + 1}) exchanged")

flops = {}
for (chain, position), (kind, path) in members.items():
    if kind == "flop":
        flops.setdefault(chain, []).append((position, path))
captured = []
for line in open(f"{out}/capture.txt"):
    chain, index = (int(word) for word in line.split()[:2])
    captured.append(sorted(flops[chain])[index][1])
stuck = rewire(text, [(path, "SCE", "1'b1") for path in captured])
open(f"{out}/sce_stuck.v", "w").write(stuck)
print(f"sce_stuck: SCE tied high on {', '.join(captured)}")

# segment 3 after its flop 50 continues with segment 4 after its flop 150, and the other way round
pairs = [(a, b) for a in range(40, 90) for b in range(140, 190)
         if all(flop(*cell) for cell in [(3, a), (3, a + 1), (4, b), (4, b + 1)])
         and branches[flop(3, a)] == branches[flop(4, b + 1)] and branches[flop(4, b)] == branches[flop(3, a + 1)]]
if not pairs:
    sys.exit("no crossing point of segments 3 and 4 on matching clock branches")
a, b = pairs[0]
crossed = rewire(text, [(flop(3, a + 1), "SCD", net_of(flop(4, b), "Q")), (flop(4, b + 1), "SCD", net_of(flop(3, a), "Q"))])
open(f"{out}/segments_crossed.v", "w").write(crossed)
print(f"segments_crossed: segment 3 leaves at position {a} for segment 4's position {b + 1}, segment 4 at {b} for 3's {a + 1}")
END

result=0
cases=(scd_moved latch_missing cells_swapped sce_stuck segments_crossed)
[ -z "${CASES:-}" ] || read -r -a cases <<< "$CASES"
for case in "${cases[@]}"; do
  status=0
  netlists=("$out/$case.v")
  description=()
  if [ ${#mode[@]} -gt 0 ]; then
    description=(--description "$out/description.csv")
  else
    netlists+=("$top_netlist")
  fi
  scripts/check_scan_flush.sh "${mode[@]}" "${description[@]}" --out "$out/$case" "${netlists[@]}" \
    > "$out/$case.log" 2>&1 || status=$?
  grep "^error:\|FAIL\|^description" "$out/$case.log" | sed "s/^/$case: /" || true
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
