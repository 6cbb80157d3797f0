#!/bin/bash
# the BIST check's simulation with a fault expected that is not planted, which must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${1:-build/bist/netlist}
simulation=$out/obj/bist_sim
[ -x "$simulation" ] || { echo "no BIST simulation in $out, run scripts/check_bist_netlist.sh first"; exit 1; }

# the cell fault is planted, the port B fault only expected
log=$out/missed_fault.log
status=0
timeout 1200 "$simulation" +verilator+rand+reset+2 +verilator+seed+9 +fault_cell +expect_fail=9:301,21:158 \
  > "$log" 2>&1 || status=$?
grep "^fault:\|^port \|^mismatch:\|^BIST " "$log" | sed "s/^/missed_fault: /" || true
if [ $status -ne 0 ] || ! grep -q "^BIST \(PASS\|FAIL\)" "$log"; then
  echo "missed_fault: the simulation did not run to its result, see $log"
  exit 1
fi
if grep -q "^BIST PASS" "$log"; then
  echo "missed_fault: the check passed a fault that was not reported"
  exit 1
fi
grep -q "^mismatch: port 21 (correlator macro 2 port B) passed, expected a fail" "$log" || {
  echo "missed_fault: failed for another reason, see $log"
  exit 1
}
echo "MISSED FAULT FAILS AS EXPECTED"
