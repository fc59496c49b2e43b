# hold repair in two passes: functional paths first with the full margin, then the scan links
# with a smaller one, since each of the 12,104 links would otherwise take a buffer for margin alone
# the scan links are the SI pins, whose hold checks case analysis on scan_en does not remove
proc repair_hold {functional_margin scan_margin} {
  # The kit's hold buffers (HB*xp67) fall under the flow's bar on weak cells, which is meant for
  # slew. They give two to three times a BUFx2's delay at the fast corner for 0.8 to 1.4 times its
  # area, so they are let in for hold repair alone.
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_[lindex $::env(VT_TAGS) 0]]
  unset_dont_use $delay_cells
  set scan_inputs [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $functional_margin
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $scan_margin
  set_dont_use $delay_cells
  join_stations
}

# Buffers that repair puts on the through-bus port paths join their station, so they are
# legalized inside its slab. Placed outside, next to the macro column, the west station's hold
# buffers took the routing of the first column's edge and overflowed it.
proc join_stations {} {
  set block [ord::get_db_block]
  set joined 0
  set starts {}
  foreach inst [[$block findGroup station_west] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend starts west [[$inst findITerm D] getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match thru_out* [$bterm getName]]} {
      lappend starts east [$bterm getNet]
    }
  }

  # walk back from each start through the buffers and inverters that drive it
  foreach {side net} $starts {
    set group [$block findGroup station_$side]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} break
      if {[$driver getGroup] eq "NULL"} {
        $group addInst $driver
        incr joined
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "repair: $joined port-path buffers join their station"
}

# slew and capacitance at the library limits, on the session's parasitics
proc check_electrical {stage} {
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "$stage: $slew_misses slew and $cap_misses capacitance misses"
  if {$slew_misses > 0 || $cap_misses > 0} {
    error "$stage: $slew_misses slew and $cap_misses capacitance misses remain"
  }
}
