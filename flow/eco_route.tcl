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

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# A plain global route takes only the nets without wires, those that the ECO touched or made;
# the others keep their guides (all 1,972 sampled nets of signoff-8's ECO, run eco-5).
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt

# After an ECO of thousands of nets, routing only the touched nets stopped on DRT-1231 in every
# attempt (runs signoff-8 and eco-2, three pins in turn; run eco-4, a second ECO of 2,649 nets,
# in the first pass). Taking every signal wire off and routing the whole block again finished
# without a violation (run eco-3, whose global route was also new). Taken off after the global
# route, the untouched nets keep their guides and take nearly the routes that they had. The
# stage asks for that when an ECO touches more than ECO_REROUTE_NETS nets.
if {$::env(ECO_REROUTE_ALL)} {
  set all 0
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr all
    }
  }
  puts "eco_route: every signal wire taken off, $all nets"
}

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -or_seed $::env(DROUTE_SEED) -verbose 1
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}
global_connect
write_db $::env(ECO_OUTPUT)
