#!/bin/sh
# Interpolator-to-DAC latency: Icarus with the kit's cell and SRAM models, three bursts
# at three phase offsets; fails unless the latency is fixed, within its limit, and the burst is on time.
set -e
cd "$(dirname "$0")/.."
out=${1:-build/latency}
[ $# -gt 0 ] && shift
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
# the level's design description (DESIGN_JSON, design.json by default): its
# files and defines
design=${DESIGN_JSON:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
defines=$(python3 -c 'import json, sys; print(" ".join("-D%s=%s" % item for item in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$design")
echo "design $design, defines: ${defines:-none}"
iverilog -g2012 -DFUNCTIONAL $defines -s latency_tb -o "$out/latency.vvp" \
  $files tb/latency_tb.sv $cells \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "LATENCY FAIL compile"; exit 1; }
vvp -n "$out/latency.vvp" "$@" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | tail -5
grep -q "^LATENCY PASS" "$out/sim.log"
