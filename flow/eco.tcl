source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl

load_design $::env(BUILD_DIR)/routed.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $::env(BUILD_DIR)/routed.spef
report_stage eco_routed
report_worst_slack -min >> $::env(REPORT_DIR)/eco_routed.rpt

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the routed state
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# repair on the extracted parasitics, with placement estimates for the nets that repair changes
# on a routed block the resizer builds buffer trees from global routes, which the router keeps
# only for unrouted nets (RSZ-0074, or a crash in the global router), so the block is reported
# unrouted while repair runs
estimate_parasitics -placement
read_spef $::env(BUILD_DIR)/routed.spef
rename design_is_routed design_is_routed_block
proc design_is_routed {args} {
  return 0
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
rename design_is_routed ""
rename design_is_routed_block design_is_routed
join_stations
report_stage eco_repaired

# unchanged cells stay where they are while the new and resized ones are legalized
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, resized or moved cells, and nets whose pins changed (pin swaps), are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# a cell beside a new or moved one can lose the router's access to its pins (DRT-1231 on an
# untouched flop's D pin in run signoff-5), so the nets of the cells next to them are routed again too
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [$box yMin]" $inst
}
set neighbours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin}]
  foreach step {-1 0 1} {
    set key "[expr {$column + $step}] [$box yMin]"
    if {![dict exists $bins $key]} continue
    foreach other [dict get $bins $key] {
      dict set neighbours [$other getName] $other
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new or resized cells, [dict size $touched] of [llength [$block getNets]] nets routed again"

# a plain global route takes only the nets without wires; detailed_route then sweeps the whole die
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -or_seed $::env(DROUTE_SEED) -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
write_stage eco
