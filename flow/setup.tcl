# timing libraries
# the std cells are read first, so the session's units are theirs (ps, fF)
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    set libs [string toupper $corner]_LIBS
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc load_design {db} {
  read_db $db
  apply_settings
}

proc apply_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/layer_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc read_flow_sdc {} {
  # test controls stay free in the flow, so that shift paths get hold repair too
  set ::psb_test_free 1
  source $::env(FLOW_DIR)/flow.sdc
}

# cells added by repair or ties need their supply pins joined before the database is written
proc write_stage {name} {
  global_connect
  write_db $::env(BUILD_DIR)/$name.odb
}

set ::stage_start [clock seconds]

proc report_stage {name} {
  set file $::env(REPORT_DIR)/$name.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -format full_clock_expanded >> $file
  report_design_area >> $file
  puts "$name: wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, [expr {[clock seconds] - $::stage_start}] s into the stage"
  report_design_area
}
