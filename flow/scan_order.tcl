# scan chains by leaf buffer
# The stitch stage orders the chains by location before the tree exists, so neighbours often hang
# on different leaf buffers, and only such links took hold buffers (5,089 of the tree stage's
# 5,149 in run signoff-12). Once the tree is built, each domain's flops are ordered again leaf by
# leaf and cut into the same chains with the same lengths.

proc scan_root_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the register, lockup latch or port buffer behind a scan input, and the buffers on the way
proc scan_source {iterm} {
  set net [$iterm getNet]
  set buffers {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DLL* $master] || [string match scan_port_* [$driver getName]]} {
      return [list $driver $buffers]
    }
    if {![regexp {^(BUF|HB)} $master]} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  error "scan_order: no scan source behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_link_length {from to} {
  lassign [$from getAvgXY] ok x0 y0
  lassign [$to getAvgXY] ok x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# leaf walk as the stitch stage's: equal-count strips across x, each north along its west half
# and back south along its east half
proc scan_band_walk {leaves band north} {
  set rows {}
  foreach leaf $leaves {
    dict lappend rows [expr {int(floor([lindex $leaf 1] / $band))}] $leaf
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set order {}
  set flip [expr {!$north}]
  foreach row $keys {
    set along [lsort -real -index 0 [dict get $rows $row]]
    if {$flip} {
      set along [lreverse $along]
    }
    set flip [expr {!$flip}]
    lappend order {*}$along
  }
  return $order
}

proc scan_leaf_walk {leaves count band} {
  set sorted [lsort -real -index 0 $leaves]
  set total [llength $sorted]
  set walk {}
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend walk {*}[scan_band_walk [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      {*}[scan_band_walk [lrange $strip $half end] $band 0]
  }
  return $walk
}

proc order_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)

  # present chains, traced from the ports
  set next {}
  set buffers {}
  set lockups {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set input [$inst findITerm SI]
      lappend flops $inst
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      set input [$inst findITerm D]
      lappend lockups $inst
    } else {
      continue
    }
    lassign [scan_source $input] source path
    dict set next [$source getName] $inst
    lappend buffers {*}$path
  }
  set orders {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_buffer [$block findInst "scan_port_scan_in_$chain"]
    set out_buffer [$block findInst "scan_port_scan_out_$chain"]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
      error "scan_order: no port buffers for chain $chain"
    }
    lassign [scan_source [$out_buffer findITerm A]] last path
    lappend buffers {*}$path
    set order {}
    set current $in_buffer
    while {$current ne $last} {
      if {![dict exists $next [$current getName]] || [llength $order] > [llength $flops]} {
        error "scan_order: chain $chain is broken after [$current getName]"
      }
      set current [dict get $next [$current getName]]
      if {[string match SDFH* [[$current getMaster] getName]]} {
        lappend order $current
      }
    }
    lappend orders $order
    lappend lengths [llength $order]
  }
  if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
    error "scan_order: [tcl::mathop::+ {*}$lengths] of [llength $flops] flops found on the chains"
  }

  # domains, each a path through its chains in chain order
  set domains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set clocks {}
    foreach flop [lindex $orders $chain] {
      lappend clocks [scan_root_clock [$flop findITerm CLK]]
    }
    dict lappend domains [lsort -unique $clocks] $chain
  }

  set same_before 0
  set length_before 0
  foreach order $orders {
    for {set i 1} {$i < [llength $order]} {incr i} {
      set launch [lindex $order [expr {$i - 1}]]
      set capture [lindex $order $i]
      if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
        incr same_before
      }
      set length_before [expr {$length_before + [scan_link_length [$launch findITerm QN] [$capture findITerm SI]]}]
    }
  }

  # new order: a synchronizer's two stages stay one unit, and the leaves are walked by their centre
  set new_orders [lrepeat $chains {}]
  dict for {clocks members} $domains {
    set path {}
    foreach chain $members {
      lappend path {*}[lindex $orders $chain]
    }
    set leaves {}
    for {set rank 0} {$rank < [llength $path]} {incr rank} {
      set flop [lindex $path $rank]
      set unit [list $flop]
      if {[regexp {^(.*u_\w*sync)\.capture(.*)$} [$flop getName] -> prefix suffix]} {
        set second [lindex $path [expr {$rank + 1}]]
        if {$second eq "" || [$second getName] ne "$prefix.settle$suffix"} {
          error "scan_order: [$flop getName] is not followed by its second stage"
        }
        lappend unit $second
        incr rank
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $unit
    }
    set keyed {}
    dict for {leaf units} $leaves {
      set sx 0.0
      set sy 0.0
      foreach unit $units {
        lassign [[lindex $unit 0] getLocation] ux uy
        set sx [expr {$sx + $ux}]
        set sy [expr {$sy + $uy}]
      }
      lappend keyed [list [expr {$sx / [llength $units]}] [expr {$sy / [llength $units]}] $units]
    }
    set band [expr {$::env(SCAN_BAND) * $dbu}]
    set walk [scan_leaf_walk $keyed [llength $members] $band]

    # inside a leaf, each unit goes next to the one before it
    set units {}
    lassign [[$block findInst "scan_port_scan_in_[lindex $members 0]"] getLocation] x y
    foreach entry $walk {
      set left [lindex $entry 2]
      while {[llength $left]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [[lindex $left $i 0] getLocation] ux uy
          set distance [expr {abs($ux - $x) + abs($uy - $y)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend units $unit
        lassign [[lindex $unit end] getLocation] x y
      }
    }

    # cut at the stitched lengths, a unit never split
    set boundary 0
    set placed 0
    set index 0
    foreach chain $members {
      incr boundary [lindex $lengths $chain]
      set order {}
      while {$index < [llength $units] && ($placed < $boundary || $chain == [lindex $members end])} {
        set unit [lindex $units $index]
        lappend order {*}$unit
        incr placed [llength $unit]
        incr index
      }
      if {![llength $order]} {
        error "scan_order: chain $chain is left empty"
      }
      lset new_orders $chain $order
    }
  }

  # the old links go, with the buffers and lockup latches that served only them
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  foreach latch $lockups {
    set net [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    [[$block findInst "scan_port_scan_out_$chain"] findITerm A] disconnect
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer [lsort -unique $buffers] {
      set net [[$buffer findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach it [$net getITerms] {
          if {[$it isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
    set buffers $kept
  }

  # new links, with a lockup latch wherever two neighbours have different root clocks
  set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  set latches 0
  set same_after 0
  set length_after 0
  set longest 0
  set report [open $::env(REPORT_DIR)/scan_chains.txt w]
  puts $report "# scan chains ordered by leaf buffer in flow/scan_order.tcl: chain, position, flop (scan_in first, scan_out last)"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous_net [[[$block findInst "scan_port_scan_in_$chain"] findITerm Y] getNet]
    set previous ""
    set previous_clock ""
    set position 0
    foreach flop [lindex $new_orders $chain] {
      set clock [scan_root_clock [$flop findITerm CLK]]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        # a latch open while the launching clock is low holds the bit for the next clock's edge
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
        set box [$flop getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
        [$latch findITerm Q] connect $previous_net
        incr latches
      }
      [$flop findITerm SI] connect $previous_net
      puts $report "$chain $position [$flop getName]"
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
          incr same_after
        }
        set length [scan_link_length [$previous findITerm QN] [$flop findITerm SI]]
        set length_after [expr {$length_after + $length}]
        set longest [expr {max($longest, $length)}]
      }
      set previous $flop
      set previous_net [[$flop findITerm QN] getNet]
      set previous_clock $clock
      incr position
    }
    [[$block findInst "scan_port_scan_out_$chain"] findITerm A] connect $previous_net
  }
  close $report

  # checks: every flop once on a chain, and the chains keep their lengths within a unit
  set seen {}
  foreach order $new_orders {
    foreach flop $order {
      if {[dict exists $seen [$flop getName]]} {
        error "scan_order: [$flop getName] is on two chains"
      }
      dict set seen [$flop getName] 1
    }
  }
  if {[dict size $seen] != [llength $flops]} {
    error "scan_order: [dict size $seen] of [llength $flops] flops on the new chains"
  }
  set new_lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [llength [lindex $new_orders $chain]]
    if {abs($length - [lindex $lengths $chain]) > 1} {
      error "scan_order: chain $chain has $length flops, stitched with [lindex $lengths $chain]"
    }
    lappend new_lengths $length
  }
  set links [expr {[llength $flops] - $chains}]
  puts [format "scan_order: links on one leaf buffer %d of %d, stitched %d; link length %.0f um, stitched %.0f um, longest %.1f um" \
    $same_after $links $same_before [expr {$length_after / double($dbu)}] [expr {$length_before / double($dbu)}] [expr {$longest / double($dbu)}]]
  puts "scan_order: chain lengths $new_lengths, $removed link buffers removed, $latches lockup latches"

  # some new links and port nets are long, so they get buffers as at the stitch stage
  estimate_parasitics -placement
  repair_design
}
