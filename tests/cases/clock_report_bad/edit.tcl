# The interpolator's clock gate is moved from its trunk tap to the south-west
# corner of the core, so its wire from the tap is left unbuffered and its
# region arrives late. The clock report must name the miss.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *interp* [$inst getName]] } {
    $inst setLocation [$core xMin] [$core yMin]
  }
}
