set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "fast"}]
set report_name scan_links_$corner
source [file join [file dirname [info script]] common.tcl]

set db_path [need_env REPORT_DB]
set spef_path [env_or REPORT_SPEF ""]

read_corner $corner
set block [load_database $db_path]
if {![has_clock_tree $block]} {
  fail "$db_path has no clock tree"
}
set parasitics [load_parasitics $block $spef_path]
read_constraints $block

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc rise_arrival {inst pin side} {
  set value [get_property [get_pins [get_full_name [sta::find_pin [$inst getName]/$pin]]] arrival_${side}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# each SI pin walked back through buffers and inverters to the register or port that drives it
set links {}
set si_buffers 0
set si_hold_buffers 0
set port_links 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  set buffers 0
  set hold_buffers 0
  set source ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master] || [string match DLL* $master]} {
      set source $cell
      break
    }
    if {[string match scan_port_* [$cell getName]] || ![regexp {^(BUF|HB|INV)} $master]} {
      set source port
      break
    }
    incr buffers
    if {[string match hold* [$cell getName]]} {
      incr hold_buffers
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$source eq ""} {
    fail "no source found behind [$inst getName]/SI"
  }
  incr si_buffers $buffers
  incr si_hold_buffers $hold_buffers
  if {$source eq "port"} {
    incr port_links
    continue
  }
  set launch_clock [[$source findITerm CLK] getNet]
  set capture_clock [[$inst findITerm CLK] getNet]
  set launch_arrival [rise_arrival $source CLK min]
  set capture_arrival [rise_arrival $inst CLK min]
  lassign [pin_center [$source findITerm [expr {[string match DLL* [[$source getMaster] getName]] ? "Q" : "QN"}]]] x0 y0
  lassign [pin_center $si] x1 y1
  set length [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set slack [get_property [get_pins [get_full_name [sta::find_pin [$inst getName]/SI]]] slack_min]
  lappend links [list [$inst getName] [expr {$launch_clock eq $capture_clock}] \
    [expr {$capture_arrival - $launch_arrival}] $length $slack $buffers $hold_buffers]
}

# arrival difference and hold slack, binned
proc bins {values edges} {
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach value $values {
    set index 0
    while {$index < [llength $edges] && $value >= [lindex $edges $index]} {
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  return $counts
}

proc bin_rows {title values edges} {
  set counts [bins $values $edges]
  set rows [list [list $title links]]
  for {set index 0} {$index <= [llength $edges]} {incr index} {
    set low [expr {$index == 0 ? "" : [lindex $edges [expr {$index - 1}]]}]
    set high [expr {$index == [llength $edges] ? "" : [lindex $edges $index]}]
    set label [expr {$low eq "" ? "< $high" : ($high eq "" ? ">= $low" : "$low to $high")}]
    lappend rows [list $label [lindex $counts $index]]
  }
  return [format_table $rows]
}

set same 0
set length_total 0.0
set differences {}
set cross_differences {}
set slacks {}
set hold_links 0
foreach link $links {
  lassign $link name same_leaf difference length slack buffers hold_buffers
  incr same $same_leaf
  set length_total [expr {$length_total + $length}]
  lappend differences $difference
  if {!$same_leaf} {
    lappend cross_differences $difference
  }
  if {$slack ne "" && $slack ne "INF"} {
    lappend slacks $slack
  }
  if {$hold_buffers} {
    incr hold_links
  }
}
set count [llength $links]
set sorted [lsort -real $slacks]
set worst [expr {[llength $sorted] ? [format %.1f [lindex $sorted 0]] : "-"}]
set negative 0
foreach slack $sorted {
  if {$slack < 0} {
    incr negative
  }
}

set file [open [report_file] w]
puts $file "scan links of $db_path at the $corner corner, parasitics $parasitics"
puts $file ""
puts $file [format_table [list \
  {quantity value} \
  [list "register-to-register links" $count] \
  [list "links from a port" $port_links] \
  [list "links on one leaf buffer" $same] \
  [list "links across leaf buffers" [expr {$count - $same}]] \
  [list "link length total (um)" [format %.0f $length_total]] \
  [list "buffers on SI paths" $si_buffers] \
  [list "hold buffers on SI paths" $si_hold_buffers] \
  [list "links with a hold buffer" $hold_links] \
  [list "worst SI hold slack (ps)" $worst] \
  [list "SI pins with negative hold slack" $negative]]]
puts $file ""
puts $file "capture less launch clock arrival (early, ps), every link"
puts $file [bin_rows "difference" $differences {-40 -20 -10 -5 5 10 20 40 60 80}]
puts $file ""
puts $file "capture less launch clock arrival (early, ps), links across leaf buffers"
puts $file [bin_rows "difference" $cross_differences {-40 -20 -10 -5 5 10 20 40 60 80}]
puts $file ""
puts $file "SI hold slack (ps)"
puts $file [bin_rows "slack" $slacks {0 4 8 15 25 50 100}]
close $file

# one line a link for later comparison
set file [open [file rootname [report_file]].tsv w]
puts $file "capture\tsame_leaf\tarrival_difference\tlength\thold_slack\tbuffers\thold_buffers"
foreach link $links {
  puts $file [join $link \t]
}
close $file
puts "$report_name: $count links, [expr {$count - $same}] across leaf buffers, $si_hold_buffers hold buffers on SI paths, worst SI hold slack $worst ps"
