set report_name route_markers
source [file join [file dirname [info script]] common.tcl]

set block [load_database [need_env REPORT_DB]]
set marker_files [string trim [need_env MARKER_FILES]]
if {[llength $marker_files] == 0} {
  fail "no marker report given"
}
# a marker this close to a macro's edge (um) counts as beside the macro
set macro_band [env_or MARKER_MACRO_BAND 3.0]
# a marker with this many hold buffers within the radius (um) counts as in a hold-buffer cluster
set hold_radius [env_or MARKER_HOLD_RADIUS 3.0]
set hold_count [env_or MARKER_HOLD_COUNT 4]

# regions
set stations {}
foreach region [$block getRegions] {
  if {![string match station_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend stations [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $stations] == 0} {
  fail "the database has no station regions"
}

set macros {}
set bins {}
set bin_size 5.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } elseif {[string match hold* [$inst getName]]} {
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    dict lappend bins "[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]" [list $x $y]
  }
}
if {[llength $macros] == 0} {
  fail "the database has no macros"
}

proc inside {x y box margin} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

proc holds_near {x y} {
  set count 0
  set bx [expr {int($x / $::bin_size)}]
  set by [expr {int($y / $::bin_size)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $::bins $key]} continue
      foreach point [dict get $::bins $key] {
        lassign $point hx hy
        if {hypot($hx - $x, $hy - $y) <= $::hold_radius} {
          incr count
        }
      }
    }
  }
  return $count
}

proc marker_class {x y} {
  foreach box $::stations {
    if {[inside $x $y $box 0]} {
      return station
    }
  }
  foreach box $::macros {
    if {[inside $x $y $box 0]} {
      return "over macro"
    }
    if {[inside $x $y $box $::macro_band]} {
      return "beside macro"
    }
  }
  if {[holds_near $x $y] >= $::hold_count} {
    return "hold cluster"
  }
  return logic
}

# TritonRoute's report: a type line, a sources line and a box line for each marker
set classes {station "beside macro" "over macro" "hold cluster" logic}
set rows [list [concat [list report layer] $classes total]]
foreach path $marker_files {
  # a pass that left no marker writes an empty report
  if {![file isfile $path] || ![file readable $path]} {
    fail "marker report $path is missing"
  }
  set counts {}
  set layers {}
  set stream [open $path]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^\s*$} $line] || [regexp {^\s*(violation type|srcs|comment):} $line]} continue
    if {![regexp {^\s*bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      close $stream
      fail "$path line $line_number is not a marker line: $line"
    }
    set class [marker_class [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    dict incr counts "$layer,$class"
    dict incr counts "all,$class"
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  close $stream
  foreach layer [concat [lsort -dictionary $layers] all] {
    set row [list [file tail $path] $layer]
    set total 0
    foreach class $classes {
      set count [lookup $counts "$layer,$class" 0]
      lappend row $count
      incr total $count
    }
    lappend row $total
    lappend rows $row
  }
}

# area of each class, to read the counts as densities
set die [$block getDieArea]
set station_area 0.0
foreach box $stations {
  lassign $box x0 y0 x1 y1
  set station_area [expr {$station_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set macro_area 0.0
foreach box $macros {
  lassign $box x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set lines [list "route markers of $::env(REPORT_DB), by layer and region" ""]
lappend lines [format_table $rows]
lappend lines ""
lappend lines [format "die %.0f um2, station slabs %.0f um2, macros %.0f um2; beside a macro is within %.1f um of its edge; a hold cluster has %d hold buffers within %.1f um" \
  [expr {[um [$die dx]] * [um [$die dy]]}] $station_area $macro_area $macro_band $hold_count $hold_radius]
set stream [open [report_file] w]
puts $stream [join $lines \n]
close $stream
puts "$report_name: [llength [lrange $rows 1 end]] rows written to [report_file]"
puts [join $lines \n]
