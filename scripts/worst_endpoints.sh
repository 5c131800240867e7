#!/bin/bash
# worst ten setup and hold endpoints of a sign-off run, from its slack rows
# usage: scripts/worst_endpoints.sh build/signoff/NAME NAME
set -euo pipefail

out=$1
name=$2

for corner in slow_1p08V_125C fast_1p32V_m40C; do
  if [ ! -s "$out/timing/func/$corner/sta.tsv" ]; then
    echo "WORST ENDPOINTS FAIL: no $out/timing/func/$corner/sta.tsv" >&2
    exit 1
  fi
done

rows() {
  local kind=$1 corner=$2
  local lines
  lines=$(grep -P "^slack\t$kind\t" "$out/timing/func/$corner/sta.tsv" | sort -t$'\t' -k5,5g | head -10 || true)
  if [ -z "$lines" ]; then
    echo "WORST ENDPOINTS FAIL: no $kind slack rows at $corner" >&2
    exit 1
  fi
  echo "$lines" | awk -F'\t' '{ printf "  %+.4f ns  %-9s %-60s from %s\n", $5, $3, $6, $7 }'
}

echo "worst ten endpoints of $name in functional mode, from the slack rows of sign-off's timing/func/CORNER/sta.tsv (scripts/worst_endpoints.sh)"
echo
echo "setup and recovery, slow_1p08V_125C"
rows max slow_1p08V_125C
echo
echo "hold and removal, fast_1p32V_m40C"
rows min fast_1p32V_m40C
