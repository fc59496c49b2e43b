set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : ""}]
set report_name clock_tree_$corner
source [file join [file dirname [info script]] common.tcl]

set corner [need_env REPORT_CORNER]
set db_path [need_env REPORT_DB]
set spef_path [env_or REPORT_SPEF ""]

read_corner $corner
set block [load_database $db_path]
if {![has_clock_tree $block]} {
  fail "$db_path has no clock tree"
}
set parasitics [load_parasitics $block $spef_path]
read_constraints $block

# late and early rise arrival of each clock at a pin, in ps from the clock edge
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      set key $clock,$side
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$side eq "max"} {
        dict set found $key [expr {max([dict get $found $key], $time)}]
      } else {
        dict set found $key [expr {min([dict get $found $key], $time)}]
      }
    }
    $paths finish
  }
  return $found
}

# arrivals are read from the timing graph, so it is brought up to date first
sta::worst_slack_cmd max

# sink groups: register clock pins, then the clock pins of each macro kind
set groups {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match fake* $cell] || [string match ICG* $cell]} continue
  dict lappend groups registers $pin
}
set macro_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk rclk wclk}} continue
    set pin [sta::find_pin [$inst getName]/$name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no timing pin for [$inst getName]/$name"
    }
    dict lappend groups "[$master getName] $name" $pin
    dict lappend groups "every macro clock pin" $pin
    incr macro_pins
  }
}
if {![dict exists $groups registers]} {
  fail "no register clock pins in $db_path"
}
if {$macro_pins == 0} {
  fail "no macro clock pins in $db_path"
}

set rows [list {clock sinks pins "min ps" "mean ps" "max ps" "max-min ps" "early min ps" unclocked}]
set totals {}
foreach clock_name {core_clk ahb_clk} {
  if {[sta::find_clock $clock_name] eq "NULL"} {
    fail "the constraints define no clock $clock_name"
  }
}
set order [concat registers [lsort [lsearch -all -inline -not -regexp [dict keys $groups] {^(registers|every .*)$}]] {{every macro clock pin}}]
foreach group $order {
  set pins [dict get $groups $group]
  set late {}
  set early {}
  set unclocked 0
  foreach pin $pins {
    set found [arrivals $pin]
    set clocked 0
    foreach clock_name {core_clk ahb_clk} {
      if {[dict exists $found $clock_name,max]} {
        dict lappend late $clock_name [dict get $found $clock_name,max]
        dict lappend early $clock_name [dict get $found $clock_name,min]
        set clocked 1
      }
    }
    if {!$clocked} {
      incr unclocked
    }
  }
  foreach clock_name {core_clk ahb_clk} {
    if {![dict exists $late $clock_name]} continue
    set times [dict get $late $clock_name]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $clock_name $group [llength $times] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] [format %.1f [tcl::mathfunc::min {*}[dict get $early $clock_name]]] $unclocked]
    if {$group eq "registers"} {
      dict set totals $clock_name [list $low $mean $high]
    }
  }
  if {![dict size $late]} {
    lappend rows [list - $group 0 - - - - - $unclocked]
  }
}
foreach clock_name {core_clk ahb_clk} {
  if {![dict exists $totals $clock_name]} {
    fail "no register is clocked by $clock_name"
  }
}
set latency_table [format_table $rows]

# report_clock_skew's own figure, with uncertainty and CRPR
set skew {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check
  set text [sta::redirect_string_end]
  set clock_name ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] && $clock_name ne ""} {
      dict set skew $clock_name $check $value
    }
  }
}
set rows [list {clock "setup skew ps" "hold skew ps"}]
foreach clock_name {core_clk ahb_clk} {
  if {![dict exists $skew $clock_name setup] || ![dict exists $skew $clock_name hold]} {
    fail "report_clock_skew gave no figure for $clock_name"
  }
  lappend rows [list $clock_name [dict get $skew $clock_name setup] [dict get $skew $clock_name hold]]
}
set skew_table [format_table $rows]

set file [open [report_file] w]
puts $file "corner $corner, database $db_path, parasitics $parasitics"
puts $file "insertion delay is the late rise arrival at each clock pin, derated as timed for setup; max-min is the spread over the group"
puts $file ""
puts $file $latency_table
puts $file ""
puts $file "report_clock_skew, worst pair with uncertainty and CRPR"
puts $file $skew_table
close $file
dict for {clock_name values} $totals {
  lassign $values low mean high
  puts [format "%s: %s registers %.1f to %.1f ps, mean %.1f ps" $report_name $clock_name $low $high $mean]
}
puts "$report_name: written to [report_file]"
