#!/bin/bash
# the project's own checks on the final netlists and layouts, after the sign-off command has run at both levels
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${1:-build/signoff/own}
mkdir -p "$out"
band=build/flow/bbr_band/results/ihp-sg13g2/bbr_band/base
top=build/flow/bbr_top/results/ihp-sg13g2/bbr_top/base
summary=$out/summary.txt
: > "$summary"
failed=0

# each check runs with its own log; a check that cannot run fails like one that finds a fault
check() {
  local name=$1
  shift
  local status=PASS
  if ! timeout 3600 "$@" > "$out/$name.log" 2>&1; then
    status=FAIL
    failed=$((failed + 1))
  fi
  echo "$status $name: $(grep -v '^\s*$' "$out/$name.log" | tail -1)" | tee -a "$summary"
}

check flat_timing scripts/flat_sta.sh flat_timing --out "$out/flat_timing"
check clock_tree scripts/flat_sta.sh clock_tree --out "$out/clock_tree"
check scan_chains scripts/chain_description.sh --limits --out "$out/scan_chains" "$band/6_final.odb" "$top/6_final.odb"
check scan_flush scripts/check_scan_flush.sh --out "$out/scan_flush" --description build/handoff/scan/scan_chains.csv \
  "$band/6_final.v" "$top/6_final.v"
check fourstate scripts/check_fourstate.sh
check bist_netlist scripts/check_bist_netlist.sh --out "$out/bist_netlist" "$band/6_final.v" "$top/6_final.v"
check utilization env ODB="$band/6_final.odb" openroad -no_splash -exit scripts/utilization.tcl
check latency env LATENCY_OUT="$out/latency" tb/unit/top_latency.sh

echo "own checks: $failed failed" | tee -a "$summary"
[ $failed -eq 0 ]
