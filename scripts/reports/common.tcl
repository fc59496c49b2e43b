proc fail {message} {
  puts stderr "$::report_name: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what $path is missing"
  }
  if {[file size $path] == 0} {
    fail "$what $path is empty"
  }
  return $path
}

proc report_file {} {
  set directory [env_or REPORT_DIR build/reports]
  file mkdir $directory
  return [file join $directory $::report_name.txt]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# columns padded to their widest entry, numbers right-aligned
proc format_table {rows} {
  set widths {}
  set numeric {}
  foreach row $rows {
    for {set column 0} {$column < [llength $row]} {incr column} {
      set cell [lindex $row $column]
      if {$column >= [llength $widths]} {
        lappend widths 0
        lappend numeric 1
      }
      if {[string length $cell] > [lindex $widths $column]} {
        lset widths $column [string length $cell]
      }
      if {$row ne [lindex $rows 0] && ![regexp {^(-?[0-9.]+%?|-)$} $cell]} {
        lset numeric $column 0
      }
    }
  }
  set lines {}
  foreach row $rows {
    set cells {}
    for {set column 0} {$column < [llength $row]} {incr column} {
      set width [lindex $widths $column]
      set align [expr {[lindex $numeric $column] ? "" : "-"}]
      lappend cells [format "%${align}*s" $width [lindex $row $column]]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return [join $lines \n]
}

# the session's own database, with a block that has a core
proc load_database {path} {
  need_file $path database
  if {[catch {read_db $path} message]} {
    fail "cannot read $path: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$path holds no block"
  }
  set ::dbu [$block getDbUnitsPerMicron]
  return $block
}

# a second database beside the session's, read through odb alone
proc open_database {path} {
  need_file $path database
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

proc read_corner {corner} {
  switch $corner {
    slow { set libs [need_env SLOW_LIBS] }
    fast { set libs [need_env FAST_LIBS] }
    default { fail "unknown corner $corner, expected slow or fast" }
  }
  foreach lib [concat $libs [need_env MACRO_LIBS]] {
    need_file $lib "liberty file"
    if {[catch {read_liberty $lib} message]} {
      fail "cannot read $lib: $message"
    }
  }
}

proc has_clock_tree {block} {
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# parasitics in order of preference: SPEF, extraction of detailed routes, global routes, placement
proc load_parasitics {block spef} {
  source [need_file [file join [need_env PLATFORM_DIR] setRC.tcl] "RC settings"]
  set_wire_rc -clock -layer [env_or CLOCK_RC_LAYER M5]
  if {$spef ne ""} {
    need_file $spef SPEF
    if {[catch {read_spef $spef} message]} {
      fail "cannot read $spef: $message"
    }
    return "SPEF $spef"
  }
  if {[grt::have_detailed_route $block]} {
    set rules [need_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules] "extraction rules"]
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
      fail "extraction failed: $message"
    }
    return "extracted from the detailed routes"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from the global routes"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# functional constraints, with the clocks propagated once the tree is built
proc read_constraints {block} {
  set sdc [need_file [env_or REPORT_SDC constraints/func.sdc] SDC]
  set ::clock_tree_built [has_clock_tree $block]
  if {[catch {source $sdc} message]} {
    fail "cannot read $sdc: $message"
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    return "propagated"
  }
  return "ideal, the database has no clock tree"
}

proc lookup {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# a report left from an earlier run must not outlive a failed one
file delete [report_file]
