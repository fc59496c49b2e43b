source $::env(FLOW_DIR)/setup.tcl

load_design $::env(ECO_INPUT)
set block [ord::get_db_block]

# An untouched pin beside a new or moved cell can lose its access point (DRT-1231 in run
# signoff-5). The wires of the instances that the router named in an earlier attempt are
# taken off, so their access is computed afresh.
set cleared 0
set names [split [string trim $::env(ECO_CLEAR_INSTS)]]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_route: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "eco_route: wires of $cleared nets taken off at [llength $names] named instances"

# a plain global route takes only the nets without wires
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -or_seed $::env(DROUTE_SEED) -verbose 1
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}
global_connect
write_db $::env(ECO_OUTPUT)
