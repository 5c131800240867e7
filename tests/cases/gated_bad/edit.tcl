# deliberate fault: the adaptation region's flops are taken off their clock
# gate and hung on the gate's own clock input, so they count as ungated
set gate [[ord::get_db_block] findInst u_cg_adapt.u_cell]
set clock_in [[$gate findITerm CLK] getNet]
set gated [[$gate findITerm GCLK] getNet]
set moved 0
foreach iterm [$gated getITerms] {
  if { [$iterm getInst] eq $gate } {
    continue
  }
  $iterm disconnect
  $iterm connect $clock_in
  incr moved
}
puts "sinks moved off the adapt gate: $moved"
