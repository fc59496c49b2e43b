source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl

set round $::env(ECO_ROUND)
load_design $::env(ECO_INPUT)
# The SDC sets the port budgets at the clock arrival of a reference register that it picks from
# the session's timing, so the extraction is read first. Read before it, on timing without wires,
# the pick fell on a register clocked about 60 ps after the mean at SS (run eco-4), and the
# plane*_ready paths came out worst at -92.3 ps where sign-off found -65.8 ps inside the block.
# With both corners loaded the pick is still a compromise between them (a weakness in the README).
# The extraction is read for each corner. Read once, the fast corner kept a lighter wire load
# (net9330: 290.4 ps of slew at FF here, 321.7 ps in sign-off, study sl-2).
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage eco${round}_routed
report_worst_slack -min >> $::env(REPORT_DIR)/eco${round}_routed.rpt

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco%d: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $round $setup_slack $hold_slack $slew_misses $cap_misses]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco$round: nothing to repair"
  exit 3
}
# A setup miss alone does not start the routed ECO unless ECO_FOR_SETUP is 1: in run signoff-13
# its repair took setup from -37.7 to -19.2 ps on its estimates, but the block routed again read
# -34.7 ps, 3.0 ps gained for 4,231 s of the flow's time.
if {!$::env(ECO_FOR_SETUP) && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco$round: setup misses alone, left to sign-off (ECO_FOR_SETUP is 0)"
  exit 3
}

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

# a master's layout without its Vt: a swap between L and SL keeps every pin shape
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

# the routed state
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair on the extracted parasitics, with placement estimates for the nets that repair changes.
# On a routed block the resizer builds buffer trees from global routes, which the router keeps
# only for unrouted nets (RSZ-0074, or a crash in the global router), so the block is reported
# unrouted while repair runs.
estimate_parasitics -placement
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
rename design_is_routed design_is_routed_block
proc design_is_routed {args} {
  return 0
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# masters of every cell, so that a setup call can be undone
proc masters {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}
proc restore {cells} {
  set undone 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [[$inst getMaster] getName] ne [dict get $cells $name]} {
      replace_cell $name [dict get $cells $name]
      incr undone
    }
  }
  return $undone
}
proc changed {cells} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [[$inst getMaster] getName] ne [dict get $cells $name]} {
      incr count
    }
  }
  return $count
}
proc read_extraction {} {
  estimate_parasitics -placement
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# Setup is repaired by Vt swaps first, which keep every cell where it is and its wires as they
# are, then by sizing. Buffers and clones would move cells and reroute their neighbours' nets,
# which cost more slack than they won in run signoff-5.
# Each call is judged on the extraction read again, and undone when it leaves the worst setup
# slack lower, or the same with more negative slack in total. The resizer's own figures mislead
# here, since it gives every net that it touches a placement estimate: in study eco-inc-4 the Vt
# swaps read -24.8 ps in the session and -85.3 ps on the extraction, and the sizing call after
# them took the extraction from -85.3 to -39.2 ps. The extraction is exact for a swapped or
# resized cell but too pessimistic on the nets that repair_design split. Pin swaps are skipped,
# because the extraction no longer fits a swapped net (STA-1651).
foreach {label options} {
  "Vt swap" {-sequence vt_swap}
  sizing {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
} {
  read_extraction
  set cells [masters]
  set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap {*}$options
  set estimated [sta::time_sta_ui [sta::worst_slack_cmd max]]
  read_extraction
  set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  if {$wns_after < $wns_before || ($wns_after == $wns_before && $tns_after < $tns_before)} {
    set undone [restore $cells]
    read_extraction
    puts [format "eco%d: %s call gave setup %.1f ps (tns %.1f ps) from %.1f ps (tns %.1f ps), so %d cells are put back" \
      $round $label $wns_after $tns_after $wns_before $tns_before $undone]
  } else {
    puts [format "eco%d: %s call, setup %.1f to %.1f ps (%.1f ps on its estimates), tns %.1f to %.1f ps, %d cells" \
      $round $label $wns_before $wns_after $estimated $tns_before $tns_after [changed $cells]]
  }
}
# Hold repair stopped after one pass with 521 buffers and hold still at -102.5 ps (RSZ-0064,
# run signoff-6), so it is called again while each call gains.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
# the kit's hold buffers, as in repair_hold
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_[lindex $::env(VT_TAGS) 0]]
unset_dont_use $delay_cells
for {set call 1} {$call <= 4} {incr call} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco%d: hold repair call %d, %.1f to %.1f ps" $round $call $hold_before $hold_after]
  if {$hold_after >= $::env(ECO_HOLD_MARGIN) || $hold_after < $hold_before + 1.0} break
  set hold_before $hold_after
}
set_dont_use $delay_cells
rename design_is_routed ""
rename design_is_routed_block design_is_routed
join_stations
report_stage eco${round}_repaired
puts [format "eco%d: after repair, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_worst_slack -min >> $::env(REPORT_DIR)/eco${round}_repaired.rpt

# unchanged cells stay where they are while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# only nets on new, resized or moved cells, and nets whose pins changed, are routed again
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} continue
  incr changed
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco$round: $changed new, resized or moved cells, [dict size $touched] of [llength [$block getNets]] nets to route again"
set counts [open $::env(ECO_OUTPUT).touched w]
puts $counts [dict size $touched]
close $counts
write_db $::env(ECO_OUTPUT)
