#!/bin/bash
# make signoff: the whole sign-off run of the level (LEVEL, inbound_tx by
# default) on the final database and GDS, then the project's own checks on
# the same build. SIGNOFF_ARGS adds options to
# the sign-off run, such as --record. Each check's log is under
# BUILD/checks; the last line counts the checks passed and failed.
set -u
cd "$(dirname "$0")/.."
build=${1:-build/flow}
level=${LEVEL:-inbound_tx}
out=$build/checks
mkdir -p "$out"
start_all=$(date +%s)

passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|PASS|FAIL" "$out/$name.log" | tail -n 40 | sed 's/^/    /'
}

# a check that must fail on its bad input
check_fails() {
  local name=$1
  local says=$2
  shift 2
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name: passed on a bad input ($(( $(date +%s) - start )) s)"
  elif grep -q "$says" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: fails on its bad input ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name: failed without '$says' ($(( $(date +%s) - start )) s)"
  fi
}

# only SIGNOFF PASS counts as signed off
signoff_whole() {
  signoff run signoff/$level.toml --out build/signoff/$level ${SIGNOFF_ARGS:-} | tee "$out/signoff.full"
  grep -q "^SIGNOFF PASS" "$out/signoff.full"
}

# the stricter antenna deck on the GDS (scripts/antenna_strict.sh) runs
# beside sign-off; its verdict is read at the end
# (the GDS's top cell is inbound_tx at both levels, flow/gds.py)
(scripts/antenna_strict.sh $build/8_final.gds inbound_tx $out/antenna_strict 2 > "$out/antenna_strict_run.log" 2>&1;
  echo $? > "$out/antenna_strict.status") &
antenna_job=$!

check signoff signoff_whole
# the clock report reads sign-off's own extraction at each corner
check clock_report env SDC_FILES="${SDC_FILES:-constraints/func.sdc}" CLOCK_DB=$PWD/$build/8_final.odb \
  CLOCK_SPEF="$PWD/build/signoff/$level/parasitics/CORNER_*.spef" \
  FLOW_DIR=$PWD/$build openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/clock_report.tcl
check_fails clock_report_bad "^MISS u_cg_interp" env SDC_FILES="${SDC_FILES:-constraints/func.sdc}" \
  CLOCK_DB=$PWD/$build/8_final.odb CLOCK_SPEF="$PWD/build/signoff/$level/parasitics/CORNER_*.spef" \
  CLOCK_EDIT=tests/cases/clock_report_bad/edit.tcl FLOW_DIR=$PWD/$build openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/clock_report.tcl
# the MSB toggle's offset at the synchronizers keeps two sixteenths at every FB_PHASE
check msb_offset env SDC_FILES="${SDC_FILES:-constraints/func.sdc}" MSB_DB=$PWD/$build/8_final.odb \
  MSB_SPEF="$PWD/build/signoff/$level/parasitics/CORNER_*.spef" \
  FLOW_DIR=$PWD/$build openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/msb_offset.tcl
check_fails msb_offset_bad "MSB OFFSET FAIL" env SDC_FILES="${SDC_FILES:-constraints/func.sdc}" MSB_DB=$PWD/$build/8_final.odb \
  MSB_SPEF="$PWD/build/signoff/$level/parasitics/CORNER_*.spef" MSB_EDIT=tests/cases/msb_offset_bad/edit.tcl \
  FLOW_DIR=$PWD/$build openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/msb_offset.tcl
check gated_share env FLOP_DB=$PWD/$build/8_final.odb FLOP_REPORT=$PWD/$out/flops_final.txt \
  FLOW_DIR=$PWD/$build openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/flop_report.tcl
check floorplan env CHECK_DB=$PWD/$build/5_place.odb FLOW_DIR=$PWD/$build \
  openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/check_floorplan.tcl
check floorplan_final env CHECK_DB=$PWD/$build/8_final.odb FLOW_DIR=$PWD/$build \
  openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/check_floorplan.tcl
check_fails floorplan_final_bad "FAIL  no signal wire above" env CHECK_DB=$PWD/$build/8_final.odb \
  CHECK_EDIT=tests/cases/route_layer_bad/edit.tcl FLOW_DIR=$PWD/$build \
  openroad -exit -no_init -threads ${NUM_CORES:-8} scripts/check_floorplan.tcl
# each routed ECO pass handed on no routes worse than its start
check eco_passes python3 scripts/eco_passes.py $build/reports
check scan_shift scripts/scan_shift.py --odb $build/8_final.odb --report $build/reports/scan_chains.txt --out $out/scan_shift
# the derivative is as many taps deep as its level names: SRAMs in its
# synthesized netlist and PD_TAPS in its bench logs (scripts/check_taps.sh)
if [ "$level" != inbound_tx ]; then
  check taps scripts/check_taps.sh "${PD_TAPS:-}" $build/1_synth.v build/signoff/$level/bench
fi
check latency scripts/latency.sh $out/latency
wait $antenna_job
check antenna_strict test "$(cat "$out/antenna_strict.status" 2>/dev/null)" = 0
grep -E "^(OVER|STAND|gates|ANTENNA|deck)" "$out/antenna_strict_run.log" | sed 's/^/    /'
check fourstate scripts/fourstate.sh $out/fourstate

[ -n "$failures" ] && echo "failed:$failures"
echo "make signoff took $(( $(date +%s) - start_all )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
