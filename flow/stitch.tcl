source $::env(FLOW_DIR)/setup.tcl

# scan chains
# The flops were swapped for scan flops at the floorplan, each with SI on its own QN.
# Here they are stitched by location into SCAN_CHAINS chains: the ahb_clk domain on
# SCAN_AHB_CHAINS chains of its own at the top of the range, the core_clk domain on
# the rest. Each synchronizer's first stage is followed at once by its second stage,
# so its output reaches nothing else and no chain ends on it. A lockup latch is put
# wherever two neighbours of a chain have different root clocks.

load_design $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set ahb_chains $::env(SCAN_AHB_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  error "stitch: no lockup cell $::env(SCAN_LOCKUP_CELL)"
}

# root clock port of a clock pin, through the clock gates and buffers before the tree
proc root_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# units: a flop, or a synchronizer's two stages in order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set units {core {} ahb {}}
set paired 0
dict for {name inst} $flops {
  if {[regexp {^(.*u_\w*sync)\.settle(.*)$} $name]} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*u_\w*sync)\.capture(.*)$} $name -> prefix suffix]} {
    set second "$prefix.settle$suffix"
    if {![dict exists $flops $second]} {
      error "stitch: no second stage for synchronizer flop $name"
    }
    lappend members [dict get $flops $second]
    incr paired
  }
  set clock [root_clock [$inst findITerm CLK]]
  foreach member $members {
    if {[root_clock [$member findITerm CLK]] ne $clock} {
      error "stitch: synchronizer stages of $name have different clocks"
    }
  }
  switch -- $clock {
    core_clk { dict lappend units core [list {*}[location $inst] $members] }
    ahb_clk { dict lappend units ahb [list {*}[location $inst] $members] }
    default { error "stitch: flop $name has no core_clk or ahb_clk root (found '$clock')" }
  }
}
puts "stitch: [dict size $flops] flops, [llength [dict get $units core]] core units, [llength [dict get $units ahb]] ahb units, $paired synchronizers paired"

# order by location: equal-count strips across x, each walked north along its west half and back
# south along its east half in bands of SCAN_BAND um, alternating direction from band to band,
# so that both ends of a chain lie at the south edge near the test ports
proc band_walk {units band north} {
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {int(floor([lindex $unit 1] / $band))}] $unit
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
    foreach unit $along {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

proc strip_order {units count band} {
  set sorted [lsort -real -index 0 $units]
  set total [llength $sorted]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend strips [concat [band_walk [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [band_walk [lrange $strip $half end] $band 0]]
  }
  return $strips
}

set band $::env(SCAN_BAND)
set orders [concat [strip_order [dict get $units core] [expr {$chains - $ahb_chains}] $band] \
  [strip_order [dict get $units ahb] $ahb_chains $band]]

# the net that an output port reads, behind its port buffer, and the tie cell that drives it now
proc output_source_net {bterm} {
  set net [$bterm getNet]
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set inst [$it getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return $net
}

proc input_sink_net {bterm} {
  set net [$bterm getNet]
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      set inst [$it getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
  }
  return $net
}

proc drop_ties {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal] && [string match TIE* [[[$it getInst] getMaster] getName]]} {
      set inst [$it getInst]
      $it disconnect
      set others 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr others
        }
      }
      if {!$others} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

set lockups 0
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report "# scan chains written by flow/stitch.tcl: chain, position, flop (scan_in first, scan_out last)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  if {[llength $order] == 0} {
    error "stitch: chain $chain is empty"
  }
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "stitch: no port for chain $chain"
  }
  set previous_net [input_sink_net $in_bterm]
  set previous_clock ""
  set position 0
  foreach flop $order {
    set clock_net [[$flop findITerm CLK] getNet]
    set clock [root_clock [$flop findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # a latch open while the launching clock is low holds the bit for the next clock's edge
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set box [$flop getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock_net
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      incr lockups
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    puts $report "$chain $position [$flop getName]"
    set previous_net [[$flop findITerm QN] getNet]
    set previous_clock $clock
    set previous_clock_net $clock_net
    incr position
  }
  set out_net [output_source_net $out_bterm]
  drop_ties $out_net
  foreach it [$previous_net getITerms] {
    if {[$it isOutputSignal]} {
      set last_driver $it
    }
  }
  # the last flop's output joins the port's net
  foreach it [$out_net getITerms] {
    set inst [$it getInst]
    set pin [$it getMTerm]
    $it disconnect
    $it connect $previous_net
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $previous_net
  }
  odb::dbNet_destroy $out_net
  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "stitch: chain %2d  %4d flops  %s  first %s  last %s" $chain [llength $order] \
    [root_clock [$first findITerm CLK]] [$first getName] [$last getName]]
}
close $report
puts "stitch: $lockups lockup latches"

# scan ports
# the chains reach the ports after buffer_ports has run, so each port gets its own buffer here
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set suffix [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_$suffix"]

  # The port keeps its net, whose name the netlist gives to the port, and the cells move to a
  # new inner net. With the port moved instead, the written netlist named the inner net as the
  # port, so the buffer drove scan_in against its own input (run signoff-6).
  set port_net [$bterm getNet]
  set inner_net [odb::dbNet_create $block "scan_port_${suffix}_net"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[string match scan_in* $name]} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# checks: every flop is on exactly one chain, and no SI still reads its own flop
set stitched 0
dict for {name inst} $flops {
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq [[$inst findITerm QN] getNet]} {
    error "stitch: $name is on no chain"
  }
  incr stitched
}
puts "stitch: $stitched flops on $chains chains"

# the links and the port nets are new wires, some of them long, so they get buffers
read_flow_sdc
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage stitched
write_stage stitched
