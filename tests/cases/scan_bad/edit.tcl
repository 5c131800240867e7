# swaps the scan inputs of the 100th and 101st flops of chain 3, so that the
# 100th shifts into itself and the chain is one flop short
set block [ord::get_db_block]

proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal] } {
      return [next_scan_input [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  utl::error FLW 60 "chain 3 breaks at net [$net getName]"
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set inputs {}
while { [llength $inputs] < 101 } {
  set iterm [next_scan_input $net]
  lappend inputs $iterm
  set net [[[$iterm getInst] findITerm Q] getNet]
}

set first [lindex $inputs 99]
set second [lindex $inputs 100]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "scan inputs swapped: [[$first getInst] getName] and [[$second getInst] getName]"
