#!/bin/bash
# The project's test command: sign-off's function checks, the flow through
# placement with its own checks, and the short simulations; for the
# derivative inbound_tx_pd3, its design, bench and coverage checks, its synthesis,
# its tap-depth check, which a two-tap build must fail, and the early
# sign-off on its synthesized netlist. Each step's log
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
  local config=signoff/inbound_tx.toml
  if [ "$1" = "--config" ]; then
    config=$2
    shift 2
  fi
  signoff run $config "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] && ! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "$log.full"
}

# the verdict of a check run in the background: NAME.status holds its exit
# status and NAME.log its output
background_verdict() {
  local name=$1
  local title=$2
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS $title"
  else
    failed=$((failed + 1))
    failures="$failures ${title// /_}"
    echo "FAIL $title"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "$out/$name.log" | sed 's/^/    /'
}

# sign-off's function checks run beside the flow
(signoff_verdict "$out/function" --only lock,design,bench,coverage,mutants --out build/test/signoff_function > "$out/function.log" 2>&1; echo $? > "$out/function.status") &
function_job=$!

# the derivative inbound_tx_pd3: its design, bench and coverage checks (the
# coverage runs take the extra bench at PD_TAPS 3), and its
# synthesis for the tap-depth check
(signoff_verdict "$out/function_pd3" --config signoff/inbound_tx_pd3.toml --only design,bench,coverage --out build/test/signoff_pd3 \
  > "$out/function_pd3.log" 2>&1; echo $? > "$out/function_pd3.status") &
function_pd3_job=$!
(make synth LEVEL=inbound_tx_pd3 BUILD=build/pd3 NUM_CORES=$NUM_CORES > "$out/synth_pd3.log" 2>&1; echo $? > "$out/synth_pd3.status") &
synth_pd3_job=$!

step model python3 model/inbound_tx_model.py --selftest
step pin_table python3 scripts/pin_table.py tests/cases/pin_table/good.lef
step_fails pin_table_bad "touches no edge" python3 scripts/pin_table.py tests/cases/pin_table/bad.lef
step eco_passes python3 scripts/eco_passes.py tests/cases/eco_passes/good
step_fails eco_passes_bad "a larger miss than its start" python3 scripts/eco_passes.py tests/cases/eco_passes/bad
step fourstate scripts/fourstate.sh build/test/fourstate
step latency scripts/latency.sh build/test/latency
step_fails latency_bad "LATENCY FAIL" scripts/latency.sh build/test/latency_bad +limit=9
# the stricter antenna check must report the bare gate of its case (ratio
# 400) and not the one with a diode
antenna_strict_case() {
  "${PYTHON_EXE:-python3}" tests/cases/antenna_strict_bad/make_gds.py build/test/antenna_bad.gds &&
    scripts/antenna_strict.sh build/test/antenna_bad.gds antenna_bad build/test/antenna_strict_bad 2
}
step_fails antenna_strict_bad "^OVER  Ant.b 400.0 from Metal1 .* bare " antenna_strict_case
step_fails antenna_strict_bad_guarded_absent "^gates over 220 or other rules: 1;" antenna_strict_case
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

# inbound_tx's netlist is that of the recorded figures (runs relayout-7 and relayout-9),
# whatever the checkout's folder; release 2.2's (release 2.1's netlist, run
# tx-route-1) was ac7b179eb07d6efc5c7351d3986760c4b1fd799581ceb563f0fa7d9f59d26181
step netlist_recorded scripts/netlist_sum.sh build/flow/1_synth.v de66e798824bbc7382adcfc3b7dadc33c88685fc0c9b64f687d2daf78a015177
# a two-tap build fails the checks that show the derivative's three taps
step_fails floorplan_taps_bad "FAIL  gain macro of tap 2 present" env CHECK_DB=$PWD/build/flow/5_place.odb FLOW_DIR=$PWD/build/flow PD_TAPS=3 \
  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

wait $function_job
step_fails taps_bad "TAPS FAIL" scripts/check_taps.sh 3 build/flow/1_synth.v build/test/signoff_function/bench
wait $function_pd3_job $synth_pd3_job
step synth_pd3 test "$(cat "$out/synth_pd3.status" 2>/dev/null)" = 0
step taps_pd3 scripts/check_taps.sh 3 build/pd3/1_synth.v build/test/signoff_pd3/bench
step early_pd3 signoff_verdict "$out/early_pd3" --config signoff/inbound_tx_pd3.toml --early build/pd3/1_synth.v \
  --out build/test/signoff_early_pd3
background_verdict function_pd3 "signoff function inbound_tx_pd3"
background_verdict function "signoff function"

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
