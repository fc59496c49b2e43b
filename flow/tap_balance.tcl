# Trunk taps balanced on the global routes, in a session of its own ahead of the global route
# stage's (flow/clock_balance.tcl says why). The new buffers and nets are made on the session's
# global routes, which the estimate's own bookkeeping does not follow outside a repair command:
# in one session the repair after them stopped on EST-0104 twice in the release build. The next
# session loads the balanced database and routes it afresh.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

load_design $::env(BUILD_DIR)/cts.odb
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
report_stage tap_routes

# two passes, each routed and timed again; the router is in incremental mode before the buffers
# and nets are made, so that it follows them (made before it, they stopped detailed placement in
# the router's callback in study tb-1)
foreach pass {1 2} {
  global_route -start_incremental
  foreach {clock levels} $::env(CLOCK_TRUNK_LEVELS) {
    balance_trunk_taps $clock $levels $::env(PORT_DELAY_STEP) $::env(CLOCK_TAP_PERCENTILE) \
      $::env(CLOCK_TAP_MAX_STAGES)
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_tap_balance$pass.rpt
  estimate_parasitics -global_routing
}
report_stage tap_balance
report_clock_skew >> $::env(REPORT_DIR)/tap_balance.rpt
write_stage tap_balanced
