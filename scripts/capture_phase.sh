#!/bin/bash
# Capture latency across the clk_adc phase, with the synchronizer model in place of
# rtl/sync_cell.sv. Usage: scripts/capture_phase.sh [RTL_DIR] [-f PLUSARG_FILE] [+PLUSARG ...]
# SEED sets the synchronizer model's random seed (default 1). Fails unless the bench's
# last line is BENCH PASS.
set -u
cd "$(dirname "$0")/.."

rtl=rtl
if [ $# -gt 0 ] && [ "${1#[+-]}" = "$1" ]; then
  rtl=${1%/}
  shift
fi
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    -f)
      [ -r "${2:-}" ] || { echo "CAPTURE PHASE FAIL: plusarg file '${2:-}' not readable"; exit 1; }
      while read -r word; do
        [ -n "$word" ] && plusargs+=("$word")
      done < <(grep -v '^#' "$2" | tr -s ' \t' '\n\n')
      shift 2
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      echo "CAPTURE PHASE FAIL: unknown argument '$1'"
      exit 1
      ;;
  esac
done

for tool in verilator python3 make; do
  command -v $tool > /dev/null || { echo "CAPTURE PHASE FAIL: $tool not found"; exit 1; }
done
[ -d "$rtl" ] || { echo "CAPTURE PHASE FAIL: no RTL folder $rtl"; exit 1; }

# design files from design.json, taken from the RTL folder, with the synchronizer model
files=$(python3 - "$rtl" <<'EOF'
import json, os, sys
rtl = sys.argv[1]
names = []
for name in json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]:
    if name == "rtl/sync_cell.sv":
        name = "tb/sync_cell_model.sv"
    elif name.startswith("rtl/"):
        name = os.path.join(rtl, name[4:])
    if not os.path.isfile(name):
        sys.exit("missing design file %s" % name)
    names.append(name)
print(" ".join(names))
EOF
) || { echo "CAPTURE PHASE FAIL: design file list"; exit 1; }

cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
for model in $models; do
  [ -r "$model" ] || { echo "CAPTURE PHASE FAIL: kit model $model not found"; exit 1; }
done

# the level's defines (DESIGN_JSON, design.json by default)
defines=$(python3 -c 'import json, os; print(" ".join("-D%s=%s" % item for item in (json.load(open(os.environ.get("DESIGN_JSON", "design.json"))).get("defines") or {}).items()))')

echo "design ${DESIGN_JSON:-design.json}, defines: ${defines:-none}"

# one object folder for each RTL folder and set of defines, so that switching between them does not rebuild
out=build/capture_phase
tag=$(echo "$(realpath "$rtl") $defines" | md5sum | cut -c1-8)
objects=$out/obj_$tag
mkdir -p "$objects"
start=$(date +%s)
OBJCACHE= timeout 1800 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL $defines --top-module capture_phase_tb --Mdir "$objects" -o capture_phase_sim \
  $models $files tb/capture_phase_tb.sv > "$out/build_$tag.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$objects/capture_phase_sim" ]; then
  grep -E "%Error|error:" "$out/build_$tag.log" | head -20
  echo "CAPTURE PHASE FAIL: build of $rtl failed, see $out/build_$tag.log"
  exit 1
fi
built=$(date +%s)

# a run with plusargs keeps its own log
log=$out/sim_$tag.log
if [ ${#plusargs[@]} -gt 0 ]; then
  log=$out/sim_${tag}_$(echo "${plusargs[*]}" | md5sum | cut -c1-8).log
fi
timeout 1200 "$objects/capture_phase_sim" +verilator+seed+${SEED:-1} +verilator+error+limit+100000 "${plusargs[@]}" \
  > "$log" 2>&1
status=$?
grep "%Error" "$log" | head -n 20
grep -E "^(capture phase|phase|summary)" "$log"
# the simulator's own report lines start with "- "
last=$(grep -v '^- ' "$log" | tail -n 1)
echo "RTL $rtl, build $((built - start)) s, run $(( $(date +%s) - built )) s, log $log"
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "CAPTURE PHASE FAIL: last line '$last', exit status $status"
  exit 1
fi
echo "CAPTURE PHASE PASS"
