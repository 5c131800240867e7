#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "usage: scripts/handoff_read.sh OUT" >&2
  exit 2
fi
out=$(realpath -m "$1")
work=${out}_work/readback
threads=${NUM_CORES:-8}
report=$out/readback.txt
stdcell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
[ -d "$out" ] || { echo "handoff_read: no folder $out" >&2; exit 1; }
rm -rf "$work"
mkdir -p "$work"
rm -f "$report"

failures=0
reads=0
say() {
  echo "$*" | tee -a "$report"
}
# names a file of the hand-off's work folder relative to the hand-off
# folder's parent (the build folder), so the report names no machine's path
rel() {
  local path=$1 base
  base=$(dirname "$out")
  echo "${path#$base/}"
}
read_ok() {
  reads=$((reads + 1))
  say "READ  $*"
}
read_fail() {
  failures=$((failures + 1))
  say "FAIL  $*"
}

# Takes the READ, FAIL and NOTE lines of a tool's log, and fails the view if
# the tool stopped without a verdict.
collect() {
  local view=$1 log=$2 status=$3
  local lines
  lines=$(grep -E '^(READ|FAIL|NOTE) ' "$log")
  if [ -z "$lines" ] || { [ "$status" -ne 0 ] && ! grep -q '^FAIL ' <<< "$lines"; }; then
    read_fail "$view: tool ended with status $status and no verdict, see $(rel "$log")"
    return
  fi
  while IFS= read -r line; do
    case $line in
      READ\ *) read_ok "${line#READ }" ;;
      FAIL\ *) read_fail "${line#FAIL }" ;;
      NOTE\ *) say "NOTE  ${line#NOTE }" ;;
    esac
  done <<< "$lines"
}

say "read-back of the hand-off folder $(basename "$out") of the build folder"

# manifest
expected="inbound_tx.gds inbound_tx.lef inbound_tx_slow.lib inbound_tx_typ.lib inbound_tx_fast.lib inbound_tx.v
  inbound_tx_patterns.spef inbound_tx_slow.spef inbound_tx_fast.spef inbound_tx_min.spef inbound_tx_nom.spef inbound_tx_max.spef
  inbound_tx_func.sdc inbound_tx_shift.sdc scan_chains.txt clock_report.txt"
for file in $expected MANIFEST.txt; do
  [ -s "$out/$file" ] || read_fail "$file: missing or empty, not read"
done
if [ -s "$out/MANIFEST.txt" ]; then
  listed=$(awk '/^[0-9a-f]{64} / { print $3 }' "$out/MANIFEST.txt" | sort)
  present=$(cd "$out" && find -L . -type f ! -name MANIFEST.txt ! -name readback.txt | sed 's|^\./||' | sort)
  mismatched=0
  while read -r hash size file; do
    if [ ! -f "$out/$file" ] || [ "$(stat -L -c %s "$out/$file")" != "$size" ] ||
        [ "$(sha256sum "$out/$file" | cut -d' ' -f1)" != "$hash" ]; then
      read_fail "MANIFEST.txt: $file does not match its size or sha256"
      mismatched=1
    fi
  done < <(awk '/^[0-9a-f]{64} / { print $1, $2, $3 }' "$out/MANIFEST.txt")
  unlisted=$(comm -13 <(echo "$listed") <(echo "$present") | tr '\n' ' ')
  [ -z "$unlisted" ] || read_fail "MANIFEST.txt: files not listed: $unlisted"
  if [ $mismatched -eq 0 ] && [ -z "$unlisted" ]; then
    read_ok "MANIFEST.txt: $(echo "$listed" | wc -l) files match their sizes and sha256, $(grep -m1 "^run " "$out/MANIFEST.txt" | tr -s " "), $(grep -m1 "^commit " "$out/MANIFEST.txt" | tr -s " ")"
  fi
fi

# gds and lef in klayout
cat > "$work/layout.py" << 'EOF'
import os
import sys

import klayout.db as db

out, work = sys.argv[1], sys.argv[2]
design = "inbound_tx"
edge_tolerance = 2.0
lef_size = None

try:
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_labels = True
    config.produce_pins = True
    config.produce_obstructions = True
    layout.read(os.path.join(out, design + ".lef"), options)
    names = [cell.name for cell in layout.each_cell()]
    if names != [design]:
        raise ValueError("macros %s, expected %s alone" % (names, design))
    macro = layout.cell(design)
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    box = macro.dbbox_per_layer(outline) if outline is not None else db.DBox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        raise ValueError("macro %s has no size" % design)
    lef_size = box

    # pins by side and layer, from their labels
    sides = {}
    supplies = {}
    pins = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith(".LABEL"):
            continue
        layer = info.name[: -len(".LABEL")]
        for shape in macro.shapes(index).each():
            if not shape.is_text():
                continue
            name = shape.text_string
            x, y = shape.text_dpos.x, shape.text_dpos.y
            pins.append(name)
            if name in ("VDD", "VSS"):
                supplies.setdefault(layer, []).append(name)
                continue
            if x <= box.left + edge_tolerance:
                side = "west"
            elif x >= box.right - edge_tolerance:
                side = "east"
            elif y <= box.bottom + edge_tolerance:
                side = "south"
            elif y >= box.top - edge_tolerance:
                side = "north"
            else:
                side = "inside"
            sides[(side, layer)] = sides.get((side, layer), 0) + 1
    if not sides:
        raise ValueError("no signal pins")
    with open(os.path.join(work, "lef_pins.txt"), "w") as stream:
        stream.write("\n".join(sorted(pins)) + "\n")
    counts = ", ".join("%s %s %d" % (side, layer, count) for (side, layer), count in sorted(sides.items()))
    supply_text = ", ".join("%s on %s (%d shapes)" % ("/".join(sorted(names)), layer,
                            sum(1 for item in macro.shapes(layout.find_layer(db.LayerInfo(layer + ".PIN"))).each()))
                            for layer, names in sorted(supplies.items()))
    print("READ lef inbound_tx.lef: macro %s, %.2f x %.2f um, %d signal pins (%s), supplies %s" % (
        design, box.width(), box.height(), sum(sides.values()), counts, supply_text or "none"))
    if "inside" in [side for side, layer in sides]:
        print("FAIL lef inbound_tx.lef: signal pins away from every edge")
    extent = macro.dbbox()
    if not box.contains(extent.p1) or not box.contains(extent.p2):
        print("NOTE lef inbound_tx.lef: shapes reach %s, beyond the macro's %s" % (extent, box))
except Exception as error:
    print("FAIL lef inbound_tx.lef: %s" % str(error).splitlines()[0])

try:
    layout = db.Layout()
    layout.read(os.path.join(out, design + ".gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ValueError("top cells %s, expected %s alone" % (tops, design))
    top = layout.top_cell()
    box = top.dbbox()
    layers = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    print("READ gds inbound_tx.gds: top cell %s, %d cells, box %s um, %d layers with shapes" % (
        design, layout.cells(), box, len(layers)))
    if lef_size is not None and box != lef_size:
        print("NOTE gds inbound_tx.gds: box %s differs from the LEF outline %s" % (box, lef_size))
except Exception as error:
    print("FAIL gds inbound_tx.gds: %s" % str(error).splitlines()[0])
EOF
if [ -s "$out/inbound_tx.lef" ] || [ -s "$out/inbound_tx.gds" ]; then
  "$PYTHON_EXE" "$work/layout.py" "$out" "$work" > "$work/layout.log" 2>&1
  collect layout "$work/layout.log" $?
fi

# liberty, each file alone
cat > "$work/liberty.tcl" << 'EOF'
set file $::env(LIBERTY)
if { [catch { read_liberty $file } message] } {
  puts "FAIL liberty [file tail $file]: [lindex [split $message \n] 0]"
  exit 1
}
set library [lindex [get_libs *] 0]
set cells [get_lib_cells [get_name $library]/*]
if { [llength $cells] != 1 || [get_name [lindex $cells 0]] ne "inbound_tx" } {
  puts "FAIL liberty [file tail $file]: cells [get_name $cells], expected inbound_tx alone"
  exit 1
}
set cell [lindex $cells 0]
set names {}
foreach pin [get_lib_pins [get_name $library]/inbound_tx/*] {
  if { ![$pin is_bus] } {
    lappend names [get_name $pin]
  }
}
set arcs [llength [$cell timing_arc_sets]]
set stream [open $::env(PINS) w]
puts $stream [join [lsort $names] \n]
close $stream
puts "READ liberty [file tail $file]: library [get_name $library], cell inbound_tx, [llength $names] pins, $arcs timing arc sets"
EOF
for corner in slow typ fast; do
  [ -s "$out/inbound_tx_$corner.lib" ] || continue
  LIBERTY=$out/inbound_tx_$corner.lib PINS=$work/lib_${corner}_pins.txt \
    sta -no_init -no_splash -threads "$threads" -exit "$work/liberty.tcl" > "$work/liberty_$corner.log" 2>&1
  collect liberty_$corner "$work/liberty_$corner.log" $?
done

# netlist with the kit's Liberty, then parasitics and constraints
cat > "$work/netlist.tcl" << 'EOF'
set view $::env(VIEW)
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
if { [catch { read_verilog $::env(NETLIST) ; link_design inbound_tx } message] } {
  puts "FAIL netlist inbound_tx.v: [lindex [split $message \n] 0]"
  exit 1
}
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
if { $view eq "netlist" } {
  set stream [open $::env(PORTS) w]
  puts $stream [join [lsort $ports] \n]
  close $stream
  set macros [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]
  puts "READ netlist inbound_tx.v: top inbound_tx, [llength $ports] ports, [llength [get_cells *]] instances, $macros SRAMs, linked with [file tail [lindex $::env(LIBERTY_FILES) 0]] and the SRAM models"
}

# parasitics
# Clock load cells leave their outputs open, so their drivers have no net to
# annotate. Every other unannotated driver fails the read.
set spef $::env(SPEF)
if { [catch { read_spef $spef } message] } {
  puts "FAIL spef [file tail $spef]: [lindex [split $message \n] 0]"
  exit 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set open_outputs 0
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  if { $name in {VDD VSS} } {
    incr open_outputs
  } elseif { ![catch { get_pins $name } pin] && [llength $pin] == 1 && [$pin net] eq "NULL" } {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  puts "FAIL spef [file tail $spef]: [llength $missing] drivers not annotated, first [lrange $missing 0 3]"
  exit 1
}
if { $view ne "sdc" } {
  puts "READ spef [file tail $spef]: every driven net annotated ($open_outputs drivers with no net: open clock load outputs and supply ports)"
}
if { $view ne "sdc" } {
  exit 0
}

# constraints
set sdc $::env(SDC)
set name [file tail $sdc]
sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
if { $status } {
  puts "FAIL sdc $name: [lindex [split $message \n] 0]"
  exit 1
}
set misses [regexp -all -line {STA-0(34[5-9]|35[01]|36[3-7]|47[0-4])\M} $text]
if { $misses > 0 } {
  puts "FAIL sdc $name: $misses constraints match nothing"
  exit 1
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $::env(CHECKS)
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $::env(CHECKS)
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained {}
foreach line [split $text \n] {
  set item [string trim $line]
  if { $item ne "" && ![string match "Warning*" $item] && $item ni {VDD VSS} } {
    lappend unconstrained $item
  }
}
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "READ sdc $name: clocks [join $clocks {, }], worst setup $setup ns, worst hold $hold ns with [file tail [lindex $::env(LIBERTY_FILES) 0]] and [file tail $spef], [llength $unconstrained] unconstrained endpoints besides the supply ports"
if { [llength $unconstrained] > 0 } {
  puts "NOTE sdc $name: unconstrained [lrange $unconstrained 0 5]"
}
EOF

# the SDC must stand alone
for mode in func shift; do
  sdc=$out/inbound_tx_$mode.sdc
  [ -s "$sdc" ] || continue
  refers=$(grep -nE '^\s*(source|read_|open|exec|include)\b|::env|\[file ' "$sdc" | head -n 2 | tr '\n' ' ')
  [ -z "$refers" ] || read_fail "sdc inbound_tx_$mode.sdc: refers to another file or the environment: $refers"
done

netlist=$out/inbound_tx.v
if [ -s "$netlist" ]; then
  srams=$(grep -oE '^\s*RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u)
  liberty() {
    local files="$stdcell_dir/sg13g2_stdcell_$1.lib"
    local master
    for master in $srams; do
      files="$files $sram_dir/${master}_$2.lib"
    done
    echo "$files"
  }
  slow=$(liberty slow_1p08V_125C slow_1p08V_125C)
  typ=$(liberty typ_1p20V_25C typ_1p20V_25C)
  fast=$(liberty fast_1p32V_m40C fast_1p32V_m55C)
  sessions="netlist:patterns:slow: spef:slow:slow: spef:fast:fast: spef:min:fast: spef:nom:typ: spef:max:slow: sdc:patterns:slow:func sdc:patterns:slow:shift"
  for session in $sessions; do
    IFS=: read -r view rc corner mode <<< "$session"
    spef=$out/inbound_tx_$rc.spef
    name=${view}_$rc${mode:+_$mode}
    if [ ! -s "$spef" ] || { [ -n "$mode" ] && [ ! -s "$out/inbound_tx_$mode.sdc" ]; }; then
      continue
    fi
    VIEW=$view LIBERTY_FILES="${!corner}" NETLIST=$netlist PORTS=$work/netlist_ports.txt SPEF=$spef \
      SDC=$out/inbound_tx_$mode.sdc CHECKS=$work/checks_$mode.txt \
      sta -no_init -no_splash -threads "$threads" -exit "$work/netlist.tcl" > "$work/$name.log" 2>&1
    collect "$name" "$work/$name.log" $?
    warnings=$(grep -c "^Warning 201: .* port VDD not found\|^Warning 201: .* port VSS not found" "$work/$name.log")
    if [ "$view" = netlist ] && [ "$warnings" -gt 0 ]; then
      say "NOTE  netlist inbound_tx.v: $warnings supply connections have no pin in the standard cell Liberty and are ignored in timing"
    fi
  done
fi

# one interface in every view
# A Liberty view may hold the supplies as pg_pin groups, which are no pins, so
# the timing models are compared on the signal ports.
if [ -s "$work/netlist_ports.txt" ]; then
  for pins in lef_pins lib_slow_pins lib_typ_pins lib_fast_pins; do
    [ -s "$work/$pins.txt" ] || continue
    supplies='^$'
    [ "$pins" = lef_pins ] || supplies='^(VDD|VSS)$'
    ports=$(grep -vE "$supplies" "$work/netlist_ports.txt" | sort)
    difference=$(diff <(echo "$ports") <(grep -vE "$supplies" "$work/$pins.txt" | sort) | grep '^[<>]' | head -n 4 | tr '\n' ' ')
    if [ -n "$difference" ]; then
      read_fail "ports: $pins differ from the netlist's: $difference"
    else
      read_ok "ports: $pins match the netlist's $(echo "$ports" | wc -l) ports"
    fi
  done
fi

for mode in func shift; do
  if [ -s "$work/checks_$mode.txt" ]; then
    say ""
    say "report_checks, $mode mode"
    sed 's/^/    /' "$work/checks_$mode.txt" | tee -a "$report" > /dev/null
  fi
done
say ""
if [ $failures -gt 0 ]; then
  say "READBACK FAIL: $reads read, $failures failed (tool logs in $(rel "$work"))"
  exit 1
fi
say "READBACK PASS: $reads read"
