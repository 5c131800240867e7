#!/bin/bash
# Usage: scripts/check_taps.sh PD_TAPS NETLIST BENCH_DIR
# The level is PD_TAPS taps deep: its synthesized NETLIST holds the five
# SRAMs of the interpolator, framer and capture units and one gain SRAM for
# each tap (u_pd.tap[m].u_tap.u_gain, m below PD_TAPS), and every bench log
# in BENCH_DIR (run.*.log) reports PD_TAPS from the ID register. The last
# line is TAPS PASS or TAPS FAIL; a missing file fails.
set -u
taps=${1:-}
netlist=${2:-}
bench=${3:-}
failed=0
fail() { echo "FAIL  $*"; failed=1; }

case $taps in
  2|3|4) ;;
  *) echo "TAPS FAIL: PD_TAPS '$taps' is not 2 to 4"; exit 1 ;;
esac

# SRAM instances, one a line: MASTER INSTANCE (
if [ ! -s "$netlist" ]; then
  fail "no netlist $netlist"
else
  srams=$(grep -cE '^ *RM_IHPSG13_1P_[0-9x]+_c2_bm_bist +[^ ]+ +\(' "$netlist")
  expected=$((5 + taps))
  if [ "$srams" -eq "$expected" ]; then
    echo "PASS  $srams SRAM instances in $netlist"
  else
    fail "$srams SRAM instances in $netlist, $expected expected at PD_TAPS $taps"
  fi
  for m in $(seq 0 5); do
    found=$(grep -cE "^ *RM_IHPSG13_1P_512x32_c2_bm_bist +\\\\u_pd\.tap\[$m\]\.u_tap\.u_gain\.u_macro +\(" "$netlist")
    if [ $m -lt $taps ] && [ "$found" -ne 1 ]; then
      fail "gain SRAM of tap $m not in $netlist"
    elif [ $m -ge $taps ] && [ "$found" -ne 0 ]; then
      fail "gain SRAM of tap $m in $netlist, beyond PD_TAPS $taps"
    elif [ $m -lt $taps ]; then
      echo "PASS  gain SRAM u_pd.tap[$m].u_tap.u_gain.u_macro"
    fi
  done
fi

# bench logs
logs=$(ls "$bench"/run.*.log 2>/dev/null)
if [ -z "$logs" ]; then
  fail "no bench log run.*.log in $bench"
else
  for log in $logs; do
    reported=$(grep -oE 'PD_TAPS [0-9]+$' "$log" | head -n 1 | cut -d' ' -f2)
    if [ -z "$reported" ]; then
      fail "$(basename "$log") reports no PD_TAPS"
    elif [ "$reported" != "$taps" ]; then
      fail "$(basename "$log") reports PD_TAPS $reported, $taps expected"
    else
      echo "PASS  $(basename "$log") reports PD_TAPS $reported"
    fi
  done
fi

if [ $failed -eq 0 ]; then
  echo "TAPS PASS: PD_TAPS $taps"
else
  echo "TAPS FAIL: not PD_TAPS $taps"
  exit 1
fi
