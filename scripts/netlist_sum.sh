#!/bin/bash
# Usage: scripts/netlist_sum.sh NETLIST [EXPECTED]
# Checksum of a synthesized netlist without its source-location attributes,
# which name the checkout's folder, so that equal netlists from two checkouts
# give one sum. With EXPECTED, fails unless the sums agree.
set -u
netlist=${1:-}
[ -s "$netlist" ] || { echo "NETLIST SUM FAIL: no netlist $netlist"; exit 1; }
sum=$(sed -E 's/\(\* src = "[^"]*" \*\)//' "$netlist" | sha256sum | cut -c1-64)
echo "netlist $netlist: $sum"
if [ $# -ge 2 ]; then
  if [ "$sum" = "$2" ]; then
    echo "NETLIST SUM PASS: equal to $2"
  else
    echo "NETLIST SUM FAIL: $sum, $2 expected"
    exit 1
  fi
fi
