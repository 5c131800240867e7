# CTRL bit 2 made to hold its value for ever: its D pin moves to its own
# output, so no net of the release is the write strobe of all four bits
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_csr.ctrl\\\[2\\\]*} [$inst getName]] && [[$inst getMaster] isSequential] } {
    set d [$inst findITerm D]
    $d disconnect
    $d connect [[$inst findITerm Q] getNet]
  }
}
