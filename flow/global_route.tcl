source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl

# the tree stage's database with its taps balanced on a first global route (flow/tap_balance.tcl)
load_design $::env(BUILD_DIR)/tap_balanced.odb
# The SDC sets the port budgets at the clock arrival of a reference register that it picks from
# the session's timing, so it is read on estimated wires, as the tree stage left them.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# routing resources
# M2 and M3 carry the cells' pin access, so they are held back more than the upper layers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_report {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_$name.rpt
}

pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/congestion_global_route.rpt
estimate_parasitics -global_routing
report_stage routed_estimate

# repair on the global routes, at both corners, with the fanout limit of global placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
# fanout buffers sized here without margin ended 238 ps over the slew limit at SS once routed (run signoff-4)
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
route_report repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
route_report repair_timing
estimate_parasitics -global_routing

# Hold again on the global routes, which show the tree's wires that the tree stage estimated:
# hold read -67.1 ps here after the tree stage's repair to its margins (run gr-h1).
repair_hold $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_SCAN_HOLD_MARGIN)
route_report repair_hold
estimate_parasitics -global_routing

# Slew is repaired again on the final global routes. signoff-12 ended the stage with 40 pins over
# the limit on its own estimates after setup and hold repair and the incremental routes, and 62 of
# the 70 routed misses read over the margin there (study slew-1).
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
join_stations
route_report repair_slew
check_placement -verbose
estimate_parasitics -global_routing
set last_route repair_slew
# Setup once more after hold and slew repair, which cost the worst path 66 ps in
# signoff-18 (-44.4 ps after the first setup repair, -110.4 ps at the end of the stage).
# Buffers are not removed, so that the hold buffers stay.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffer_removal
  route_report repair_timing2
  estimate_parasitics -global_routing
  set last_route repair_timing2
}
# Hold again after that setup repair, which sizes up and swaps the cells that hold repair had
# slowed: signoff-24 ended the stage 38.8 ps short of hold on the plane3_ready port paths.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ROUTE_HOLD_MARGIN)} {
  repair_hold $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_SCAN_HOLD_MARGIN)
  route_report repair_hold2
  estimate_parasitics -global_routing
  set last_route repair_hold2
}
# again where the incremental routes left a pin over the limit, up to three rounds, before the
# check below stops the stage: signoff-18 stopped with 28 pins after one such round
foreach round {2 3 4} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} break
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  join_stations
  route_report repair_slew$round
  check_placement -verbose
  estimate_parasitics -global_routing
  set last_route repair_slew$round
}

report_stage global_route
report_worst_slack -min >> $::env(REPORT_DIR)/global_route.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT_DIR)/global_route.rpt
report_clock_skew >> $::env(REPORT_DIR)/global_route.rpt
write_stage global_route

# overflow stops the flow here, with the database written for a look: the router writes
# its congestion markers only where a layer overflows
set markers $::env(REPORT_DIR)/congestion_$last_route.rpt
if {[file exists $markers] && [file size $markers] > 0} {
  error "global_route: overflow remains, markers in $markers"
}
puts "global_route: no overflow"
check_electrical global_route
