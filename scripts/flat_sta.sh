#!/bin/bash
# flat static timing of bbr_top with its four partitions, one OpenSTA session per mode and corner
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat << END
usage: $0 flat_timing|clock_tree [options]
  --from signoff|flow       default inputs: sign-off's layout and parasitics (when both levels have them), else the flow's
  --top-netlist FILE        --band-netlist FILE   Verilog, or a database (.odb) that is written out first
  --top-spef FILE           --band-spef FILE      CORNER in a name is replaced by the corner
  --no-spef                 time without parasitics
  --modes "LIST"            default: func shift capture bist tap
  --corners "LIST"          slow, fast and typ; default: slow fast
  --sdc-dir DIR             the modes' bbr_top_MODE.sdc, default constraints
  --max-unannotated N       drivers allowed without full parasitics, default 10
  --paths N                 worst paths or sinks listed, default 5
  --max-insertion NS        default 5.1 (clock_tree)
  --max-skew NS             default 0.7 (clock_tree); the correlator macros' lead on their read-capture
                            registers is held to 0 to 0.15 ns at the slow corner
  --out DIR                 default build/flat/SCRIPT
END
  exit 1
}

[ $# -ge 1 ] || usage
script=$1
shift
case $script in
  flat_timing) title="FLAT TIMING" ;;
  clock_tree) title="CLOCK TREE" ;;
  *) usage ;;
esac

fail() {
  echo "$title FAIL: $*"
  exit 1
}

from=""
top_netlist=""
band_netlist=""
top_spef=""
band_spef=""
use_spef=1
modes="func shift capture bist tap"
corners="slow fast"
sdc_dir=constraints
max_unannotated=10
paths=5
max_insertion=5.1
max_skew=0.7
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --no-spef) use_spef=0; shift; continue ;;
  esac
  [ $# -ge 2 ] || usage
  case $1 in
    --from) from=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --band-netlist) band_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --band-spef) band_spef=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --sdc-dir) sdc_dir=${2%/} ;;
    --max-unannotated) max_unannotated=$2 ;;
    --paths) paths=$2 ;;
    --max-insertion) max_insertion=$2 ;;
    --max-skew) max_skew=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2
done
out=${out:-build/flat/$script}

number='^-?[0-9]+(\.[0-9]+)?$'
for value in "$max_unannotated" "$paths"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "$value is not a count"
done
for value in "$max_insertion" "$max_skew"; do
  [[ $value =~ $number ]] || fail "$value is not a number of ns"
done
command -v sta > /dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# inputs: sign-off writes layout/final.v and parasitics/CORNER*.spef for each level, the flow 6_final.odb and
# 6_final.spef
signoff_dir=build/signoff
flow_dir() {
  echo "build/flow/$1/results/ihp-sg13g2/$1/eco"
}
if [ -z "$from" ]; then
  from=flow
  if [ -f $signoff_dir/bbr_top/layout/final.v ] && [ -f $signoff_dir/bbr_band/layout/final.v ]; then
    from=signoff
  fi
fi
case $from in
  signoff)
    top_netlist=${top_netlist:-$signoff_dir/bbr_top/layout/final.v}
    band_netlist=${band_netlist:-$signoff_dir/bbr_band/layout/final.v}
    top_spef=${top_spef:-$signoff_dir/bbr_top/parasitics/CORNER*.spef}
    band_spef=${band_spef:-$signoff_dir/bbr_band/parasitics/CORNER*.spef}
    ;;
  flow)
    # 6_final.v leaves out the antenna diodes that 6_final.spef connects, so the netlists come from the databases
    top_netlist=${top_netlist:-$(flow_dir bbr_top)/6_final.odb}
    band_netlist=${band_netlist:-$(flow_dir bbr_band)/6_final.odb}
    top_spef=${top_spef:-$(flow_dir bbr_top)/6_final.spef}
    band_spef=${band_spef:-$(flow_dir bbr_band)/6_final.spef}
    ;;
  *) usage ;;
esac

# a name pattern must match exactly one file
spef_for() {
  local pattern=${1//CORNER/$2}
  local matches
  matches=$(compgen -G "$pattern" || true)
  [ -n "$matches" ] || fail "missing file $pattern"
  [ "$(echo "$matches" | wc -l)" -eq 1 ] || fail "$pattern matches several files: $(echo $matches)"
  spef=$matches
}

# a database is written out as Verilog first, with fill and decap cells left out
write_netlist() {
  local source=$1
  local netlist=$2
  command -v openroad > /dev/null || fail "openroad not found"
  mkdir -p "$(dirname "$netlist")"
  cat > "$netlist.tcl" << END
read_db $source
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[\$master getType] eq "CORE_SPACER"} {
      lappend spacers [\$master getName]
    }
  }
}
write_verilog -remove_cells \$spacers $netlist
END
  openroad -no_splash -threads 1 -exit "$netlist.tcl" > "$netlist.log" 2>&1 || fail "could not write $source, see $netlist.log"
}

echo "netlists: $top_netlist, $band_netlist"
for file in "$top_netlist" "$band_netlist"; do
  [ -f "$file" ] || fail "missing file $file"
done
if [[ $top_netlist == *.odb ]]; then
  write_netlist "$top_netlist" "$out/netlists/bbr_top.v"
  top_netlist=$out/netlists/bbr_top.v
fi
if [[ $band_netlist == *.odb ]]; then
  write_netlist "$band_netlist" "$out/netlists/bbr_band.v"
  band_netlist=$out/netlists/bbr_band.v
fi
if [ $use_spef = 0 ]; then
  echo "parasitics: none (--no-spef), so wire delays and loads are left out"
else
  for file in "$top_spef" "$band_spef"; do
    if [ "$file" = "${file//CORNER/}" ]; then
      echo "parasitics: $file serves every corner"
    fi
  done
fi

above() {
  awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value > limit) }'
}

# slack must not be negative; insertion and skew of every clock are held to the limits, which the plan
# gives for every flop and macro clock pin
judge() {
  case $script:$1 in
    flat_timing:*_wns)
      if above 0 "$2"; then
        echo "negative slack: $1 $2"
        return 1
      fi
      ;;
    # the correlator macros' lead first: the insertion pattern below would also match corr_lead_max
    clock_tree:corr_lead_min)
      if above -0.02 "$2"; then
        echo "correlator macro clock more than 0.02 ns after its capture registers: $1 $2"
        return 1
      fi
      ;;
    clock_tree:corr_lead_max)
      if above "$2" 0.15; then
        echo "correlator macro clock more than 0.15 ns ahead of its capture registers: $1 $2"
        return 1
      fi
      ;;
    clock_tree:*_max)
      if above "$2" "$max_insertion"; then
        echo "insertion above $max_insertion ns: $1 $2"
        return 1
      fi
      ;;
    clock_tree:*_skew)
      if above "$2" "$max_skew"; then
        echo "skew above $max_skew ns: $1 $2"
        return 1
      fi
      ;;
    clock_tree:unclocked)
      if [ "$2" != 0 ]; then
        echo "$2 sinks have no clock arrival"
        return 1
      fi
      ;;
  esac
}

if [ "$script" = flat_timing ]; then
  expected="setup_wns setup_tns hold_wns hold_tns"
else
  expected="unclocked clk_sinks clk_max clk_skew"
fi

status=0
results=()
for mode in $modes; do
  sdc=$sdc_dir/bbr_top_$mode.sdc
  [ -f "$sdc" ] || fail "missing file $sdc"
  for corner in $corners; do
    session=$out/$mode/$corner
    rm -rf "$session"
    mkdir -p "$session"
    top_corner_spef=""
    band_corner_spef=""
    if [ $use_spef = 1 ]; then
      spef_for "$top_spef" "$corner"
      top_corner_spef=$spef
      spef_for "$band_spef" "$corner"
      band_corner_spef=$spef
    fi

    start=$SECONDS
    code=0
    FLAT_ROOT=$root FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_OUT=$session \
      FLAT_TOP_NETLIST=$top_netlist FLAT_BAND_NETLIST=$band_netlist \
      FLAT_TOP_SPEF=$top_corner_spef FLAT_BAND_SPEF=$band_corner_spef \
      FLAT_MAX_UNANNOTATED=$max_unannotated FLAT_PATHS=$paths \
      sta -no_init -no_splash -threads 1 -exit scripts/$script.tcl > "$session/sta.log" 2>&1 || code=$?
    log=$session/sta.log

    echo
    echo "== $mode $corner ($((SECONDS - start)) s, $log)"
    grep -E "^(design|parasitics):" "$log" || true
    if grep -q "^fail: " "$log"; then
      grep "^fail: " "$log"
      status=1
      continue
    fi
    if [ $code -ne 0 ] || ! grep -q "^done$" "$log"; then
      grep -E "^Error" "$log" | head -5 || true
      echo "no complete result (sta status $code)"
      status=1
      continue
    fi
    grep -E "^(path|clock|sink|slew|lead) " "$log" || true

    # every figure must parse as a number, and is held to its limit
    while read -r key value; do
      if ! [[ $value =~ $number ]]; then
        echo "unparsed result: $key $value"
        status=1
        continue
      fi
      judge "$key" "$value" || status=1
      results+=("$mode $corner $key $value")
    done < <(sed -n 's/^result //p' "$log")
    for key in $expected; do
      if ! grep -q "^result $key " "$log"; then
        echo "no result $key"
        status=1
      fi
    done
  done
done

# summary table
value_of() {
  local result
  for result in "${results[@]}"; do
    if [ "${result% *}" = "$1" ]; then
      echo "${result##* }"
      return
    fi
  done
  echo -
}

echo
if [ "$script" = flat_timing ]; then
  format="%-8s %-6s %10s %12s %10s %12s\n"
  printf "$format" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
  for mode in $modes; do
    for corner in $corners; do
      printf "$format" "$mode" "$corner" $(for key in setup_wns setup_tns hold_wns hold_tns; do
        value_of "$mode $corner $key"
      done)
    done
  done
else
  format="%-8s %-6s %-5s %7s %10s %10s %10s %8s %9s\n"
  echo "clock arrival at the sinks (ns): earliest, latest, mean and skew; and the largest slew at a sink (ns)"
  printf "$format" mode corner clock sinks earliest latest mean skew slew
  for mode in $modes; do
    for corner in $corners; do
      for clock in clk pclk tck; do
        printf "$format" "$mode" "$corner" "$clock" $(for key in sinks min max mean skew slew; do
          value_of "$mode $corner ${clock}_$key"
        done)
      done
    done
  done
fi

[ $status -eq 0 ] || fail "see the sessions above"
echo "$title PASS"
