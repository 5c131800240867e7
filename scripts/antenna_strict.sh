#!/bin/bash
# The stricter antenna check of a GDS: the kit's antenna deck in the reading
# of sign-off's closing notes for ihp-sg13g2, where a diode or a driver
# counts only from the metal that joins it to the gate, run in KLayout and
# judged by scripts/antenna_strict.py (a ratio up to 220 against the limit
# of 200 may stand).
#   scripts/antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
# The deck is made at run time in OUT_DIR from the kit's own, by the edit
# that those notes give, and is not kept in the repository. A missing deck,
# an edit that does not take, a KLayout run that fails or stops short, or a
# report that can't be read fails the check.
set -u -o pipefail
gds=$1
top=$2
out=$3
threads=${4:-4}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# KLayout reads the paths from the deck's folder: make them absolute
out=$(realpath "$out")
gds=$(realpath -m "$gds")
if [ ! -f "$deck_dir/antenna.drc" ] || [ ! -f "$gds" ]; then
  echo "ANTENNA STRICT FAIL: no deck at $deck_dir or no GDS at $gds"
  exit 1
fi
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the three edits must have taken
if ! grep -q "put('has_diode', 0)" "$out/strict.drc" \
   || ! grep -q '{ "d" => diode, var =>' "$out/strict.drc" \
   || ! grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc"; then
  echo "ANTENNA STRICT FAIL: the edit of the kit's deck did not take"
  exit 1
fi
rm -f "$out/antenna.lyrdb"
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
     -rd threads="$threads" > "$out/klayout.log" 2>&1; then
  tail -n 20 "$out/klayout.log"
  echo "ANTENNA STRICT FAIL: KLayout stopped"
  exit 1
fi
# the deck's last rule must have run
if ! grep -q "Executing rule Ant.i" "$out/klayout.log"; then
  echo "ANTENNA STRICT FAIL: the deck did not reach its last rule"
  exit 1
fi
echo "deck run in $(( $(date +%s) - start )) s on $threads threads"
python3 "$(dirname "$0")/antenna_strict.py" "$out/antenna.lyrdb"
