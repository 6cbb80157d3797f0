#!/bin/bash
# the project's own checks on the final netlists and layouts, after the sign-off command has run at both levels
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${1:-build/signoff/own}

# names after the folder pick some checks while working
shift $(($# > 0 ? 1 : 0))
selected=" $* "

mkdir -p "$out"
band=build/flow/bbr_band/results/ihp-sg13g2/bbr_band/eco
top=build/flow/bbr_top/results/ihp-sg13g2/bbr_top/eco
pending=signoff/pending
summary=$out/summary.txt
: > "$summary"
known=" "
passed=" "
failed=" "

# each check runs with its own log; a check that cannot run fails like one that finds a fault
check() {
  local name=$1
  shift
  known="$known$name "
  if [ "$selected" != "  " ] && [[ $selected != *" $name "* ]]; then
    return
  fi
  local status=PASS
  if timeout 3600 "$@" > "$out/$name.log" 2>&1; then
    passed="$passed$name "
  else
    status=FAIL
    failed="$failed$name "
  fi
  echo "$status $name: $(grep -v '^\s*$' "$out/$name.log" | tail -1)" | tee -a "$summary"
}

check flat_timing scripts/flat_sta.sh flat_timing --out "$out/flat_timing"
check clock_tree scripts/flat_sta.sh clock_tree --out "$out/clock_tree"
check scan_chains scripts/chain_description.sh --limits --out "$out/scan_chains" "$band/6_final.odb" "$top/6_final.odb"
check scan_flush scripts/check_scan_flush.sh --out "$out/scan_flush" --description build/handoff/scan/scan_chains.csv \
  "$band/6_final.v" "$top/6_final.v"
check scan_enable scripts/scan_enable.sh --out "$out/scan_enable"
check fourstate scripts/check_fourstate.sh
check bist_netlist scripts/check_bist_netlist.sh --out "$out/bist_netlist" "$band/6_final.v" "$top/6_final.v"
check utilization env ODB="$band/6_final.odb" openroad -no_splash -exit scripts/utilization.tcl
check latency env LATENCY_OUT="$out/latency" tb/unit/top_latency.sh
# antennas across the partitions' edges, which sign-off's antenna group and the kit's deck do not judge
check antenna_strict scripts/antenna_strict.sh --gds "$top/6_final.gds" --out "$out/antenna_strict" --timeout 3500
# the partition's hold on the flow's estimate against sign-off's extraction, per path class, within the margin that
# the flow keeps for each class (bank-input delay cells 0.35 ns, hold repair 0.10 ns)
check hold_classes env MARGINS="bank_inputs 0.35 partition_inputs 0.10 port_registers 0.10" \
  openroad -no_splash -exit scripts/hold_classes.tcl

report() {
  echo "$*" | tee -a "$summary"
}

# open items: a failing check is open when signoff/pending has a row keyed by its name alone; keys with a colon are
# the sign-off command's
if listed=$(awk 'NF && $1 !~ /^#/ && $1 !~ /:/ { print $1 }' "$pending" 2> /dev/null); then
  problems=""
else
  problems=", $pending unreadable"
  listed=""
fi
listed=" $(echo $listed) "

for name in $selected; do
  [[ $known == *" $name "* ]] || problems="$problems, no own check named $name"
done
open=""
for name in $failed; do
  if [[ $listed == *" $name "* ]]; then
    open="$open $name"
    report "open $name: listed as $name in $pending"
  else
    problems="$problems, $name not listed as open"
    report "not listed $name: fails without a $name row in $pending"
  fi
done
for name in $listed; do
  if [[ $passed == *" $name "* ]]; then
    report "passes $name: listed as $name in $pending, whose row may go"
  elif [[ $known != *" $name "* ]]; then
    problems="$problems, $name names no own check"
    report "unknown $name: the row in $pending names no own check"
  elif [[ $failed != *" $name "* ]]; then
    report "not run $name: listed as $name in $pending"
  fi
done

failures=$(echo $failed | wc -w)
count=$(echo $passed $failed | wc -w)
if [ -n "$problems" ]; then
  report "own checks FAIL: $failures of $count failed$problems"
  exit 1
elif [ -n "$open" ]; then
  report "own checks OPEN: $failures of $count failed, all open in $pending ($(echo $open))"
else
  report "own checks PASS: $count of $count passed"
fi
