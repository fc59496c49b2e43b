source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/scan_order.tcl

load_design $::env(BUILD_DIR)/stitched.odb
read_flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires
# the tree runs on M5 and above, whose resistance is far below the platform's single clock estimate
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

# SRAM clock pins
# The macros leave the tree while it is built and join it afterwards, each on the nearest leaf
# buffer of the clock that fed it, so they are clocked with the registers that read them.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # the driver of the macro's clock net is the root of the branch it belongs to
    set root ""
    foreach bterm [$net getBTerms] {
      set root [list port [$bterm getName]]
    }
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set root [list inst [[$it getInst] getName] [[$it getMTerm] getName]]
      }
    }
    lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $root]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# tree
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl
foreach {port levels} $::env(CLOCK_TRUNK_LEVELS) {
  build_clock_tree $port $levels $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER)
}
# The trunk keeps its wires under CLOCK_MAX_WIRE by its own repeaters, and the leaves are held
# to their span. The resizer's wire repair is left out because it takes the trunk's repeaters
# out and buffers the branches again unevenly.

# The repeaters that the wire repairs put on the tree's nets are the resizer's choice: 418 of
# BUFx3 to BUFx12f in two Vt flavours (run signoff-8). The worst hold capture branch of signoff-8
# went through one of them (a BUFx6f in SLVT, 61 ps into 21 fF), and a flavour mix spreads the
# arrivals differently at each corner. Every buffer below the trunk becomes the tree's own cell.
proc uniform_tree_buffers {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set swapped 0
  set seen {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)} $name]} continue
      set output [expr {[string match ICG* $name] ? "GCLK" : "Y"}]
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL"} continue
      lappend queue $next
      if {[string match BUF* $name] && $name ne $cell && ![string match clkbuf_trunk_* [$inst getName]]} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "cts: $swapped tree buffers made $cell"
}
uniform_tree_buffers [lindex $::env(CTS_BUF_LIST) 0]

# the clock net that a root drives now, after the tree builder put its buffers behind it
proc root_net {root} {
  set block [ord::get_db_block]
  if {[lindex $root 0] eq "port"} {
    return [[$block findBTerm [lindex $root 1]] getNet]
  }
  return [[[$block findInst [lindex $root 1]] findITerm [lindex $root 2]] getNet]
}

# leaf buffers below a net: buffers of the tree whose output reaches a register
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set reaches_register 0
    foreach it [$current getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DLL* $master]} {
        set reaches_register 1
      }
    }
    if {$reaches_register} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return [[$it getInst] getLocation]
    }
  }
  return {}
}

set hung 0
foreach entry $macro_clocks {
  lassign $entry inst_name pin root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaves [root_net $root]] {
    set location [net_driver_location $leaf]
    if {$location eq {}} continue
    set distance [expr {abs([lindex $location 0] - $px) + abs([lindex $location 1] - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [lindex $root end] near $inst_name"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] [expr {$best_distance / double($dbu)}]]
  incr hung
}

# port budgets follow the tree: the SDC is read again with the tree's latencies
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Each gate's clones share its enable and test enable nets, which then reach gates across the
# gate's whole spread, so those nets are buffered again before the tree is timed. The fanout limit
# of global placement holds here too: without it test_mode reached 67 gate SE pins on one net,
# whose routed slew was 1.45 times its global route estimate (run signoff-16, 321.7 ps at FF).
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
estimate_parasitics -placement

# leaves and port registers, each step timed on the one before
foreach pass {1 2 3} {
  balance_port_registers core_clk $::env(PORT_SKEW_TOLERANCE) $::env(PORT_RETAP_RADIUS) $::env(CTS_CLUSTER_SIZE)
  estimate_parasitics -placement
}
# The moves above take registers up to the radius from their new leaf buffer, so the wide and the
# slow leaves are split after them.
foreach pass {1 2 3} {
  split_wide_leaves core_clk $::env(CLOCK_LEAF_SPAN)
  estimate_parasitics -placement
}
foreach pass {1 2} {
  split_slow_leaves core_clk $::env(CLOCK_LEAF_SLEW)
  estimate_parasitics -placement
}
read_flow_sdc
balance_port_registers core_clk $::env(PORT_SKEW_TOLERANCE) 0 0
delay_early_port_registers core_clk $::env(PORT_SKEW_TOLERANCE) $::env(PORT_DELAY_STEP)
estimate_parasitics -placement
balance_port_registers core_clk $::env(PORT_SKEW_TOLERANCE) 0 0
report_stage cts_built
report_clock_skew >> $::env(REPORT_DIR)/cts_built.rpt
order_scan_chains

# legalization of the tree buffers
detailed_placement
estimate_parasitics -placement

# timing repair at both corners: setup, then hold with margin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_hold $::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
report_clock_skew >> $::env(REPORT_DIR)/cts.rpt
report_worst_slack -min >> $::env(REPORT_DIR)/cts.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT_DIR)/cts.rpt
write_stage cts
