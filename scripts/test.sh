#!/bin/bash
# The project's test command: sign-off's function checks, the flow through
# placement with its own checks, and the short simulations. Each step's log
# is under build/test; the last line counts the steps passed and failed.
set -u
cd "$(dirname "$0")/.."
out=build/test
mkdir -p "$out"
export NUM_CORES=${NUM_CORES:-8}

passed=0
failed=0
failures=""

step() {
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
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

# a check that must fail on its bad input
step_fails() {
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
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

signoff_verdict() {
  local log=$1
  shift
  signoff run signoff/inbound_tx.toml "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] && ! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "$log.full"
}

# sign-off's function checks run beside the flow
(signoff_verdict "$out/function" --only lock,design,bench,coverage,mutants --out build/test/signoff_function > "$out/function.log" 2>&1; echo $? > "$out/function.status") &
function_job=$!

step model python3 model/inbound_tx_model.py --selftest
step fourstate scripts/fourstate.sh build/test/fourstate
step latency scripts/latency.sh build/test/latency
step_fails latency_bad "LATENCY FAIL" scripts/latency.sh build/test/latency_bad +limit=9
step capture_phase scripts/capture_phase.sh
step_fails capture_phase_bad "CAPTURE PHASE FAIL" scripts/capture_phase.sh rtl -f tests/cases/capture_phase_bad/plusargs.txt
step flow make flow BUILD=build/flow NUM_CORES=$NUM_CORES
step early signoff_verdict "$out/early" --early build/flow/5_place.odb --out build/test/signoff_early
step floorplan_bad make check_floorplan_bad BUILD=build/flow
step gated_share env FLOP_DB=$PWD/build/flow/5_place.odb FLOP_REPORT=$PWD/$out/flops_place.txt FLOW_DIR=$PWD/build/flow \
  openroad -exit -no_init -threads 4 scripts/flop_report.tcl
step_fails gated_bad "GATED SHARE FAIL" env FLOP_EDIT=tests/cases/gated_bad/edit.tcl FLOP_REPORT=$PWD/$out/flops_bad.txt \
  FLOW_DIR=$PWD/build/flow openroad -exit -no_init -threads 4 scripts/flop_report.tcl
step scan_shift scripts/scan_shift.py --out build/test/scan_shift
step_fails scan_shift_bad "SCAN SHIFT FAIL" scripts/scan_shift.py --edit tests/cases/scan_bad/edit.tcl --out build/test/scan_bad

wait $function_job
if [ "$(cat "$out/function.status" 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "PASS signoff function"
else
  failed=$((failed + 1))
  failures="$failures signoff_function"
  echo "FAIL signoff function"
fi
grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "$out/function.log" | sed 's/^/    /'

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
