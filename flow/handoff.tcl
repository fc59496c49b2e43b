set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# abstract: signal pins, M1 to M7 blocked over the whole die, supply pins on M8 and M9
if {$view eq "lef"} {
  read_db $::env(FINAL_DIR)/$design.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  write_abstract_lef -bloat_occupied_layers $out/$design.raw.lef

  # The M9 straps carry no pin in the database, since pdngen makes pins on M8 alone, so they are added
  # as a second port of each supply. The stacks' landing pads on M8 stay as obstructions.
  set m9_ports {}
  set m8_obstructions {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set pin_boxes {}
    foreach bpin [[$block findBTerm [$net getName]] getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch [[$box getTechLayer] getName] {
          M9 {
            if {![dict exists $pin_boxes $rect]} {
              dict lappend m9_ports [$net getName] $rect
            }
          }
          M8 {
            set covered 0
            foreach pin_box [dict keys $pin_boxes] {
              lassign $pin_box x0 y0 x1 y1
              if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                set covered 1
                break
              }
            }
            if {!$covered} {
              lappend m8_obstructions $rect
            }
          }
        }
      }
    }
  }

  set source [open $out/$design.raw.lef]
  set lef [open $out/$design.lef w]
  set in_obstructions 0
  set keep 1
  set supplies 0
  set obstructions 0
  while {[gets $source line] >= 0} {
    if {[regexp {^  END (VDD|VSS)$} $line -> supply] && [dict exists $m9_ports $supply]} {
      incr supplies
      puts $lef "    PORT"
      puts $lef "      LAYER M9 ;"
      foreach rect [dict get $m9_ports $supply] {
        puts $lef "        RECT [join [lmap value $rect { expr {$value / double($dbu)} }]] ;"
      }
      puts $lef "    END"
    }
    # whole-die obstructions are kept on M1 to M7 only, and M8 is listed shape by shape
    if {$line eq "  OBS"} {
      set in_obstructions 1
      incr obstructions
    }
    if {$in_obstructions && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
    }
    if {$in_obstructions && $line eq "  END"} {
      puts $lef "    LAYER M8 ;"
      foreach rect $m8_obstructions {
        puts $lef "     RECT [join [lmap value $rect { expr {$value / double($dbu)} }]] ;"
      }
      set in_obstructions 0
      set keep 1
    }
    if {$keep} {
      puts $lef $line
    }
  }
  close $source
  close $lef
  file delete $out/$design.raw.lef
  if {$supplies != 2 || $obstructions != 1} {
    puts stderr "handoff: the abstract got M9 straps on $supplies of the two supply pins and $obstructions obstruction sections"
    exit 1
  }
  puts "handoff: $out/$design.lef with [llength [dict get $m9_ports VDD]] VDD and [llength [dict get $m9_ports VSS]] VSS straps on M9, [llength $m8_obstructions] M8 obstructions"
  exit 0
}

set corner [expr {$view in {inputs liberty} ? $::env(HANDOFF_CORNER) : "slow"}]
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_DIR)/$design.spef
set ::clock_tree_built 1

# constraints of a mode, with each reference pin and number resolved at the slow corner
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  source constraints/$mode.sdc
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  puts "handoff: $out/${design}_$mode.sdc"
  exit 0
}

# port constraints of the timing model, one corner a session
# write_timing_model adds the clock port's driving cell to every arc, so model_<corner>.sdc is a copy of the
# function-mode SDC without set_driving_cell on the clock ports. The hand-off check times both of its views
# on that copy.
if {$view eq "inputs"} {
  set source [open $out/${design}_func.sdc]
  set sdc [open $out/model_$corner.sdc w]
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[regexp {^set_driving_cell .*\[get_ports \{?(core_clk|ahb_clk)\}?\]$} $line]} {
      incr dropped
      continue
    }
    puts $sdc $line
  }
  close $source
  close $sdc
  if {$dropped != 2} {
    puts stderr "handoff: expected a driving cell on each of the two clock ports of ${design}_func.sdc, found $dropped"
    exit 1
  }
  source $out/model_$corner.sdc
  read_spef $::env(FINAL_DIR)/$design.spef

  # write_timing_model also counts a data input's driving cell into that input's setup and hold arcs,
  # while a top times the same driver again into the pin's capacitance. The arcs are therefore written
  # with each driving cell replaced by the transition it gives at the port, measured here because
  # OpenSTA cannot take a driving cell off again.
  set source [open $out/model_$corner.sdc]
  set sdc [open $out/model_${corner}_arcs.sdc w]
  set driven {}
  while {[gets $source line] >= 0} {
    if {[regexp {^set_driving_cell } $line]} {
      if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> names]} {
        puts stderr "handoff: cannot read the ports of '$line'"
        exit 1
      }
      lappend driven {*}$names
      continue
    }
    puts $sdc $line
  }
  close $source

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      lappend clock_ports [get_full_name $clock_source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    lappend inputs $name
    foreach edge {rise fall} {
      foreach limit {max min} {
        set slew [get_property $port slew_${limit}_$edge]
        puts $sdc "set_input_transition -$edge -$limit [format %.4f $slew] \[get_ports {$name}\]"
      }
    }
  }
  close $sdc
  if {[lsort $driven] ne [lsort $inputs]} {
    puts stderr "handoff: the driving cells of model_$corner.sdc are on [llength $driven] ports, not on the [llength $inputs] data inputs"
    exit 1
  }
  puts "handoff: $out/model_$corner.sdc, and $out/model_${corner}_arcs.sdc with the transitions of [llength $inputs] inputs"
  exit 0
}

# timing model of the function mode
# write_timing_model leaves the derates out of the arcs, so the model is nominal.
source $out/model_${corner}_arcs.sdc
# the model is timed on the SPEF that the SDC's loads were set after
read_spef $::env(FINAL_DIR)/$design.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "handoff: $out/${design}_$corner.lib"
