set report_name utilization
source [file join [file dirname [info script]] common.tcl]

set final_path [need_env REPORT_DB]
set floorplan_path [env_or FLOORPLAN_DB [file join [env_or BUILD_DIR build] floorplan.odb]]
set netlist_path [need_file [env_or NETLIST [file join [env_or SYNTH_DIR build/synth] [env_or DESIGN torugart_psb].v]] netlist]

# instances by class: std cells, taps, fill and decap (spacers in the LEF), macros
proc census {block} {
  set dbu [$block getDbUnitsPerMicron]
  set classes {}
  foreach class {cells taps fill macros} {
    dict set classes $class {count 0 area 0.0 unplaced 0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set class macros
    } elseif {$type eq "CORE_WELLTAP"} {
      set class taps
    } elseif {$type eq "CORE_SPACER"} {
      set class fill
    } else {
      set class cells
    }
    dict with classes $class {
      incr count
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
      if {![$inst isPlaced]} {
        incr unplaced
      }
    }
  }
  return $classes
}

proc outline {block} {
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width [expr {[$box dx] / double($dbu)}]
    set height [expr {[$box dy] / double($dbu)}]
    if {$width <= 0 || $height <= 0} {
      fail "[$block getName] has no $name area"
    }
    dict set result $name [list $width $height]
  }
  return $result
}

set final_block [open_database $final_path]
set floorplan_block [open_database $floorplan_path]

# the synthesized netlist with every flop on its scan twin, as the core was sized
proc netlist_census {path block} {
  set dbu [$block getDbUnitsPerMicron]
  set masters {}
  foreach lib [[[$block getChip] getDb] getLibs] {
    foreach master [$lib getMasters] {
      dict set masters [$master getName] [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  set twins {}
  foreach pair [env_or SCAN_FLOP_MAP ""] {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
  }
  set classes {cells {count 0 area 0.0} macros {count 0 area 0.0}}
  set unknown 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master name]} continue
    if {$master eq "module"} continue
    if {[regexp {^(\w+?)_(ASAP7_\w+)$} $master -> base suffix] && [dict exists $twins $base]} {
      set master [dict get $twins $base]_$suffix
    }
    if {![dict exists $masters $master]} {
      incr unknown
      continue
    }
    set class [expr {[string match fake* $master] ? "macros" : "cells"}]
    dict with classes $class {
      incr count
      set area [expr {$area + [dict get $masters $master]}]
    }
  }
  close $file
  if {[dict get $classes cells count] == 0} {
    fail "no standard cells found in $path"
  }
  if {$unknown > 0} {
    fail "$unknown instances of $path have no master in the database"
  }
  return $classes
}

set final_outline [outline $final_block]
set floorplan_outline [outline $floorplan_block]
set final [census $final_block]
set floorplan [census $floorplan_block]
set synthesized [netlist_census $netlist_path $floorplan_block]

if {[dict get $final cells count] == 0} {
  fail "$final_path holds no standard cells"
}
if {[dict get $floorplan cells count] == 0} {
  fail "$floorplan_path holds no standard cells"
}
set unplaced [expr {[dict get $final cells unplaced] + [dict get $final macros unplaced]}]
if {$unplaced > 0} {
  fail "$unplaced cells and macros of $final_path are not placed"
}

proc core_area {outline} {
  lassign [dict get $outline core] width height
  return [expr {$width * $height}]
}

set rows [list {outline database "width um" "height um" "area um2" aspect}]
foreach {label block_outline} [list floorplan $floorplan_outline final $final_outline] {
  foreach name {die core} {
    lassign [dict get $block_outline $name] width height
    lappend rows [list $name $label [format %.2f $width] [format %.2f $height] \
      [format %.1f [expr {$width * $height}]] [format %.4f [expr {$width / $height}]]]
  }
}
set outline_table [format_table $rows]

set rows [list {source class instances "area um2" "of core %"}]
foreach {label classes block_outline} [list netlist $synthesized $floorplan_outline floorplan $floorplan $floorplan_outline final $final $final_outline] {
  set core [core_area $block_outline]
  foreach {class name} {cells "standard cells" taps taps fill "fill and decap" macros macros} {
    if {![dict exists $classes $class]} continue
    dict with classes $class {
      lappend rows [list $label $name $count [format %.1f $area] [format %.2f [expr {100.0 * $area / $core}]]]
    }
  }
}
set class_table [format_table $rows]

proc share {classes names outline} {
  set area 0.0
  foreach class $names {
    set area [expr {$area + [dict get $classes $class area]}]
  }
  return [format %.2f [expr {100.0 * $area / [core_area $outline]}]]
}

set rows [list {utilization % measured}]
lappend rows [list starting [share $floorplan {cells macros} $floorplan_outline] "floorplan standard cells and macros over the core"]
lappend rows [list "starting, synthesized" [share $synthesized {cells macros} $floorplan_outline] "netlist cells on scan twins and macros over the floorplan core"]
lappend rows [list final [share $final {cells taps macros} $final_outline] "final standard cells, taps and macros over the core"]
lappend rows [list "final without taps" [share $final {cells macros} $final_outline] "final standard cells and macros over the core"]
lappend rows [list "rows filled" [share $final {cells taps fill macros} $final_outline] "everything, fill and decap included"]
set utilization_table [format_table $rows]

set file [open [report_file] w]
puts $file "netlist $netlist_path"
puts $file "floorplan database $floorplan_path"
puts $file "final database $final_path"
puts $file ""
puts $file $outline_table
puts $file ""
puts $file $class_table
puts $file ""
puts $file $utilization_table
close $file
puts "$report_name: starting [share $floorplan {cells macros} $floorplan_outline]%, final [share $final {cells taps macros} $final_outline]%, written to [report_file]"
