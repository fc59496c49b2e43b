set report_name bus_plan
source [file join [file dirname [info script]] common.tcl]

set db_path [need_env REPORT_DB]
set spef_path [env_or REPORT_SPEF ""]
set run [env_or REPORT_RUN ""]

read_corner slow
set block [load_database $db_path]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances of $db_path are not placed"
}
set parasitics [load_parasitics $block $spef_path]
set clocks [read_constraints $block]

# instance classes
# latches are the scan chains' lockups here, so a trace never enters one
proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_latch {master} {
  return [regexp {^(DLL|DHL|DLH)} [$master getName]]
}

proc is_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# repeaters by the step that put them down, from the name the step gives them
# synthesis names its cells _N_, and its inverters that remain are logic, not repeaters
proc repeater_kind {inst} {
  set name [$inst getName]
  switch -regexp -- $name {
    {^_[0-9]+_$} { return logic }
    {^(input|output|wire|fanout|load_slew)[0-9]+$} - {^scan_port_} { return flow }
    {^(rebuffer|split|clone)[0-9]*$} { return setup }
    {^hold[0-9]+$} { return hold }
  }
  fail "repeater $name ([[$inst getMaster] getName]) has a name that no flow step gives"
}

proc skip_net {net} {
  return [expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}}]
}

# a register's name without its bit and the synthesis suffix, hierarchy kept
proc register_name {name} {
  regsub -all {\\\[[0-9]+\\\]} $name {[*]} name
  regsub {\$.*$} $name {} name
  regsub {\[\*\]$} $name {} name
  return $name
}

proc port_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {([a-z])[0-9]+_} $name {\1*_} name
  return $name
}

# start and end points
proc ports_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  if {![llength $found]} {
    fail "no port matches $pattern"
  }
  return $found
}

proc register_outputs {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![is_register [$inst getMaster]] || ![regexp $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  if {![llength $found]} {
    fail "no register matches $pattern"
  }
  return $found
}

proc macro_pins {master_name pin_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach iterm [$inst getITerms] {
      if {[regexp $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  if {![llength $found]} {
    fail "no pin of $master_name matches $pin_pattern"
  }
  return $found
}

# Traces walk the netlist as states of a net and the number of stations passed. A
# station register is entered once, at its first depth, so its own hold loop does not
# count as further stations.
set max_stations 3

proc new_trace {} {
  return [dict create states {} edges {} ends {} stations {} cells {} expanded {}]
}

proc visit {traceVar net depth parent} {
  upvar $traceVar trace
  if {$parent ne ""} {
    dict lappend trace edges [list $parent [list $net $depth]]
  }
  if {[dict exists $trace states [list $net $depth]]} {
    return 0
  }
  dict set trace states [list $net $depth] 1
  return 1
}

# a forward trace keeps only the ends whose instance or port matches end_pattern
proc add_end {traceVar state kind name object} {
  upvar $traceVar trace
  if {$::end_pattern ne ""} {
    set owner [expr {[string match *dbITerm $object] ? [$object getInst] : $object}]
    if {![regexp $::end_pattern [$owner getName]]} {
      return
    }
  }
  dict set trace ends $object,[lindex $state 1] [list $kind $name [lindex $state 1] $object $state]
}

proc trace_forward {starts station} {
  set trace [new_trace]
  set queue {}
  foreach start $starts {
    set net [$start getNet]
    if {![skip_net $net] && [visit trace $net 0 ""]} {
      lappend queue [list $net 0]
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set state [lindex $queue $index]
    lassign $state net depth
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        add_end trace $state port [port_name [$bterm getName]] $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        add_end trace $state macro [$master getName]/[port_name $pin] $iterm
      } elseif {[is_latch $master]} {
        continue
      } elseif {[is_gate $master]} {
        if {$pin eq "ENA"} {
          add_end trace $state gate [register_name [$inst getName]] $iterm
        }
      } elseif {[is_register $master]} {
        if {$pin ne "D"} continue
        set name [$inst getName]
        if {$station ne "" && [regexp $station $name] && $depth < $::max_stations} {
          dict set trace stations $name [list $inst $depth]
          if {[dict exists $trace expanded $name]} continue
          dict set trace expanded $name 1
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && ![skip_net [$out getNet]]} {
              if {[visit trace [$out getNet] [expr {$depth + 1}] $state]} {
                lappend queue [list [$out getNet] [expr {$depth + 1}]]
              }
            }
          }
        } else {
          add_end trace $state register [register_name $name] $iterm
        }
      } else {
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [skip_net [$out getNet]]} continue
          dict set trace cells $inst,$depth [list $inst $state [list [$out getNet] $depth]]
          if {[visit trace [$out getNet] $depth $state]} {
            lappend queue [list [$out getNet] $depth]
          }
        }
      }
    }
  }
  return [prune $trace]
}

# a forward trace keeps only the states from which an end is reached, which drops
# the branches that lead into scan inputs
proc prune {trace} {
  set useful {}
  set queue {}
  dict for {key end} [dict get $trace ends] {
    set state [lindex $end 4]
    if {![dict exists $useful $state]} {
      dict set useful $state 1
      lappend queue $state
    }
  }
  set parents {}
  foreach edge [dict get $trace edges] {
    lassign $edge parent child
    dict lappend parents $child $parent
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set state [lindex $queue $index]
    if {![dict exists $parents $state]} continue
    foreach parent [dict get $parents $state] {
      if {![dict exists $useful $parent]} {
        dict set useful $parent 1
        lappend queue $parent
      }
    }
  }
  dict set trace states $useful
  set cells {}
  dict for {key cell} [dict get $trace cells] {
    if {[dict exists $useful [lindex $cell 2]]} {
      dict set cells $key $cell
    }
  }
  dict set trace cells $cells
  set stations {}
  dict for {name station} [dict get $trace stations] {
    lassign $station inst depth
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [dict exists $useful [list [$out getNet] [expr {$depth + 1}]]]} {
        dict set stations $name $station
      }
    }
  }
  dict set trace stations $stations
  return $trace
}

proc trace_backward {sinks station} {
  set trace [new_trace]
  set queue {}
  foreach sink $sinks {
    set net [$sink getNet]
    if {![skip_net $net] && [visit trace $net 0 ""]} {
      lappend queue [list $net 0]
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set state [lindex $queue $index]
    lassign $state net depth
    set driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        add_end trace $state port [port_name [$bterm getName]] $bterm
        set driven 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driven 1
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock]} {
        add_end trace $state macro [$master getName]/[port_name [[$iterm getMTerm] getName]] $inst
      } elseif {[is_register $master] || [is_latch $master] || [is_gate $master]} {
        if {$station ne "" && [regexp $station $name] && $depth < $::max_stations} {
          dict set trace stations $name [list $inst $depth]
          if {[dict exists $trace expanded $name]} continue
          dict set trace expanded $name 1
          set data [$inst findITerm D]
          if {$data ne "NULL" && ![skip_net [$data getNet]]} {
            if {[visit trace [$data getNet] [expr {$depth + 1}] $state]} {
              lappend queue [list [$data getNet] [expr {$depth + 1}]]
            }
          }
        } else {
          add_end trace $state register [register_name $name] $inst
        }
      } else {
        set inputs 0
        foreach in [$inst getITerms] {
          if {![$in isInputSignal] || [skip_net [$in getNet]]} continue
          incr inputs
          dict set trace cells $inst,$depth [list $inst [list [$in getNet] $depth] $state]
          if {[visit trace [$in getNet] $depth $state]} {
            lappend queue [list [$in getNet] $depth]
          }
        }
        if {!$inputs} {
          add_end trace $state constant [$master getName] $inst
        }
      }
    }
    if {!$driven} {
      add_end trace $state undriven [$net getName] $net
    }
  }
  return $trace
}

# routed length by layer, from the segments of the net's wire: a via keeps the point
# and changes the layer, and patches (RECT) add no length
set decoder [odb::dbWireDecoder]
set path_starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]

proc decoded_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  $::decoder begin $wire
  set previous {}
  while {[set op [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $::path_starts} {
      set previous {}
    } elseif {$op in $::points} {
      lassign [$::decoder getPoint] x y
      if {[llength $previous]} {
        set step [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        if {$step > 0} {
          set layer [[$::decoder getLayer] getName]
          dict set lengths $layer [expr {[lookup $lengths $layer 0.0] + $step / double($::dbu)}]
        }
      }
      set previous [list $x $y]
    }
  }
  return $lengths
}

# wire length of each net in um, by layer
proc net_lengths {nets} {
  set result {}
  if {$::length_source eq "placement"} {
    foreach net $nets {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $xs] > 1} {
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        dict set result $net [dict create hpwl [expr {$span / double($::dbu)}]]
      }
    }
    return $result
  }

  if {$::length_source eq "detailed"} {
    foreach net $nets {
      dict set result $net [decoded_lengths $net]
    }
    return $result
  }

  # global routes have lengths only in the router's own report
  set csv [file join [file dirname [report_file]] $::report_name.csv]
  grt::create_wl_report_file $csv 1
  set names {}
  foreach net $nets {
    dict set names [$net getName] $net
    grt::report_net_wire_length $net 1 0 1 $csv
  }
  set file [open $csv]
  set header [split [string trim [gets $file]]]
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    set name [lindex $fields 1]
    if {![dict exists $names $name]} continue
    set lengths {}
    foreach column $header value $fields {
      if {[regexp {^(M[0-9]+)_wl$} $column -> layer] && $value > 0} {
        dict set lengths $layer $value
      }
    }
    dict set result [dict get $names $name] $lengths
  }
  close $file
  file delete $csv
  return $result
}

# timing objects for odb objects
proc sta_object {object} {
  switch -glob $object {
    *dbInst { return [sta::find_instance [$object getName]] }
    *dbITerm { return [sta::find_pin [[$object getInst] getName]/[[$object getMTerm] getName]] }
    *dbBTerm { return [sta::find_pin [$object getName]] }
  }
  return ""
}

proc worst_slack {launch capture} {
  set launch [lsearch -all -inline -not -regexp [lsort -unique [lmap object $launch { sta_object $object }]] {^(NULL)?$}]
  set capture [lsearch -all -inline -not -regexp [lsort -unique [lmap object $capture { sta_object $object }]] {^(NULL)?$}]
  if {![llength $launch] || ![llength $capture]} {
    return -
  }
  set worst ""
  foreach path_end [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

proc summarize {names} {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  set parts {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend parts "$count $name"
  }
  if {[llength $parts] > 4} {
    set parts [concat [lrange $parts 0 3] [list "[expr {[llength $parts] - 4}] more"]]
  }
  return [join $parts ", "]
}

proc depth_range {depths} {
  set depths [lsort -integer -unique $depths]
  if {![llength $depths]} {
    return -
  }
  if {[llength $depths] == 1} {
    return [lindex $depths 0]
  }
  return "[lindex $depths 0]-[lindex $depths end]"
}

proc measure {name direction points station end_pattern found} {
  set ::end_pattern $end_pattern
  if {$direction eq "forward"} {
    set trace [trace_forward $points $station]
  } else {
    set trace [trace_backward $points $station]
  }
  if {![dict size [dict get $trace ends]]} {
    fail "$name: the trace from [llength $points] points reaches no end"
  }

  set nets {}
  dict for {state flag} [dict get $trace states] {
    dict set nets [lindex $state 0] 1
  }
  set total 0.0
  set longest 0.0
  set by_layer {}
  set measured 0
  set unwired 0
  dict for {net lengths} [net_lengths [dict keys $nets]] {
    if {[dict size $lengths]} {
      incr measured
    } else {
      incr unwired
    }
    set length 0.0
    dict for {layer value} $lengths {
      set length [expr {$length + $value}]
      dict set by_layer $layer [expr {[lookup $by_layer $layer 0.0] + $value}]
    }
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  if {$measured == 0} {
    fail "$name: none of its [dict size $nets] nets has a $::length_source length"
  }
  set layers {}
  foreach layer [lsort -dictionary [dict keys $by_layer]] {
    if {$layer eq "hpwl"} continue
    set share [expr {100.0 * [dict get $by_layer $layer] / $total}]
    if {$share >= 0.5} {
      lappend layers "$layer [format %.0f $share]"
    }
  }

  set repeaters [dict create logic 0 flow 0 setup 0 hold 0]
  set seen {}
  dict for {key cell} [dict get $trace cells] {
    set inst [lindex $cell 0]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[is_repeater [$inst getMaster]]} {
      dict incr repeaters [repeater_kind $inst]
    }
  }

  set station_insts {}
  set station_names {}
  dict for {station_name station_entry} [dict get $trace stations] {
    lappend station_insts [lindex $station_entry 0]
    lappend station_names [register_name $station_name]
  }
  set end_names {}
  set end_objects {}
  set depths {}
  dict for {key end} [dict get $trace ends] {
    lassign $end kind end_name depth object
    if {$object ni $end_objects} {
      lappend end_names $end_name
      lappend end_objects $object
    }
    lappend depths $depth
  }
  set start_names {}
  foreach point $points {
    if {[string match *dbBTerm $point]} {
      lappend start_names [port_name [$point getName]]
    } elseif {[[[$point getInst] getMaster] isBlock]} {
      lappend start_names [[[$point getInst] getMaster] getName]/[port_name [[$point getMTerm] getName]]
    } else {
      lappend start_names [register_name [[$point getInst] getName]]
    }
  }

  # timing from the launching points to the capturing ones of every stage
  if {$direction eq "forward"} {
    set launch [concat [lmap point $points { expr {[string match *dbBTerm $point] ? $point : [$point getInst]} }] $station_insts]
    set capture [concat $end_objects $station_insts]
    set from $start_names
    set to $end_names
  } else {
    set launch [concat $end_objects $station_insts]
    set capture [concat $points $station_insts]
    set from $end_names
    set to $start_names
  }
  set slack [worst_slack $launch $capture]

  lappend ::metrics [list $name [dict size $nets] [format %.1f $longest] [format %.0f $total] \
    [expr {[llength $layers] ? [join $layers ", "] : "-"}] [depth_range $depths] [llength $station_insts] \
    [dict get $repeaters flow] [dict get $repeaters setup] [dict get $repeaters hold] $slack]
  if {$unwired && $::length_source ne "placement"} {
    lappend ::unwired "$name $unwired"
  }
  lappend ::sources [list $name $found "from [summarize $from]" \
    "through [expr {[llength $station_names] ? [summarize $station_names] : "no station"}]" "to [summarize $to]"]
  puts [format "%s: %d nets, %.0f um, stations %s, slack %s" $name [dict size $nets] $total [depth_range $depths] $slack]
}

# the length source follows what the database holds
if {[grt::have_detailed_route $block]} {
  set length_source detailed
  set length_note "the detailed routes, decoded segment by segment"
} elseif {[grt::have_routes]} {
  set length_source global
  set length_note "the global routes, as the router reports them"
} else {
  set length_source placement
  set length_note "placement only, half-perimeter of the pins of each net and no layers"
}

set metrics {}
set sources {}
set unwired {}
set bank fakeregfile_128x64

measure "thru_in to west station" forward [ports_matching thru_in*] "" {^u_thru_west\.} \
  "forward from the thru_in ports to the u_thru_west registers"
measure "west station to east station" forward [register_outputs {^u_thru_west\.}] "" {^u_thru_east\.} \
  "forward from the u_thru_west registers to the u_thru_east registers"
measure "east station to thru_out" forward [register_outputs {^u_thru_east\.}] "" {^thru_out} \
  "forward from the u_thru_east registers to the thru_out ports"
measure "through-bus, thru_in to thru_out" forward [ports_matching thru_in*] {^u_thru_(west|east)\.} {^thru_out} \
  "forward from thru_in, through the u_thru_west and u_thru_east registers, to thru_out"
measure "bank address tree" backward [macro_pins $bank {^(raddr_in|ren_in)}] "" "" \
  "back from raddr_in and ren_in of the $bank macros to the registers"
measure "gather" forward [macro_pins $bank {^rdata_out}] {^u_pipe\.g_bank\\\[[0-9]+\\\]\.u_bank\.} {^u_pipe\.u_select\.} \
  "forward from rdata_out of the $bank macros, through the u_bank registers, to the u_select registers"
measure "write-back" backward [macro_pins $bank {^(waddr_in|wdata_in|wmask_in|wen_in)}] "" "" \
  "back from waddr_in, wdata_in, wmask_in and wen_in of the $bank macros to the registers"
measure "dispatch" backward [concat [ports_matching plane*_data*] [ports_matching plane*_valid]] \
  {^u_plane\\\[[0-9]\\\]\.u_dispatch\.(entries|port_data|port_valid)} "" \
  "back from the plane ports, through the u_dispatch skid entries and port registers"
measure "reissue offer" forward [register_outputs {^u_plane\\\[[0-9]\\\]\.u_tracker\.rq_}] "" {^u_intake\.} \
  "forward from the u_tracker rq_ offer registers to the u_intake registers"
measure "reissue grant" forward [register_outputs {^u_intake\.grant}] "" {^u_plane\\\[[0-9]\\\]\.u_tracker\.} \
  "forward from the u_intake grant registers back to the u_tracker registers"

set header {bus nets "longest um" "total um" "layers %" stations "station flops" "flow repeaters" "setup repeaters" "hold repeaters" "worst slack ps"}
set notes [list \
  "database $db_path[expr {$run ne "" ? ", run $run" : ""}]" \
  "wire lengths from $length_note" \
  "setup timing at the slow corner, parasitics $parasitics, clocks $clocks" \
  "stations are register stages between the ends" \
  "flow repeaters come from port buffering and slew repair, setup and hold repeaters from timing repair"]
if {[llength $unwired]} {
  lappend notes "nets without a wire: [join $unwired ", "]"
}

set file [open [report_file] w]
puts $file [join $notes \n]
puts $file ""
puts $file [format_table [concat [list $header] $metrics]]
puts $file ""
foreach row $sources {
  puts $file "[lindex $row 0]: [lindex $row 1]"
  foreach part [lrange $row 2 end] {
    puts $file "  $part"
  }
}
close $file
puts "$report_name: written to [report_file]"

# the same table for the documents, as an included reStructuredText file
set document [env_or BUS_PLAN_DOC ""]
if {$document ne ""} {
  set file [open $document w]
  puts $file ".. generated by make reports (scripts/reports/bus_plan.tcl) from $db_path[expr {$run ne "" ? " of run $run" : ""}], not edited by hand"
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  set titles {Bus Nets "Longest (um)" "Total (um)" "Layers (%)" Stations "Station flops" "Flow repeaters" \
    "Setup repeaters" "Hold repeaters" "Worst slack (ps)"}
  foreach row [concat [list $titles] $metrics] {
    set marker "*"
    foreach cell $row {
      puts $file "   $marker - $cell"
      set marker " "
    }
  }
  puts $file ""
  foreach note $notes {
    puts $file "[string toupper [string index $note 0]][string range $note 1 end]."
  }
  close $file
  puts "$report_name: table written to $document"
}
