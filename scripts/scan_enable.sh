#!/bin/bash
# scan enable tree on the final layouts against the flow's bound and the scan_en times of the test protocol
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN ENABLE FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--out DIR] [--protocol RST] [LEVEL ...]"
  echo "  LEVEL is bbr_band (the partition alone) or bbr_top (flat, with the partition in all four places); default both"
  echo "  --protocol names the test document whose section Protocol states the scan_en times, default doc/test.rst"
  exit 1
}

out=build/scan_enable
protocol=doc/test.rst
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)
      [ $# -ge 2 ] || usage
      out=$2
      shift
      ;;
    --protocol)
      [ $# -ge 2 ] || usage
      protocol=$2
      shift
      ;;
    bbr_band | bbr_top) levels+=("$1") ;;
    *) usage ;;
  esac
  shift
done
[ ${#levels[@]} -gt 0 ] || levels=(bbr_band bbr_top)

for tool in sta openroad python3 jq sha256sum timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

rm -rf "$out"
mkdir -p "$out"

# the times given to the tester
times=$(python3 scripts/protocol_times.py "$protocol") || fail "no scan_en times read from $protocol"
read -r stated_lead stated_hold <<< "$times"
echo "stated in $protocol: scan_en at 0 from $stated_lead ns before the first capture edge to $stated_hold ns after the last"

# each level's final database, and the sign-off extraction of that very database
inputs() {
  local level=$1
  local odb=build/flow/$level/results/ihp-sg13g2/$level/eco/6_final.odb
  local signoff=build/signoff/$level
  [ -f "$odb" ] || fail "missing $odb"
  [ -f "$signoff/report.json" ] || fail "missing $signoff/report.json, which 'signoff run signoff/$level.toml' writes"
  local signed
  signed=$(jq -r --arg odb "$odb" '.inputs[$odb] // empty' "$signoff/report.json") || fail "$signoff/report.json not read"
  [ "$signed" = "$(sha256sum "$odb" | cut -c1-64)" ] \
    || fail "$signoff/report.json was not run on this $odb, so its parasitics are not this layout's"
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    local spef=$signoff/parasitics/$corner.spef
    [ -s "$spef" ] || fail "missing $spef"
    [ "$(grep -m1 '^\*DESIGN ' "$spef")" = "*DESIGN \"$level\"" ] || fail "$spef is not extracted from $level"
  done

  # fill and decap cells are left out, and the antenna diodes stay because the extraction connects them
  mkdir -p "$out/netlists"
  cat > "$out/netlists/$level.tcl" << END
read_db $odb
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[\$master getType] eq "CORE_SPACER"} {
      lappend spacers [\$master getName]
    }
  }
}
write_verilog -remove_cells \$spacers $out/netlists/$level.v
END
  timeout 1200 openroad -no_init -no_splash -threads 1 -exit "$out/netlists/$level.tcl" > "$out/netlists/$level.log" 2>&1 \
    || fail "$odb not written out, see $out/netlists/$level.log"
  grep -q "^module $level *(" "$out/netlists/$level.v" || fail "$out/netlists/$level.v holds no module $level"
  echo "$level: $odb with $signoff/parasitics"
}
needed=(bbr_band)
[[ " ${levels[*]} " != *" bbr_top "* ]] || needed+=(bbr_top)
for level in "${needed[@]}"; do
  inputs "$level"
done

# one session per level, pass and corner, two at a time
number='^-?[0-9]+(\.[0-9]+)?$'
above() {
  awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value > limit) }'
}
status=0
summary=()
for level in "${levels[@]}"; do
  netlists=$out/netlists/bbr_band.v
  spefs=build/signoff/bbr_band/parasitics/CORNER.spef
  if [ "$level" = bbr_top ]; then
    netlists="$netlists $out/netlists/bbr_top.v"
    spefs="$spefs build/signoff/bbr_top/parasitics/CORNER.spef"
  fi
  for pass in flow protocol; do
    for corner in slow fast; do
      session=$out/$level/$pass/$corner
      mkdir -p "$session"
      case $corner in
        slow) corner_spefs=${spefs//CORNER/slow_1p08V_125C} ;;
        fast) corner_spefs=${spefs//CORNER/fast_1p32V_m40C} ;;
      esac
      SCAN_ENABLE_ROOT=$root SCAN_ENABLE_LEVEL=$level SCAN_ENABLE_PASS=$pass SCAN_ENABLE_CORNER=$corner \
        SCAN_ENABLE_NETLISTS=$netlists SCAN_ENABLE_SPEFS=$corner_spefs SCAN_ENABLE_OUT=$session \
        timeout 1800 sta -no_init -no_splash -threads 1 -exit scripts/scan_enable.tcl > "$session/sta.log" 2>&1 &
    done
    wait

    for corner in slow fast; do
      log=$out/$level/$pass/$corner/sta.log
      echo
      echo "== $level $pass $corner ($log)"
      grep -E "^(design|parasitics|loads|lead|hold|worst)" "$log" || true
      if grep -q "^fail: " "$log"; then
        grep "^fail: " "$log"
        status=1
        continue
      fi
      if ! grep -q "^done$" "$log"; then
        grep -E "^Error" "$log" | head -5 || true
        echo "no complete result"
        status=1
        continue
      fi
      if [ $pass = flow ]; then
        keys="bound_slack"
      else
        keys="loads lead hold"
      fi
      line="$level $corner"
      for key in $keys; do
        value=$(sed -n "s/^result $key //p" "$log")
        if ! [[ $value =~ $number ]]; then
          echo "unparsed result $key: '$value'"
          status=1
          continue
        fi
        case $key in
          bound_slack)
            if above 0 "$value"; then
              echo "the tree misses the flow's bound by $value ns"
              status=1
            fi
            ;;
          lead)
            if above "$value" "$stated_lead"; then
              echo "scan_en must fall $value ns before the first capture edge, more than the stated $stated_lead ns"
              status=1
            fi
            ;;
          hold)
            if above "$value" "$stated_hold"; then
              echo "scan_en must stay 0 for $value ns after the last capture edge, more than the stated $stated_hold ns"
              status=1
            fi
            ;;
        esac
        summary+=("$level $corner $key $value")
      done
    done
  done
done

value_of() {
  local entry
  for entry in "${summary[@]}"; do
    if [ "${entry% *}" = "$1" ]; then
      echo "${entry##* }"
      return
    fi
  done
  echo -
}

echo
format="%-9s %-6s %7s %14s %10s %10s\n"
printf "$format" level corner loads "bound slack" lead hold
for level in "${levels[@]}"; do
  for corner in slow fast; do
    printf "$format" "$level" "$corner" $(for key in loads bound_slack lead hold; do
      value_of "$level $corner $key"
    done)
  done
done
printf "$format" stated "" "" "" "$stated_lead" "$stated_hold"

[ $status -eq 0 ] || fail "see the sessions above"
echo "SCAN ENABLE PASS"
