# the chain reorder on a database where one SI pin is left open, which it must refuse
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_order.tcl

load_design $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst $::env(FAULT_FLOP)]
if {$flop eq "NULL"} {
  error "fault: no flop $::env(FAULT_FLOP)"
}
[$flop findITerm SI] disconnect
puts "fault: SI of $::env(FAULT_FLOP) left open"
order_scan_chains
