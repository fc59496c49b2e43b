# registers on the data ports: the first behind each data input and the last before each output
proc port_register_sides {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|ahb_clk|core_rst_n|ahb_rst_n|scan_en|test_mode|scan_in)} $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }

  set input_side {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin direction] eq "input"} {
      dict set input_side [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  set output_side {}
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[get_property $pin direction] eq "output"} {
      dict set output_side [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return [list [dict keys $input_side] [dict keys $output_side]]
}

proc port_registers {} {
  lassign [port_register_sides] input_side output_side
  return [lsort -unique [concat $input_side $output_side]]
}

proc clock_pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# each register clock pin's arrival and slew at the slow corner, keyed by instance and pin
proc clock_pin_timing {clock} {
  set timing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set timing [clock_pin_key $iterm] \
      [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] [$iterm getNet]]
  }
  return $timing
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the gate or port above a clock net, through the tree's buffers and inverters
proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# a pin's place, or its instance's where the pin has no shape
proc sink_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A leaf buffer or clock gate gets a second one of the same size, fed from the same nets, which
# takes the half of the sinks on the far side of the leaf's spread. Returns 1 if the leaf was split.
proc split_leaf {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set buffer [net_driver $net]
  if {$buffer eq ""} { return 0 }
  set master [[$buffer getMaster] getName]
  if {[string match BUF* $master]} {
    set output Y
  } elseif {[string match ICG* $master]} {
    set output GCLK
  } else {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [sink_location $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 4} { return 0 }

  # halves at the median of the longer side of the sinks' box; the far half moves
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set origin [lindex [$buffer getLocation] [expr {$axis - 1}]]
  if {abs([lindex $low 0 $axis] - $origin) < abs([lindex $high end $axis] - $origin)} {
    set moving $high
  } else {
    set moving $low
  }

  set index 0
  while {[$block findInst "[$buffer getName]_split$index"] ne "NULL" ||
         [$block findNet "${name}_split$index"] ne "NULL"} {
    incr index
  }
  set new_buffer [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$index"]
  set new_net [odb::dbNet_create $block "${name}_split$index"]
  $new_net setSigType CLOCK
  # a gate's clone takes its clock, enable and test enable
  foreach iterm [$buffer getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$new_buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  [$new_buffer findITerm $output] connect $new_net
  set sum_x 0
  set sum_y 0
  foreach sink $moving {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $new_net
    incr sum_x $x
    incr sum_y $y
  }
  $new_buffer setLocation [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]
  $new_buffer setPlacementStatus PLACED
  # the first buffer goes to the middle of the half that stays
  set sum_x 0
  set sum_y 0
  set staying [expr {$moving eq $high ? $low : $high}]
  foreach sink $staying {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $buffer setLocation [expr {$sum_x / [llength $staying]}] [expr {$sum_y / [llength $staying]}]
  return 1
}

# slow leaves
# A leaf whose slowest clock pin is over the limit is split. A gate's own leaf is split too: in
# signoff-24 one ICGx5 leaf of 13 registers over 28 um reached 67.2 ps at TT once routed.
proc split_slow_leaves {clock slew_limit} {
  set block [ord::get_db_block]
  set leaves {}
  dict for {key entry} [clock_pin_timing $clock] {
    lassign $entry arrival slew net
    set name [$net getName]
    if {![dict exists $leaves $name] || $slew > [dict get $leaves $name]} {
      dict set leaves $name $slew
    }
  }

  set split 0
  dict for {name worst} $leaves {
    if {$worst <= $slew_limit} continue
    incr split [split_leaf [$block findNet $name]]
  }
  puts [format "clock: %d leaves of %s over %.0f ps split" $split $clock $slew_limit]
}

# port registers at the mean arrival
# The port budgets count from the mean clock arrival, so a port register far from it costs
# setup on one side and hold buffers on the other. Each one beyond the tolerance moves to the
# leaf within the radius whose sinks arrive nearest the mean, up to a leaf size.
proc balance_port_registers {clock tolerance radius max_sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set timing [clock_pin_timing $clock]

  set sum 0.0
  set leaf_sum {}
  set leaf_pins {}
  dict for {key entry} $timing {
    lassign $entry arrival slew net
    set sum [expr {$sum + $arrival}]
    dict lappend leaf_pins [$net getName] $arrival
  }
  set mean [expr {$sum / [dict size $timing]}]

  set leaves {}
  set leaf_size {}
  set leaf_domain {}
  dict for {name arrivals} $leaf_pins {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set domain [clock_domain $net]
    dict set leaf_domain $name $domain
    lappend leaves [list $net $average $domain {*}[$driver getLocation]]
    dict set leaf_size $name [sink_count $net]
  }

  set off 0
  set moved 0
  foreach name [port_registers] {
    set inst [$block findInst $name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[dict exists $timing [clock_pin_key $iterm]]} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq ""} continue
    set error [expr {[lindex [dict get $timing [clock_pin_key $clock_pin]] 0] - $mean}]
    if {abs($error) <= $tolerance} continue
    incr off

    # A register moves only to a leaf below the same clock gate, or the same free-running
    # root, because another leaf would change when it loads. The wire from a leaf buffer adds
    # about 0.5 ps a micron at the slow corner.
    set current [[$clock_pin getNet] getName]
    if {![dict exists $leaf_domain $current]} continue
    set domain [dict get $leaf_domain $current]
    lassign [$inst getLocation] x y
    set best ""
    set best_error $error
    foreach leaf $leaves {
      lassign $leaf net average leaf_domain_name leaf_x leaf_y
      if {$leaf_domain_name ne $domain} continue
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$distance > $radius || [dict get $leaf_size [$net getName]] >= $max_sinks} continue
      set predicted [expr {$average - $mean + 0.5 * $distance}]
      if {abs($predicted) < abs($best_error)} {
        set best $net
        set best_error $predicted
      }
    }
    if {$best eq ""} continue
    set old [$clock_pin getNet]
    if {[dict exists $leaf_size [$old getName]]} {
      dict incr leaf_size [$old getName] -1
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr leaf_size [$best getName]
    incr moved
  }
  puts [format "clock: mean arrival %.1f ps, %d port registers beyond %.0f ps, %d moved" $mean $off $tolerance $moved]
}

# early port registers behind a delay
# A port register that no leaf of its own gate brings near the mean, and that is clocked early,
# is hung with the others of its leaf on a short chain of tree buffers from that leaf. Each
# buffer adds about one stage of the tree (step, in ps at the slow corner). A late register is
# left as it is: no leaf of its gate is earlier within reach.
# Registers are judged on their late arrival, as the port skew limit judges them, and a register
# gets only as many buffers as keep it short of the mean (the count is rounded down). Input-side
# registers were once judged on their early arrival, a tenth below the late one, so that the
# plane*_ready paths into the dispatch counters met setup; that put them behind two or three
# buffers, up to 81.3 ps after the mean at SS (run signoff-13). The dispatch now takes
# port_ready through one multiplexer (design review, case G10), so those paths need no delay.
proc delay_early_port_registers {clock tolerance step} {
  set block [ord::get_db_block]
  set timing [clock_pin_timing $clock]
  set sum 0.0
  dict for {key entry} $timing {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [dict size $timing]}]

  # early registers grouped by leaf and by the number of buffers that brings them nearest the
  # mean without passing it
  set groups {}
  set early 0
  foreach name [port_registers] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set key [clock_pin_key $iterm]
      if {![dict exists $timing $key]} continue
      set error [expr {[lindex [dict get $timing $key] 0] - $mean}]
      if {$error >= -$tolerance} continue
      incr early
      set stages [expr {min(3, int(floor(-$error / $step)))}]
      if {$stages < 1} continue
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      dict lappend groups "[$net getName] $stages" $iterm
    }
  }

  set buffers 0
  set delayed 0
  dict for {group pins} $groups {
    lassign $group name stages
    set net [$block findNet $name]
    set master [[net_driver $net] getMaster]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [sink_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set input $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index 0
      # The buffer's name differs from its net's: a netlist cannot hold both under one name, and
      # the ECO's SPEF read 239 such nets without their wires (run signoff-8).
      while {[$block findInst "${name}_port_delaybuf$index"] ne "NULL" ||
             [$block findNet "${name}_port_delay$index"] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master "${name}_port_delaybuf$index"]
      set output [odb::dbNet_create $block "${name}_port_delay$index"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
      incr buffers
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $input
      incr delayed
    }
  }
  puts [format "clock: mean arrival %.1f ps, %d port registers early by over %.0f ps, %d hung behind %d delay buffers" \
          $mean $early $tolerance $delayed $buffers]
}

# wide leaves
# A leaf whose sinks spread over more than the span (half perimeter, um) is split the same way.
# The placer spreads the registers of one clock gate, and a leaf over 80 um of them routed at
# twice the tree's estimate (run signoff-6).
proc split_wide_leaves {clock span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  dict for {key entry} [clock_pin_timing $clock] {
    dict set leaves [[lindex $entry 2] getName] 1
  }
  set split 0
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [sink_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 4} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$width <= $span} continue
    incr split [split_leaf $net]
  }
  puts [format "clock: %d leaves of %s wider than %.0f um split" $split $clock $span]
}

# trunk taps at one arrival, on the global routes
# The tree stage places the H-tree's nodes at the middle of their boxes and times its wires at
# M5's RC, where its branches look alike. Their global routes differ: in run signoff-13 the
# left half's branch nets detoured up to 109 um for a 31 um hop, and the registers below the
# left taps arrived 70 to 90 ps after those of the right half at sign-off (own check of the
# final SPEF: 419.7 and 440.6 ps against 366.0 and 350.7 ps). A tap whose registers arrive on
# the global routes more than half a step before the target is fed through a short chain of
# trunk buffers at its own place; the target is a high percentile of the taps' mean arrivals,
# since a late tap cannot be made early.
proc tap_sink_keys {tap timing} {
  set keys {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set key [clock_pin_key $iterm]
      if {[dict exists $timing $key]} {
        lappend keys $key
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $keys
}

proc balance_trunk_taps {clock levels step percentile max_stages} {
  set block [ord::get_db_block]
  set timing [clock_pin_timing $clock]
  # A tap that the tree stage split has siblings of the same input net (name_split0,
  # name_split0_split1, ...); a tap is judged and delayed with all of them. The first version
  # took the named tap alone, and in signoff-13's tree 8,273 of 12,958 registers sit below such
  # siblings (run signoff-14 ran with that version).
  set pattern "^(clkbuf_trunk_${clock}_h(_\[0-9\]+)\{$levels\})(_split\[0-9\]+)*\$"
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> base]} {
      dict lappend members $base $inst
    }
  }
  set taps {}
  dict for {base insts} $members {
    set keys {}
    foreach inst $insts {
      lappend keys {*}[tap_sink_keys $inst $timing]
    }
    if {[llength $keys] == 0} continue
    set sum 0.0
    foreach key $keys {
      set sum [expr {$sum + [lindex [dict get $timing $key] 0]}]
    }
    lappend taps [list $insts [expr {$sum / [llength $keys]}] [llength $keys]]
  }
  if {[llength $taps] == 0} {
    error "clock: no trunk taps of $clock found"
  }
  set means [lsort -real [lmap tap $taps {lindex $tap 1}]]
  set target [lindex $means [expr {min([llength $means] - 1, int($percentile / 100.0 * [llength $means]))}]]

  set buffers 0
  set delayed 0
  foreach tap $taps {
    lassign $tap insts mean count
    set stages [expr {min($max_stages, int(round(($target - $mean) / $step)))}]
    if {$stages < 1} continue
    set inst [lindex $insts 0]
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUF)]
    lassign [$inst getLocation] x y
    set net $input
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index 0
      while {[$block findInst "${name}_delaybuf$index"] ne "NULL" ||
             [$block findNet "${name}_delay$index"] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master "${name}_delaybuf$index"]
      set output [odb::dbNet_create $block "${name}_delay$index"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr buffers
    }
    foreach member $insts {
      [$member findITerm A] disconnect
      [$member findITerm A] connect $net
    }
    incr delayed
  }
  puts [format "clock: %d taps of %s, mean arrivals %.1f to %.1f ps, target %.1f ps; %d taps behind %d buffers" \
          [llength $taps] $clock [lindex $means 0] [lindex $means end] $target $delayed $buffers]
}
