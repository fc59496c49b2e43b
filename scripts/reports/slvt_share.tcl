set report_name slvt_share
source [file join [file dirname [info script]] common.tcl]

set limit 25.0
set db_path [need_env REPORT_DB]
set netlist_path [need_file [env_or NETLIST [file join [env_or SYNTH_DIR build/synth] [env_or DESIGN torugart_psb].v]] netlist]

set block [open_database $db_path]
set dbu [$block getDbUnitsPerMicron]
set masters {}
foreach lib [[[$block getChip] getDb] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc add {tally master area} {
  upvar $tally counts
  set tag [flavour $master]
  dict incr counts $tag,count
  dict set counts $tag,area [expr {[lookup $counts $tag,area 0.0] + $area}]
  if {$tag eq "SL"} {
    regexp {^([A-Z]+[0-9]*)} $master -> family
    dict incr counts family,$family
  }
}

# synthesized netlist
set synthesized {}
set unknown 0
set file [open $netlist_path]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master name]} continue
  if {$master eq "module" || [flavour $master] eq ""} continue
  if {![dict exists $masters $master]} {
    incr unknown
    continue
  }
  add synthesized $master [dict get $masters $master]
}
close $file
if {$unknown > 0} {
  fail "$unknown cells of $netlist_path have no master in $db_path"
}
if {![dict exists $synthesized L,count] && ![dict exists $synthesized SL,count]} {
  fail "no standard cells found in $netlist_path"
}

# database, without fill, decap and taps
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  add placed [$master getName] [dict get $masters [$master getName]]
}
if {![dict size $placed]} {
  fail "$db_path holds no standard cells"
}

set rows [list {source flavour cells "of cells %" "area um2" "of area %"}]
set summary {}
foreach {label counts} [list netlist $synthesized database $placed] {
  set cells 0
  set area 0.0
  set tags {}
  dict for {key value} $counts {
    lassign [split $key ,] tag measure
    if {$measure eq "count"} {
      incr cells $value
      set area [expr {$area + [dict get $counts $tag,area]}]
      lappend tags $tag
    }
  }
  foreach tag [lsort $tags] {
    set name [dict get {L LVT SL SLVT R RVT} $tag]
    lappend rows [list $label $name [dict get $counts $tag,count] \
      [format %.1f [expr {100.0 * [dict get $counts $tag,count] / $cells}]] \
      [format %.1f [dict get $counts $tag,area]] \
      [format %.1f [expr {100.0 * [dict get $counts $tag,area] / $area}]]]
  }
  set share [expr {100.0 * [lookup $counts SL,count 0] / $cells}]
  set area_share [expr {100.0 * [lookup $counts SL,area 0.0] / $area}]
  lappend summary [list $label [format %.1f $share] [format %.1f $area_share] [format %.0f $limit] \
    [expr {$share <= $limit ? "met" : "over"}]]
  if {$label eq "database"} {
    set database_share $share
  }
}
set flavour_table [format_table $rows]
set summary_table [format_table [concat [list {source "slvt cells %" "slvt area %" "limit %" verdict}] $summary]]

# the twelve largest families of slvt cells
set rows [list {family "netlist slvt cells" "database slvt cells"}]
set families {}
foreach counts [list $synthesized $placed] {
  dict for {key value} $counts {
    if {[string match family,* $key]} {
      dict incr families [string range $key 7 end] $value
    }
  }
}
foreach {family total} [lrange [lsort -stride 2 -index 1 -integer -decreasing $families] 0 23] {
  lappend rows [list $family [lookup $synthesized family,$family 0] [lookup $placed family,$family 0]]
}
set family_table [format_table $rows]

set file [open [report_file] w]
puts $file "netlist $netlist_path"
puts $file "database $db_path, fill, decap and taps left out"
puts $file ""
puts $file $summary_table
puts $file ""
puts $file $flavour_table
puts $file ""
puts $file $family_table
close $file
puts "$report_name: [join [lmap row $summary { format "%s %s%% of cells" [lindex $row 0] [lindex $row 1] }] {, }], written to [report_file]"

# the limit holds for the delivered layout; the netlist's share is shown for comparison
if {$database_share > $limit} {
  fail [format "database %.1f%% of cells SLVT, over the limit of %.0f%%" $database_share $limit]
}
