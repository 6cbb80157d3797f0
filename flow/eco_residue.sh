#!/usr/bin/env bash
# prints "again" when a repair pass left setup, hold or antenna violations on its own extraction, "clean" when it
# left none; fails when the pass's log or antenna report lacks the figures
set -euo pipefail
log=$1
antennas=$2

[ -f "$log" ] || { echo "eco_residue: no log $log" >&2; exit 2; }
[ -f "$antennas" ] || { echo "eco_residue: no antenna report $antennas" >&2; exit 2; }
setup=$(grep '^worst slack max ' "$log" | tail -1 | awk '{print $4}' || true)
hold=$(grep '^worst slack min ' "$log" | tail -1 | awk '{print $4}' || true)
[[ $setup =~ ^-?[0-9.]+$ && $hold =~ ^-?[0-9.]+$ ]] || { echo "eco_residue: no final slack in $log" >&2; exit 2; }
violated=$(grep -c 'VIOLATED' "$antennas" || true)

echo "eco_residue: setup $setup ns, hold $hold ns, $violated antenna violations" >&2
if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }' || [ "$violated" -gt 0 ]; then
  echo again
else
  echo clean
fi
