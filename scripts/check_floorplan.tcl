# floorplan and scan targets
set frozen_die {271.03 150.66}
# above this the macro channels of the plan were never shown to route (final utilization 58% in run signoff-4)
set max_utilization 60.0
set min_channel 10.0
set min_keepout 1.99
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set rail_layers {M1 M2}
set strap_layers {M8 M9}
set scan_chains 16
set max_slvt_share 25.0

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set db_file $::env(CHECK_DB)
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# settings
verdict [expr {$::env(MAX_ROUTING_LAYER) eq [lindex $signal_layers end]}] routing_layers \
  "signals from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target M1 to [lindex $signal_layers end]"
verdict [expr {$::env(MIN_ROUTING_LAYER) in $signal_layers && $::env(MIN_CLOCK_ROUTING_LAYER) in $signal_layers}] routing_layers_low \
  "lowest signal layer $::env(MIN_ROUTING_LAYER), lowest clock layer $::env(MIN_CLOCK_ROUTING_LAYER)"

# outline, as fixed at the RTL freeze
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($die_width - [lindex $frozen_die 0]) < 0.005 && abs($die_height - [lindex $frozen_die 1]) < 0.005}] outline \
  [format "die %.2f x %.2f um, aspect %.4f, frozen %.2f x %.2f um" $die_width $die_height $aspect {*}$frozen_die]

# starting utilization, from the synthesized netlist with its flops on their scan twins
set scan_twin {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set netlist [open $::env(SYNTH_DIR)/$::env(DESIGN).v]
set cell_area 0.0
set macro_area 0.0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w\S*)\s*\($} $line -> master name]} continue
  if {![dict exists $masters $master]} continue
  if {[regexp {^(DFFHQNx\d+)_(ASAP7_75t_\w+)$} $master -> plain suffix] && [dict exists $scan_twin $plain]} {
    set master [dict get $scan_twin $plain]_$suffix
  }
  if {[string match fake* $master]} {
    set macro_area [expr {$macro_area + [dict get $masters $master]}]
  } else {
    set cell_area [expr {$cell_area + [dict get $masters $master]}]
  }
}
close $netlist
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $max_utilization}] utilization \
  [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2 give %.2f%%, at most %.0f%%" \
    $cell_area $macro_area $core_area $utilization $max_utilization]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set banks [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]} }]
set trackers [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]} }]
verdict [expr {[llength $banks] == 16 && [llength $trackers] == 8 && [llength $macros] == 24}] macro_count \
  "[llength $banks] fakeregfile_128x64, [llength $trackers] fakeram_256x64"

# the side of the macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set distances [dict create \
    west [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
    east [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}] \
    south [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
    north [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set grid [$tech getManufacturingGrid]
set legal 1
set facing 1
set details {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    set legal 0
    lappend details "$name is [$inst getPlacementStatus]"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    set legal 0
    lappend details "$name leaves the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    set legal 0
    lappend details "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
      set legal 0
      lappend details "$name overlaps [$other getName]"
    }
  }

  # the channel in front of the pins must be free of macros
  set side [pin_side $inst]
  set reach [expr {round($min_channel * $dbu)}]
  switch $side {
    west { set channel [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
    east { set channel [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
    south { set channel [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
    north { set channel [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
  }
  if {$side ni {west east}} {
    set facing 0
    lappend details "$name has its pins $side"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel [box_list [$other getBBox]]]} {
      set facing 0
      lappend details "$name faces [$other getName] closer than $min_channel um"
    }
  }
}
verdict $legal macro_placement [expr {$legal ? "inside the core, on grid, no overlap" : [join $details "; "]}]
verdict $facing macro_channels [expr {$facing ? "every macro faces a channel of at least $min_channel um on its pin edge" : [join $details "; "]}]

# banks pair up across their channels, and the tracker row stands above the bank row
set row [lsort -integer -index 1 [lmap inst $banks { list $inst [[$inst getBBox] xMin] }]]
set pairs 1
foreach {west east} $row {
  if {[pin_side [lindex $west 0]] ne "east" || [pin_side [lindex $east 0]] ne "west"} {
    set pairs 0
  }
}
set bank_top [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
set tracker_bottom [tcl::mathfunc::min {*}[lmap inst $trackers { [$inst getBBox] yMin }]]
verdict [expr {$pairs && $tracker_bottom >= $bank_top}] macro_rows \
  [expr {$pairs ? "banks face each other in pairs, trackers above the banks" : "banks do not pair up pin edge to pin edge"}]

# cells stand on rows only after detailed placement
set off_grid 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![$inst isPlaced] || ($y - [$core yMin]) % round(0.27 * $dbu)} { incr off_grid }
}
set legalized [expr {$off_grid == 0}]

# keep-outs: no row, and once legalized no cell, within the halo of a macro
set keepout [expr {round($min_keepout * $dbu)}]
set rows_in_halo 0
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]]} {
      incr rows_in_halo
      break
    }
  }
}
verdict [expr {$rows_in_halo == 0}] keepout_rows "$rows_in_halo rows within $min_keepout um of a macro"

set intruders {}
foreach inst [$block getInsts] {
  if {!$legalized || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_list [$inst getBBox]]
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {$legalized} {
  verdict [expr {[llength $intruders] == 0}] keepout_cells \
    "[llength $intruders] cells within $min_keepout um of a macro [lrange $intruders 0 4]"
}

# pins by interface
set width [$die dx]
set wrong {}
set plane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set third [expr {$x < $width / 3 ? "west" : ($x > 2 * $width / 3 ? "east" : "center")}]
  switch -glob $name {
    thru_in* { set expected west }
    thru_out* { set expected east }
    plane* { set expected north; regexp {^plane(\d)} $name -> plane; dict lappend plane_x $plane $x }
    ahb_clk - ahb_rst_n - core_clk - core_rst_n - desc* - fb* { set expected south/center }
    ahb_h* { set expected south/east }
    scan* - test_mode { set expected south/west }
    default { set expected unknown }
  }
  set found [expr {[string first / $expected] > 0 ? "$side/$third" : $side}]
  if {$found ne $expected} {
    lappend wrong "$name $found, not $expected"
  }
  if {$layer ni $signal_layers} {
    lappend wrong "$name on $layer"
  }
}
for {set plane 0} {$plane < 7} {incr plane} {
  if {[tcl::mathfunc::max {*}[dict get $plane_x $plane]] >= [tcl::mathfunc::min {*}[dict get $plane_x [expr {$plane + 1}]]]} {
    lappend wrong "plane $plane ports are not west of plane [expr {$plane + 1}]"
  }
}
verdict [expr {[llength $wrong] == 0}] pin_sides \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "every port on its interface's edge, planes 0 to 7 west to east"}]

# layers: signal wires up to M7, supply straps on M8 and M9 over M1 and M2 rails
set bad_layers {}
set decoder [odb::dbWireDecoder]
set segment_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set long [expr {max([$box getDX], [$box getDY]) > 1.5 * $dbu}]
        if {$long && $layer ni [concat $rail_layers $strap_layers]} {
          dict incr bad_layers "[$net getName] strap on $layer"
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set layers {}
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in $segment_ops} {
          lappend layers [[$decoder getLayer] getName]
        }
      }
      foreach layer [lsort -unique $layers] {
        if {$layer ni $signal_layers} {
          dict incr bad_layers "signal on $layer"
        }
      }
    }
  }
}
verdict [expr {[dict size $bad_layers] == 0}] layers \
  [expr {[dict size $bad_layers] ? $bad_layers : "signals on M1 to M7, supply straps on M8 and M9, rails on M1 and M2"}]

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict [expr {[llength $unconnected] == 0}] supply_pins "[llength $unconnected] supply pins off their net [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
  # before legalization the new cells are off the rails, so only the grid itself is judged
  set ok [expr {![catch {check_power_grid -net $net {*}[expr {$legalized ? "" : "-floorplanning"}]} message]}]
  verdict $ok grid_$net [expr {$ok ? "every shape and supply pin connected" : $message}]
}

# station slabs
foreach side {west east} {
  set group [$block findGroup station_$side]
  if {$group eq "NULL"} {
    verdict 0 station_$side "no group"
    continue
  }
  set region_box [lindex [[$group getRegion] getBoundaries] 0]
  set flops 0
  set outside 0
  foreach inst [$group getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
    if {[$inst isPlaced] && ![overlaps [box_list [$inst getBBox]] [box_list $region_box]]} { incr outside }
  }
  set at_end [expr {$side eq "west" ? [$region_box xMin] == [$core xMin] : [$region_box xMax] == [$core xMax]}]
  verdict [expr {$flops == 576 && $outside == 0 && $at_end}] station_$side \
    [format "%d flops, %d cells outside a slab %.2f um wide at the %s end" $flops $outside [um [$region_box getDX]] $side]
}

# threshold voltage
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $max_slvt_share}] slvt_share [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt $cells $share $max_slvt_share]

# scan
set scan_en [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set sources {}
proc source_net {net} {
  # back through buffers to the net that feeds them
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set first $net
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  dict set ::sources $first $net
  return $net
}
# forward through buffers to the scan input that a chain net reaches
proc scan_load {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set plain 0
set enables 0
set gates 0
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_en} { incr enables }
    if {[source_net [[$inst findITerm SI] getNet]] ne [[$inst findITerm QN] getNet]} { incr stitched }
  }
  if {[string match ICG* $master] && [source_net [[$inst findITerm SE] getNet]] ne $test_mode} { incr gates }
}
verdict [expr {$plain == 0 && $enables == 0 && [llength $scan_flops] > 0}] scan_flops \
  "[llength $scan_flops] scan flops, $plain plain flops, $enables with SE off scan_en"
verdict [expr {$gates == 0}] gate_test_enable "$gates clock gates with SE off test_mode"

# chains, once stitched: scan_in[k] to scan_out[k] through each flop exactly once
if {$stitched == 0} {
  puts "NOTE chains: not stitched yet, every SI takes its own flop's QN"
} else {
  set seen 0
  set broken {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set end [source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set length 0
    while {$net ne $end && $length <= [llength $scan_flops]} {
      set next [scan_load $net]
      if {$next eq "NULL"} break
      incr length
      set net [source_net [[$next findITerm QN] getNet]]
    }
    if {$net ne $end} { lappend broken $chain }
    incr seen $length
  }
  verdict [expr {[llength $broken] == 0 && $seen == [llength $scan_flops]}] chains \
    "$seen of [llength $scan_flops] flops on $scan_chains chains, broken: $broken"
}

# legal placement, once legalized
if {!$legalized} {
  puts "NOTE placement: $off_grid cells unplaced or off the rows, so cell legality is not judged before detailed placement"
} else {
  set ok [expr {![catch {check_placement} message]}]
  verdict $ok placement [expr {$ok ? "check_placement clean" : $message}]
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
