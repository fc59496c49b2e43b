# Vt ECO on the routed database, ahead of the timing ECO: cells change only between Vt flavours, whose
# layouts differ in their Vt layers alone (every pin shape and obstruction is the same in the L, R
# and SL LEFs), so every wire stays valid and no net is routed again.
# Setup: repair_timing with Vt swaps only, then cells on the data path of an endpoint below the
# margin move to the next faster Vt (R to L, L to SL), timed on the extraction. Hold: cells on the
# data path of an endpoint below the margin move to the next slower Vt of the flow's libraries (SL
# to L, L to R) where the setup slack at their output is over a guard, and keep the setup margin
# there after the swap. A step that leaves setup or hold worse than before it is undone.
source $::env(FLOW_DIR)/setup.tcl

load_design $::env(ECO_INPUT)
# the extraction is read before the SDC, as in the ECO (flow/eco.tcl says why)
# The extraction is read for each corner. Read once, the fast corner kept a lighter wire load
# (net9330: 290.4 ps of slew at FF here, 321.7 ps in sign-off, study sl-2).
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc setup_ps {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc hold_ps {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

# a master's layout without its Vt, and its name in another Vt
proc footprint {name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} base
  return $base
}
proc vt_of {name} {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { return $vt }
  return ""
}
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
    set master [dict get $cells $name]
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell $name $master
      incr undone
    }
  }
  return $undone
}
proc changed {from to} {
  set count 0
  dict for {name master} $to {
    if {[dict get $from $name] ne $master} { incr count }
  }
  return $count
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set start [masters]
set start_pins [net_pins]
set setup0 [setup_ps]
set hold0 [hold_ps]
set slew0 [sta::max_slew_violation_count]
puts [format "eco_vt: before, setup %.1f ps, hold %.1f ps, %d slew misses" $setup0 $hold0 $slew0]

# Port registers late on the clock. Sign-off holds each register on a port path within 5% of the
# period of the mean clock arrival of all registers at every corner. The tree stage places them
# within PORT_SKEW_TOLERANCE, but the trunk taps balanced at global route move them: in
# signoff-19, 7 of 2,032 arrived up to 58.1 ps after the mean at SS, against 55.55 ps. A clock pin
# that arrives more than VT_ECO_PORT_TOLERANCE after the mean has its clock driver swapped to SL,
# and where that is not enough the driver's own driver, up to three levels up the tree; a swap
# changes no wire. The setup and hold steps below then see the new clock.
source $::env(FLOW_DIR)/clock_balance.tcl
proc port_clock_errors {clock names} {
  set block [ord::get_db_block]
  set timing [clock_pin_timing $clock]
  set sum 0.0
  dict for {key entry} $timing {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [dict size $timing]}]
  set errors {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set key [clock_pin_key $iterm]
      if {[dict exists $timing $key]} {
        lappend errors [list $iterm [expr {[lindex [dict get $timing $key] 0] - $mean}]]
      }
    }
  }
  return $errors
}
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} { return [$inst findITerm A] }
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  return ""
}
set port_tolerance $::env(VT_ECO_PORT_TOLERANCE)
set port_names [port_registers]
set port_swaps 0
foreach {clock levels} $::env(CLOCK_TRUNK_LEVELS) {
  set worst_before -1e9
  foreach entry [port_clock_errors $clock $port_names] {
    set worst_before [expr {max($worst_before, [lindex $entry 1])}]
  }
  for {set level 1} {$level <= 3} {incr level} {
    set drivers {}
    set late 0
    foreach entry [port_clock_errors $clock $port_names] {
      lassign $entry iterm error
      if {$error <= $port_tolerance} continue
      incr late
      # the driver this many levels up the tree from the clock pin
      set net [$iterm getNet]
      set driver ""
      for {set step 1} {$step <= $level && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set input [clock_input $driver]
        if {$input eq ""} {
          set driver ""
          break
        }
        set net [$input getNet]
      }
      if {$driver ne ""} {
        dict set drivers [$driver getName] 1
      }
    }
    if {$late == 0} break
    foreach name [dict keys $drivers] {
      set master [[[$block findInst $name] getMaster] getName]
      if {[vt_of $master] ne "L"} continue
      set target "[footprint $master]_ASAP7_75t_SL"
      if {[$db findMaster $target] eq "NULL"} continue
      replace_cell $name $target
      incr port_swaps
    }
  }
  set worst_after -1e9
  set late 0
  foreach entry [port_clock_errors $clock $port_names] {
    set worst_after [expr {max($worst_after, [lindex $entry 1])}]
    if {[lindex $entry 1] > $port_tolerance} { incr late }
  }
  puts [format "eco_vt: port registers of %s, latest %.1f to %.1f ps after the mean, %d over %.0f ps" \
    $clock $worst_before $worst_after $late $port_tolerance]
}
puts "eco_vt: $port_swaps clock drivers of port registers swapped to SL"

# Slow leaves. Sign-off holds register clock pins to 60 ps of slew at TT, which the flow does not
# load, and the tree stage splits slow leaves on placement estimates, which the routes can exceed.
# A leaf driver with a clock pin over VT_ECO_CLOCK_SLEW at SS moves to SL, which drives the same
# wires harder, and the setup and hold steps below see the new clock.
proc slow_clock_pins {limit} {
  set pins {}
  foreach {clock levels} $::env(CLOCK_TRUNK_LEVELS) {
    dict for {key entry} [clock_pin_timing $clock] {
      lassign $entry arrival slew net
      if {$slew > $limit} {
        lappend pins [list $key $slew $net]
      }
    }
  }
  return $pins
}
set clock_slew_limit $::env(VT_ECO_CLOCK_SLEW)
set slow_pins [slow_clock_pins $clock_slew_limit]
set worst_before 0.0
set leaf_drivers {}
foreach entry $slow_pins {
  lassign $entry key slew net
  set worst_before [expr {max($worst_before, $slew)}]
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set leaf_drivers [$driver getName] 1
  }
}
set leaf_swaps 0
foreach name [dict keys $leaf_drivers] {
  set master [[[$block findInst $name] getMaster] getName]
  if {[vt_of $master] ne "L"} continue
  set target "[footprint $master]_ASAP7_75t_SL"
  if {[$db findMaster $target] eq "NULL"} continue
  replace_cell $name $target
  incr leaf_swaps
}
set worst_after 0.0
set slow_after [slow_clock_pins $clock_slew_limit]
foreach entry $slow_after {
  set worst_after [expr {max($worst_after, [lindex $entry 1])}]
}
puts [format "eco_vt: %d clock pins over %.0f ps at SS (worst %.1f ps), %d leaf drivers swapped to SL, %d pins over after (worst %.1f ps)" \
  [llength $slow_pins] $clock_slew_limit $worst_before $leaf_swaps [llength $slow_after] $worst_after]

# Vt swaps for setup; the resizer works on a routed block only while the block is reported
# unrouted (RSZ-0074), as in the ECO, and a swap changes no net. While it works it gives the nets of
# a swapped cell placement estimates, so after each call the extraction is read again, which is
# exact here since no wire changed: in run signoff-11 the stage read -28.7 ps after one call on the
# mixed parasitics where the final stage read -47.7 ps. A call is repeated while it gains 1 ps,
# and one that loses is undone.
proc read_extraction {} {
  estimate_parasitics -placement
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_extraction
for {set call 1} {$call <= $::env(VT_ECO_SETUP_CALLS)} {incr call} {
  set cells [masters]
  set setup_before [setup_ps]
  set hold_before [hold_ps]
  rename design_is_routed design_is_routed_block
  proc design_is_routed {args} {
    return 0
  }
  # pin swaps would move a net to another pin of its cell, whose wire then ends at the old one
  repair_timing -setup -setup_margin $::env(VT_ECO_SETUP_MARGIN) -repair_tns 100 -sequence "vt_swap" \
    -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down
  rename design_is_routed ""
  rename design_is_routed_block design_is_routed
  # The Vt swap move can also take another size (INVx6 to INVx8 in study vt-6), whose pins
  # differ from the routes: each such cell is put back to its own master.
  set resized 0
  dict for {name master} [masters] {
    if {![dict exists $cells $name]} continue
    set old [dict get $cells $name]
    if {$master ne $old && [footprint $master] ne [footprint $old]} {
      replace_cell $name $old
      incr resized
    }
  }
  if {$resized > 0} {
    puts "eco_vt: setup call $call resized $resized cells, which are put back"
  }
  set estimated [setup_ps]
  read_extraction
  set setup_after [setup_ps]
  set hold_after [hold_ps]
  if {$setup_after < $setup_before || $hold_after < min(0.0, $hold_before)} {
    set undone [restore $cells]
    read_extraction
    puts [format "eco_vt: setup call %d gave setup %.1f ps and hold %.1f ps, so %d cells are swapped back" \
      $call $setup_after $hold_after $undone]
    break
  }
  puts [format "eco_vt: setup call %d, setup %.1f to %.1f ps (%.1f ps on its estimates), hold %.1f to %.1f ps, %d cells" \
    $call $setup_before $setup_after $estimated $hold_before $hold_after [changed $cells [masters]]]
  if {$setup_after >= $::env(VT_ECO_SETUP_MARGIN) || $setup_after < $setup_before + 1.0} break
}

# Vt swaps for setup on the extraction itself, one cell at a time along each path below the margin.
# The resizer's calls above time the nets of what they touch on placement estimates, on which the
# block can read clean while the extraction misses: in signoff-20 the third call read +6.6 ps on
# its estimates, over the 5 ps margin, and so swapped nothing, while the extraction read -8.2 ps.
# Here each cell of a missing path's data path, from its endpoint back to the launching register,
# moves to the next faster Vt of the flow's libraries (R to L, L to SL) where the hold slack at its
# output is at least the hold margin; a swap is kept only if the endpoint gains, the hold slack at
# the cell's output stays at or over the hold margin and the block's worst hold slack does not fall.
# A swap changes no wire, so the extraction stays exact and the timing is read on it throughout.
set faster {R L L SL}
set setup_margin $::env(VT_ECO_SETUP_MARGIN)
set hold_margin $::env(VT_ECO_HOLD_MARGIN)
set before_setup [masters]
set setup_start [setup_ps]
set hold_start [hold_ps]
set setup_swaps 0
set setup_unmet 0
# the data path's output pins are taken before any swap, as in the hold step below
set setup_candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set outputs {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin instance] eq "NULL"} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} break
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
    if {[[$inst getMaster] isSequential]} break
  }
  lappend setup_candidates [list [$path_end pin] $outputs]
}
foreach candidate $setup_candidates {
  lassign $candidate endpoint outputs
  foreach pin $outputs {
    set slack [get_property $endpoint slack_max]
    if {$slack >= $setup_margin} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set vt [vt_of $master]
    if {![dict exists $faster $vt]} continue
    set target "[footprint $master]_ASAP7_75t_[dict get $faster $vt]"
    if {[$db findMaster $target] eq "NULL"} continue
    if {[get_property $pin slack_min] < $hold_margin} continue
    set hold_before [hold_ps]
    replace_cell [$pin instance] $target
    if {[get_property $endpoint slack_max] <= $slack || [get_property $pin slack_min] < $hold_margin \
          || [hold_ps] < $hold_before} {
      replace_cell [$pin instance] $master
      continue
    }
    incr setup_swaps
  }
  if {[get_property $endpoint slack_max] < $setup_margin} {
    incr setup_unmet
  }
}
puts "eco_vt: [llength $setup_candidates] endpoints under the $setup_margin ps setup margin, $setup_unmet stay under it"
read_extraction
set setup_end [setup_ps]
set hold_end [hold_ps]
if {$setup_end < $setup_start || $hold_end < min(0.0, $hold_start)} {
  puts [format "eco_vt: setup swaps on the extraction gave setup %.1f ps and hold %.1f ps, so %d cells are swapped back" \
    $setup_end $hold_end [restore $before_setup]]
  read_extraction
} else {
  puts [format "eco_vt: setup swaps on the extraction, setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d cells" \
    $setup_start $setup_end $hold_start $hold_end $setup_swaps]
}

# Vt swaps for hold, one cell at a time along each path below the margin
set slower {SL L L R}
set margin $::env(VT_ECO_HOLD_MARGIN)
set guard $::env(VT_ECO_SETUP_GUARD)
set before_hold [masters]
set setup2 [setup_ps]
set hold2 [hold_ps]
set swaps 0
set unmet 0
# Each path's endpoint and the output pins of its data path are taken before any swap, since a
# swap updates the timing graph and leaves the found paths dangling (a crash in run vt-2). A
# path's pins run from its endpoint back to the clock source: the data path ends where a register's
# output is reached. The launching register comes last, for an endpoint that its data path's swaps
# leave under the margin, such as a scan link from QN straight to the next SI (signoff-15's worst
# hold miss); the capture register keeps its Vt. Slack properties of pins are in the SDC's unit, ps.
set candidates {}
foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set outputs {}
  set launch {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin instance] eq "NULL"} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} break
    if {[[$inst getMaster] isSequential]} {
      set launch $pin
      break
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  lappend candidates [list [$path_end pin] $outputs $launch]
}
foreach candidate $candidates {
  lassign $candidate endpoint outputs launch
  if {$launch ne ""} {
    lappend outputs $launch
  }
  foreach pin $outputs {
    if {[get_property $endpoint slack_min] >= $margin} break
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set vt [vt_of $master]
    if {![dict exists $slower $vt]} continue
    set target "[footprint $master]_ASAP7_75t_[dict get $slower $vt]"
    if {[$db findMaster $target] eq "NULL"} continue
    if {[get_property $pin slack_max] < $guard} continue
    replace_cell [$pin instance] $target
    if {[setup_ps] < $setup2 || [get_property $pin slack_max] < $::env(VT_ECO_SETUP_MARGIN)} {
      replace_cell [$pin instance] $master
      continue
    }
    incr swaps
  }
  if {[get_property $endpoint slack_min] < $margin} {
    incr unmet
  }
}
puts "eco_vt: $unmet endpoints stay under the $margin ps hold margin"
read_extraction
set setup3 [setup_ps]
set hold3 [hold_ps]
if {$setup3 < $setup2 || $hold3 < $hold2} {
  puts [format "eco_vt: hold swaps gave setup %.1f ps and hold %.1f ps, so %d cells are swapped back" \
    $setup3 $hold3 [restore $before_hold]]
  read_extraction
} else {
  puts [format "eco_vt: hold swaps, hold %.1f to %.1f ps, setup %.1f to %.1f ps, %d cells" \
    $hold2 $hold3 $setup2 $setup3 $swaps]
}

# make test-eco-vt changes the database here (tests/cases/eco_vt_*.tcl) to see the checks below
# refuse it
if {[info exists ::env(VT_ECO_FAULT)]} {
  source $::env(VT_ECO_FAULT)
}

# the stage changes Vt flavours only: no cell is added, removed or given another layout
set end [masters]
if {[dict size $end] != [dict size $start]} {
  puts "eco_vt: the cell count changed from [dict size $start] to [dict size $end]"
  exit 1
}
dict for {name master} $end {
  if {[footprint $master] ne [footprint [dict get $start $name]]} {
    puts "eco_vt: $name changed layout from [dict get $start $name] to $master"
    exit 1
  }
}
if {[net_pins] ne $start_pins} {
  puts "eco_vt: a net's pins changed"
  exit 1
}
puts [format "eco_vt: after, setup %.1f ps, hold %.1f ps, %d slew misses, %d cells in another Vt" \
  [setup_ps] [hold_ps] [sta::max_slew_violation_count] [changed $start $end]]
write_db $::env(ECO_OUTPUT)
