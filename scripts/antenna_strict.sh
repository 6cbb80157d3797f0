#!/usr/bin/env bash
# Antenna check across the partitions' edges on the top's merged GDS. The partition's abstract carries no antenna
# figures, so a top net that drives a gate inside a partition, or a partition net that leaves it, is judged by no
# antenna figure in the flow; sign-off's antenna group reads the flow's database, and the kit's antenna deck counts a
# gate as protected by any diode on its net, even one that only a higher metal joins. This check runs the kit's deck
# with that credit removed: a diode protects a net's gates only where the net's metal area is counted with the diode
# already joined, so every layer's ratio is judged as the layers are built up. The deck is edited at run time into a
# temporary folder outside the repository; nothing of the kit is kept.
#
# usage: scripts/antenna_strict.sh [--gds FILE] [--top NAME] [--out DIR] [--timeout SECONDS]
# exit 0 only when the deck ran to its end and reported no antenna marker; any marker, a missing file or report, a
# crash or a time-out fails.
set -u -o pipefail

gds=build/flow/bbr_top/results/ihp-sg13g2/bbr_top/eco/6_final.gds
top=bbr_top
out=build/antenna_strict
limit=5400
while [ $# -gt 0 ]; do
  case "$1" in
    --gds) gds="$2"; shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    *) echo "ANTENNA STRICT FAIL: unknown argument $1"; exit 2 ;;
  esac
done

fail() { echo "ANTENNA STRICT FAIL: $*"; exit 1; }

command -v klayout >/dev/null || fail "klayout is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[ -f "$decks/antenna.drc" ] || fail "missing $decks/antenna.drc"
[ -f "$gds" ] || fail "missing $gds"

mkdir -p "$out"
# the deck resolves a relative report path against the GDS's folder, so both paths are made absolute
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
work=$(mktemp -d /tmp/antenna_strict.XXXXXX)
trap 'rm -rf "$work"' EXIT

# the three edits: no net counts as protected by the deck's own flag; the diode joins each layer's evaluation; and a
# layer's ratio is 0 on a net whose diode is joined by the layers counted so far
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/strict.drc"
# each edit must have taken, or the deck would judge something else
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$work/strict.drc" || fail "the deck edit did not take: $pattern not in the edited deck"
done

report="$out/antenna.lyrdb"
rm -f "$report"
start=$(date +%s)
timeout "$limit" klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  > "$out/antenna.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "the deck did not end within $limit s (see $out/antenna.log)"
[ $status -eq 0 ] || fail "klayout stopped with status $status after $elapsed s (see $out/antenna.log)"
[ -s "$report" ] || fail "the deck wrote no report $report"

python3 - "$report" "$gds" "$elapsed" <<'EOF'
import sys
import xml.etree.ElementTree as ET
report, gds, elapsed = sys.argv[1:4]
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    print(f"ANTENNA STRICT FAIL: {report} does not parse: {error}")
    sys.exit(1)
categories = [c.findtext("name") for c in root.iter("category")]
if not categories:
    print(f"ANTENNA STRICT FAIL: {report} lists no rule categories, so the deck's rules did not run")
    sys.exit(1)
counts = {}
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    counts[name] = counts.get(name, 0) + 1
print(f"deck: {len(categories)} rule categories on {gds}, {elapsed} s")
for name in sorted(counts):
    print(f"marker {name}: {counts[name]}")
total = sum(counts.values())
if total:
    print(f"ANTENNA STRICT FAIL: {total} markers")
    sys.exit(1)
print("ANTENNA STRICT PASS: no antenna marker")
EOF
