#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
repo=$PWD

if [ $# -lt 1 ]; then
  echo "usage: scripts/handoff.sh BUILD [OUT]" >&2
  exit 2
fi
build=$(realpath -m "$1")
out=$(realpath -m "${2:-$build/handoff}")
work=${out}_work
run=${RUN:-unnamed}
release=${RELEASE:-none}
threads=${NUM_CORES:-8}
func_sdc=${SDC_FILES:-constraints/func.sdc}
shift_sdc=${SHIFT_SDC_FILES:-constraints/shift.sdc}
openroad="openroad -exit -no_init -threads $threads"
rcx_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# inputs
for file in 8_final.odb 8_final.gds views/inbound_tx.lef \
    views/inbound_tx_slow.lib views/inbound_tx_typ.lib views/inbound_tx_fast.lib; do
  [ -s "$build/$file" ] || fail "missing $build/$file (make views builds it)"
done
for file in 8_final.gds views/inbound_tx.lef views/inbound_tx_slow.lib views/inbound_tx_typ.lib views/inbound_tx_fast.lib; do
  [ "$build/$file" -nt "$build/8_final.odb" ] || fail "$build/$file is older than 8_final.odb (make views rebuilds it)"
done
for sdc in $func_sdc $shift_sdc; do
  [ -s "$sdc" ] || fail "missing constraints $sdc"
done
for rules in IHP_rcx_patterns.rules ihp-sg13g2.min.magic.rules ihp-sg13g2.nom.magic.rules ihp-sg13g2.max.magic.rules; do
  [ -s "$rcx_dir/$rules" ] || fail "missing extraction rules $rcx_dir/$rules"
done
# The routed report in BUILD/handoff counts only when it is newer than the
# final database, so a stale one never shadows the tree stage's.
clock_report=""
if [ -s "$build/handoff/clock_report.txt" ] && [ "$build/handoff/clock_report.txt" -nt "$build/8_final.odb" ]; then
  clock_report=$build/handoff/clock_report.txt
elif [ -s "$build/reports/clock_report.txt" ]; then
  clock_report=$build/reports/clock_report.txt
fi
[ -n "$clock_report" ] || fail "no clock report in $build/handoff or $build/reports (make clock_report builds it)"

# Each Liberty view must come from a session of its own corner, so its
# nominal conditions are checked against the corner it is named after.
for corner in "slow 125.0 1.08" "typ 25.0 1.20" "fast -40.0 1.32"; do
  set -- $corner
  grep -q "nom_temperature *: *$2;" "$build/views/inbound_tx_$1.lib" &&
    grep -q "nom_voltage *: *$3;" "$build/views/inbound_tx_$1.lib" ||
    fail "views/inbound_tx_$1.lib is not at $2 C and $3 V"
done

mkdir -p "$out" "$work/logs"
hand_off_files="inbound_tx.gds inbound_tx.lef inbound_tx_slow.lib inbound_tx_typ.lib inbound_tx_fast.lib
  inbound_tx.v inbound_tx_patterns.spef inbound_tx_slow.spef inbound_tx_fast.spef
  inbound_tx_min.spef inbound_tx_nom.spef inbound_tx_max.spef
  inbound_tx_func.sdc inbound_tx_shift.sdc scan_chains.txt clock_report.txt MANIFEST.txt readback.txt"
if [ "$clock_report" != "$out/clock_report.txt" ]; then
  cp "$clock_report" "$work/clock_report.txt"
  clock_report=$work/clock_report.txt
fi
for file in $hand_off_files; do
  if [ "$out/$file" != "$clock_report" ]; then
    rm -f "$out/$file"
  fi
done

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if ! env "$@" > "$work/logs/$name.log" 2>&1; then
    tail -n 20 "$work/logs/$name.log" >&2
    fail "step $name failed, see $work/logs/$name.log"
  fi
  echo "$name $(( $(date +%s) - start )) s"
}

# views made by the flow
cp "$build/8_final.gds" "$out/inbound_tx.gds"
cp "$build/views/inbound_tx.lef" "$out/inbound_tx.lef"
for corner in slow typ fast; do
  cp "$build/views/inbound_tx_$corner.lib" "$out/inbound_tx_$corner.lib"
done
if [ "$clock_report" != "$out/clock_report.txt" ]; then
  cp "$clock_report" "$out/clock_report.txt"
fi

# netlist, scan chains and parasitics from the final database
export FLOW_DIR=$build HANDOFF_DIR=$out
step netlist HANDOFF_STEP=netlist $openroad flow/handoff.tcl
step chains HANDOFF_STEP=chains $openroad flow/handoff.tcl
for corner in "patterns IHP_rcx_patterns.rules" "min ihp-sg13g2.min.magic.rules" \
    "nom ihp-sg13g2.nom.magic.rules" "max ihp-sg13g2.max.magic.rules"; do
  set -- $corner
  step spef_$1 HANDOFF_STEP=spef RC_CORNER=$1 RC_RULES=$rcx_dir/$2 $openroad flow/handoff.tcl
done

# sign-off's corners: the patterns extraction with its capacitance scaled by
# 1.12 and 0.88, from the views stage
for corner in slow fast; do
  [ -s "$build/views/inbound_tx_$corner.spef" ] || fail "views/inbound_tx_$corner.spef is missing"
  cp "$build/views/inbound_tx_$corner.spef" "$out/inbound_tx_$corner.spef"
done

# constraints of each mode, flattened by the tool
step sdc_func HANDOFF_STEP=sdc MODE=func SDC_FILES="$func_sdc" HANDOFF_SPEF=$out/inbound_tx_patterns.spef \
  $openroad flow/handoff.tcl
step sdc_shift HANDOFF_STEP=sdc MODE=shift SDC_FILES="$shift_sdc" HANDOFF_SPEF=$out/inbound_tx_patterns.spef \
  $openroad flow/handoff.tcl
for mode in func shift; do
  if grep -nE '^\s*(source|read_|open|exec)\b|::env|\[file ' "$out/inbound_tx_$mode.sdc" | head -n 3 | grep .; then
    fail "inbound_tx_$mode.sdc still refers to a file or the environment"
  fi
done

for file in $hand_off_files; do
  case $file in
    MANIFEST.txt | readback.txt) ;;
    *) [ -s "$out/$file" ] || fail "$out/$file was not written" ;;
  esac
done

# manifest
commit=$(git -C "$repo" rev-parse HEAD 2> /dev/null) || fail "no git commit for $repo"
if [ -n "$(GIT_OPTIONAL_LOCKS=0 git -C "$repo" status --porcelain 2> /dev/null)" ]; then
  commit="$commit modified"
fi
files=$(cd "$out" && find . -type f ! -name MANIFEST.txt ! -name readback.txt | sed 's|^\./||' | sort)
{
  if [ "${LEVEL:-inbound_tx}" = inbound_tx ]; then
    echo "inbound_tx hand-off"
  else
    echo "${LEVEL} hand-off (top module inbound_tx, PD_TAPS ${PD_TAPS:-2})"
  fi
  echo "release        $release"
  echo "run            $run"
  echo "commit         $commit"
  echo "database       8_final.odb of the build folder"
  echo "database hash  $(sha256sum "$build/8_final.odb" | cut -d' ' -f1)"
  echo "clock report   $(head -n 1 "$out/clock_report.txt")"
  echo "               $(sed -n 2p "$out/clock_report.txt")"
  echo "liberty        functional mode, one corner a session: slow 1.08 V 125 C, typ 1.20 V 25 C,"
  echo "               fast 1.32 V -40 C (SRAM models at -55 C)"
  echo "spef           patterns: IHP_rcx_patterns.rules, the flow's own extraction"
  echo "               slow, fast: patterns with the capacitance scaled by 1.12 and 0.88, as sign-off's corners"
  echo "               min, nom, max: ihp-sg13g2.min/nom/max.magic.rules"
  echo "               The kit has no extraction corner at 125 C or -40 C and no separate C-worst"
  echo "               and RC-worst sets; max goes with slow and min with fast."
  echo "netlist        supply pins on every instance; fill cells left out, antenna diodes and tie cells kept"
  echo "sdc            the constraints as read on the final database, functional mode with scan_en at 0"
  echo
  printf "%-64s  %10s  %s\n" sha256 bytes file
  for file in $files; do
    printf "%-64s  %10d  %s\n" "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$(stat -c %s "$out/$file")" "$file"
  done
} > "$out/MANIFEST.txt"

if ! head -n 1 "$out/clock_report.txt" | grep -q "8_final.odb"; then
  echo "handoff: note: the clock report is not of the final database ($(head -n 1 "$out/clock_report.txt"))" >&2
fi
echo "hand-off in $out: $(echo "$files" | wc -l) files and MANIFEST.txt"
