#!/bin/bash
# hand-off views of one level from its routed database and from the sign-off run on that database
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# to stderr, because the constraints are written through stdout
fail() {
  echo "HANDOFF FAIL: $*" >&2
  exit 1
}

usage() {
  echo "usage: $0 [--out DIR] LEVEL"
  exit 1
}

out=""
level=""
while [ $# -gt 0 ]; do
  case $1 in
    --out)
      [ $# -ge 2 ] || usage
      out=$2
      shift
      ;;
    -*) usage ;;
    *)
      [ -z "$level" ] || usage
      level=$1
      ;;
  esac
  shift
done
[ -n "$level" ] || usage
out=${out:-build/handoff/$level}

# a failed run leaves no hand-off behind
rm -rf "$out"

for tool in openroad python3 jq sha256sum timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
config=signoff/$level.toml
[ -f "$config" ] || fail "missing $config"

# database, GDS and modes as sign-off reads them
settings=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
print(config["files"]["odb"], config["files"]["gds"])
for mode in config["mode"]:
    print(mode["name"], *mode["sdc"])
' "$config") || fail "$config not read"
read -r odb gds <<< "$(head -1 <<< "$settings")"
results=$(dirname "$odb")
views=build/flow/$level/views
signoff=build/signoff/$level
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)

for file in "$odb" "$gds" "$results/6_final.v" "$views/$level.lef" "$views/${level}"_{slow,typ,fast}.lib; do
  [ -s "$file" ] || fail "missing $file"
done
for file in "$signoff/report.json" "${corners[@]/%/.spef}"; do
  [[ $file == */* ]] || file=$signoff/parasitics/$file
  [ -s "$file" ] || fail "missing $file, which 'signoff run $config' writes"
done

# the parasitics are sign-off's, so its run must have read this very database
signed=$(jq -r --arg odb "$odb" '.inputs[$odb] // empty' "$signoff/report.json") \
  || fail "$signoff/report.json not read"
[ -n "$signed" ] || fail "$signoff/report.json names no input $odb"
[ "$signed" = "$(sha256sum "$odb" | cut -c1-64)" ] \
  || fail "$signoff was run on another $odb, so its parasitics are not this layout's; run sign-off again"

mkdir -p "$out"
produced=()

# layout, abstract and timing views
cp "$gds" "$out/$level.gds"
cp "$views/$level.lef" "$out/$level.lef"
produced+=("$out/$level.gds" "$out/$level.lef")
for corner in slow typ fast; do
  grep -q "^library *( *${level}_$corner *)" "$views/${level}_$corner.lib" \
    || fail "$views/${level}_$corner.lib is not the library ${level}_$corner"
  cp "$views/${level}_$corner.lib" "$out/"
  produced+=("$out/${level}_$corner.lib")
done

# extracted parasitics of every sign-off corner
for corner in "${corners[@]}"; do
  [ "$(grep -m1 '^\*DESIGN ' "$signoff/parasitics/$corner.spef")" = "*DESIGN \"$level\"" ] \
    || fail "$signoff/parasitics/$corner.spef is not extracted from $level"
  cp "$signoff/parasitics/$corner.spef" "$out/${level}_$corner.spef"
  produced+=("$out/${level}_$corner.spef")
done

# netlists: the flow's own without supply pins, and one with them from the same database
cp "$results/6_final.v" "$out/$level.v"
produced+=("$out/$level.v" "$out/${level}_pg.v")
script=$out/${level}_pg.tcl
cat > "$script" << END
read_db [file normalize $odb]

# the cell types that the flow leaves out of its final netlist: fill, decap, antenna diodes, taps and end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|ANTENNACELL|WELLTAP)|ENDCAP)} [\$master getType]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells \$physical [file normalize $out/${level}_pg.v]
END
timeout 1200 openroad -no_init -no_splash -threads 1 -exit "$script" > "$out/${level}_pg.log" 2>&1 \
  || fail "$odb not written out, see $out/${level}_pg.log"
rm "$script" "$out/${level}_pg.log"
grep -q "^module $level *(" "$out/${level}_pg.v" || fail "$out/${level}_pg.v holds no module $level"
grep -q "^ *inout VDD;" "$out/${level}_pg.v" || fail "$out/${level}_pg.v has no VDD pin"

# Every mode's constraints as one file, each of the project's sourced files inlined where it is sourced. Sign-off reads them on the
# routed layout with clock_tree_built set, so the file sets it first: clocks are then propagated, and the port
# delays count from the mean clock arrival that the helper of the sign-off command measures.
inline() {
  local file=$1
  local line
  [ -f "$file" ] || fail "missing $file, sourced by the constraints of mode $mode"
  while IFS= read -r line || [ -n "$line" ]; do
    if [[ $line =~ ^[[:space:]]*source[[:space:]]+/opt/signoff/ ]]; then
      # the sign-off command's own helper stays a reference; its text is not copied into the views
      printf '%s\n' "$line"
    elif [[ $line =~ ^[[:space:]]*source[[:space:]]+([^[:space:]\$\[]+)[[:space:]]*$ ]]; then
      echo "# ${BASH_REMATCH[1]}"
      inline "${BASH_REMATCH[1]}"
    elif [[ $line =~ ^[[:space:]]*(source|read_sdc|include)[[:space:]] ]]; then
      fail "$file: '$line' can not be resolved"
    else
      printf '%s\n' "$line"
    fi
  done < "$file"
}

while read -r mode sources; do
  sdc=$out/${level}_$mode.sdc
  [ -n "$mode" ] || fail "no mode in $config"
  {
    echo "# generated by scripts/handoff.sh from $sources, with every sourced file inlined"
    echo "# read on the routed layout, as sign-off reads it"
    echo "set clock_tree_built 1"
  } > "$sdc"
  for source in $sources; do
    echo "# $source" >> "$sdc"
    inline "$source" >> "$sdc"
  done
  produced+=("$sdc")
done <<< "$(tail -n +2 <<< "$settings")"

for file in "${produced[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
echo "HANDOFF PASS: $level, ${#produced[@]} files in $out"
