proc macro_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# the place nearest to (x, y) outside every macro and its halo
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$left - $x}] 0] [list [expr {$right - $x}] 0] \
                 [list 0 [expr {$bottom - $y}]] [list 0 [expr {$top - $y}]]]
    set moves [lmap move $moves { list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] }]
    set best [lindex [lsort -integer -index 2 $moves] 0]
    set x [expr {$x + [lindex $best 0]}]
    set y [expr {$y + [lindex $best 1]}]
  }
  return [list $x $y]
}

proc add_clock_driver {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[clear_of_macros $x $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers from (x0, y0) to (x1, y1), first along x and then along y, so that no wire between
# two of them is longer than the tree's longest wire. Returns the net at the far end.
proc clock_wire {name input x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / double($::env(CLOCK_MAX_WIRE) * $dbu))) - 1}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set net [add_clock_driver ${name}_wire$index $::env(CLOCK_TRUNK_BUF) $net [expr {round($x)}] [expr {round($y)}]]
  }
  return $net
}

# H-tree node: a buffer in the middle of its box that feeds the nodes of its four quarters
# returns the taps, each as {x0 y0 x1 y1 net}
proc build_trunk_node {name input box levels} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set master [expr {$levels == 0 ? $::env(CLOCK_TAP_BUF) : $::env(CLOCK_TRUNK_BUF)}]
  set net [add_clock_driver $name $master $input $x $y]
  if {$levels == 0} {
    return [list [list {*}$box $net]]
  }
  set taps {}
  set side 0
  foreach {left right} [list $x0 $x $x $x1] {
    foreach {bottom top} [list $y0 $y $y $y1] {
      set quarter [list $left $bottom $right $top]
      set child ${name}_$side
      set wire [clock_wire $child $net $x $y [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
      lappend taps {*}[build_trunk_node $child $wire $quarter [expr {$levels - 1}]]
      incr side
    }
  }
  return $taps
}

# sinks halved at the median of their longer side until a part fits the size and the span
proc cluster_sinks {sinks size span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
            [cluster_sinks [lrange $sorted $half end] $size $span]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc tap_of {taps x y} {
  foreach tap $taps {
    lassign $tap x0 y0 x1 y1 net
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $net
    }
  }
  # outside the sinks' box: the tap with the nearest middle
  set best ""
  set best_distance 1e30
  foreach tap $taps {
    lassign $tap x0 y0 x1 y1 net
    set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# a leaf driver whose sinks all sit in one station slab is placed in that slab too
proc join_sink_group {driver sinks} {
  if {[$driver getGroup] ne "NULL"} return
  set group ""
  foreach sink $sinks {
    set sink_group [[[lindex $sink 0] getInst] getGroup]
    if {$sink_group eq "NULL" || ($group ne "" && [$sink_group getName] ne [$group getName])} {
      return
    }
    set group $sink_group
  }
  $group addInst $driver
}

# Own tree of a clock: a root buffer at the port, an H-tree over the box of the sinks, and
# leaves of at most size sinks within span on the taps. Every clock gate is cloned once for
# each leaf of its registers and placed at that leaf's centre, so a gated register sits as
# many stages from the root as any other. The gates of the netlist cover registers up to
# 223 um apart (run h_tree), and the stock builder gave their trees up to 8 levels and
# delayed the whole register tree to match them.
proc build_clock_tree {port levels size span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span_dbu [expr {round($span * $dbu)}]
  set gate_span_dbu [expr {round($::env(CLOCK_GATE_LEAF_SPAN) * $dbu)}]
  set ::macro_boxes [macro_boxes]
  set root_net [[$block findBTerm $port] getNet]

  # sinks by gate, the free-running ones under the port's name
  set domains {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set gates [$inst getName] $inst
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} {
          dict lappend domains [$inst getName] [list $gated {*}[sink_location $gated]]
        }
      }
    } else {
      dict lappend domains $port [list $iterm {*}[sink_location $iterm]]
    }
  }
  set xs {}
  set ys {}
  dict for {domain sinks} $domains {
    foreach sink $sinks {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]

  # root and trunk
  lassign [[$block findBTerm $port] getFirstPinLocation] ok port_x port_y
  set core [$block getCoreArea]
  set port_x [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]
  set trunk_net [add_clock_driver clkbuf_trunk_${port} $::env(CTS_ROOT_BUF) $root_net $port_x $port_y]
  lassign $box x0 y0 x1 y1
  set trunk_net [clock_wire clkbuf_trunk_$port $trunk_net $port_x $port_y [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set taps [build_trunk_node clkbuf_trunk_${port}_h $trunk_net $box $levels]

  # leaves on the taps
  set leaves 0
  set clones 0
  dict for {domain sinks} $domains {
    set by_tap {}
    foreach sink $sinks {
      dict lappend by_tap [tap_of $taps [lindex $sink 1] [lindex $sink 2]] $sink
    }
    set index 0
    dict for {tap tap_sinks} $by_tap {
      set limit [expr {$domain eq $port ? $span_dbu : $gate_span_dbu}]
      foreach cluster [cluster_sinks $tap_sinks $size $limit] {
        lassign [centroid $cluster] x y
        if {$domain eq $port} {
          set name clkbuf_leaf_${port}_$leaves
          set net [add_clock_driver $name [lindex $::env(CTS_BUF_LIST) 0] $tap $x $y]
          set driver [$block findInst $name]
        } else {
          # the gate itself takes the first leaf, clones with the same enables take the others
          set gate [dict get $gates $domain]
          if {$index == 0} {
            set driver $gate
            set net [[$gate findITerm GCLK] getNet]
            [$gate findITerm CLK] disconnect
          } else {
            set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_leaf$index"]
            $net setSigType CLOCK
            foreach iterm [$gate getITerms] {
              set pin [[$iterm getMTerm] getName]
              if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
              [$driver findITerm $pin] connect [$iterm getNet]
            }
            [$driver findITerm GCLK] connect $net
            incr clones
          }
          $driver swapMaster [[ord::get_db] findMaster $::env(CLOCK_LEAF_GATE)]
          [$driver findITerm CLK] connect $tap
          $driver setLocation {*}[clear_of_macros $x $y]
          $driver setPlacementStatus PLACED
        }
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        join_sink_group $driver $cluster
        incr index
        incr leaves
      }
    }
  }

  # taps over the fanout get a second buffer beside them for the far half of their leaves
  set split 0
  set queue [lmap tap $taps {lindex $tap 4}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[sink_count $net] <= $::env(CLOCK_TAP_FANOUT) || ![split_leaf $net]} continue
    incr split
    set index 0
    while {[$block findNet "[$net getName]_split[expr {$index + 1}]"] ne "NULL"} {
      incr index
    }
    lappend queue $net [$block findNet "[$net getName]_split$index"]
  }
  puts [format "clock: %s tree of %d taps, %d leaves, %d gates cloned at their leaves, %d taps split" \
          $port [llength $taps] $leaves $clones $split]
}
