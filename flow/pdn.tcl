source [file dirname [info script]]/common.tcl

load_stage $flow_dir/3_scan.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# TopMetal1 straps are the block's supply pins. Metal1 rails meet them through
# the full via stack, and Metal2 to Metal5 stay free for signals elsewhere.
set rail_width 0.44
set top_width 2.2
set top_pitch 75.6
set top_offset 13.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# Metal5 straps cross the macros' upright Metal4 supply pins. The VDD! pins
# cover only the 38.8 um next to the pin edge, so a VDD and VSS pair repeats
# every 16 um to land on them in either orientation.
set sram_width 2.0
set sram_spacing 4.0
set sram_pitch 16.0
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -spacing $sram_spacing -pitch $sram_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect
check_supplies

# every macro supply pin on the grid
set block [ord::get_db_block]
set stream [open $report_dir/pdn.txt w]
foreach net {VDD VSS} {
  utl::teeStringBegin
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
  set messages [utl::teeStringEnd]
  puts $stream "check_power_grid $net: [string trim $messages]"
  if { [regexp {PSM-00(38|39|69)} $messages] } {
    utl::error FLW 30 "$net grid has unconnected shapes or instances"
  }
}
# Metal4 to Metal5 vias that land inside each macro supply pin's extent
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set extent [$iterm getBBox]
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
          continue
        }
        if { [[[$box getBlockVia] getBottomLayer] getName] ne "Metal4" } {
          continue
        }
        if { [$box xMin] < [$extent xMax] && [$box xMax] > [$extent xMin] \
          && [$box yMin] < [$extent yMax] && [$box yMax] > [$extent yMin] } {
          incr vias
        }
      }
    }
    puts $stream [format "%-40s %-10s %4d vias" [$inst getName] [$mterm getName] $vias]
    if { $vias == 0 } {
      utl::error FLW 31 "[$inst getName]/[$mterm getName] has no via to the grid"
    }
  }
}
close $stream

write_stage 4_pdn
