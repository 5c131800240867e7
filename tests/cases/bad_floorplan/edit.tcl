# turns the lower interpolator macro so that its pins face the capture pair,
# and drags one flop into the keep-out beside it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^u_interp\.u_taps1\.} [$inst getName]] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    break
  }
}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    $inst setLocation [expr { [$box xMin] + 2000 }] [expr { [$box yMin] - 3780 }]
    break
  }
}
