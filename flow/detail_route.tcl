source $::env(FLOW_DIR)/setup.tcl

load_design $::env(BUILD_DIR)/global_route.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "detail_route: the database has no global routes"
}

# the routing layers are set_routing_layers' of the settings
# the markers of every pass are kept, to show where the router spends its passes
detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(DROUTE_END_ITER) -or_seed $::env(DROUTE_SEED) -verbose 1

# asap7's technology LEF has no antenna rules, so check_antennas has nothing to find; it runs for the record
check_antennas -report_file $::env(REPORT_DIR)/detail_route_antennas.rpt

if {![design_is_routed]} {
  error "detail_route: nets are left unrouted"
}
write_stage routed
