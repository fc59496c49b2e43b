set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set view $::env(PORT_VIEW)
set corner $::env(HANDOFF_CORNER)
set library [expr {[info exists ::env(PORT_LIBERTY)] ? $::env(PORT_LIBERTY) : "$out/${design}_$corner.lib"}]
set derated [expr {[info exists ::env(PORT_DERATED)] && $::env(PORT_DERATED)}]
set label ${view}[expr {$derated ? "_derated" : ""}]_$corner
if {[info exists ::env(PORT_TABLE)]} {
  set label $::env(PORT_TABLE)
}
set table $out/check/ports_$label.txt
file mkdir $out/check
file delete $table

proc fail {message} {
  puts stderr "port timing: $message"
  exit 1
}

proc lookup {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

foreach path [list $out/model_$corner.sdc $out/$design.lef $library] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# the cells of the corner, for the flat block and for the driving cell of the ports
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# the block flat, on its own cells and extracted parasitics
if {$view eq "flat"} {
  read_db $::env(FINAL_DIR)/$design.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(FINAL_DIR)/$design.spef
}

# the block as a view: its LEF and model under a top that passes every port straight through
if {$view eq "model"} {
  read_lef $::env(TECH_LEF)
  read_lef $out/$design.lef
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$out/$design.lef has no macro $design"
  }
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set widths $name [expr {max([lookup $widths $name -1], $bit)}]
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set top [open $out/check/handoff_top.v w]
  puts $top "module handoff_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
    puts $top "  [dict get $directions $name] $range$name;"
  }
  puts $top "  $design block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $out/check/handoff_top.v
  link_design handoff_top
}

# The function-mode constraints of the model, with port delays taken from the clock port instead of a
# register's clock pin, since the top has no such pin. write_timing_model leaves the derates out of the
# arcs, so both views are compared without them, and the flat block is timed with them only to show the gap.
set source [open $out/model_$corner.sdc]
set text [read $source]
close $source
regsub -all {\\\n\s*} $text { } text
set sdc [open $out/check/ports_$label.sdc w]
foreach line [split $text \n] {
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  if {!$derated && [regexp {^set_timing_derate} $line]} continue
  puts $sdc $line
}
close $sdc
source $out/check/ports_$label.sdc
if {$view eq "flat"} {
  read_spef $::env(FINAL_DIR)/$design.spef
}

# worst slack of the paths from each input and to each output
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $table w]
set timed 0
foreach pin [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $pin]
  if {$port in $clock_ports} continue
  # a port whose net reaches no pin inside has no timing, while OpenSTA still gives its vertex a slack
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts $file "$port [get_property $pin direction] none none"
  } else {
    puts $file "$port [get_property $pin direction] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  incr timed
}
close $file
puts "port timing: $timed ports of the $view view at the $corner corner in $table"
