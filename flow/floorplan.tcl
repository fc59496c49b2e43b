source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_lefs
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# scan flops and gate enables
swap_scan_flops $block
tie_gate_enables $block

# outline
# The die was fixed at the RTL freeze, where 52% starting utilization at 1.8:1 gave 4,939 sites by
# 542 rows. It stays so while cells are added, and the utilization moves instead.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin $::env(CORE_MARGIN)
set site_width 0.054
set row_height 0.27
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%, aspect %.4f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_width / $die_height}]]

# synthesis buffers go once the die is sized, and repair_design buffers the placed nets again
remove_buffers

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro rows
set halo $::env(MACRO_HALO)
set slab $::env(STATION_SLAB_WIDTH)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

proc snap {value grid origin mode} {
  return [expr {$origin + $grid * [tcl::mathfunc::$mode [expr {($value - $origin) / $grid - 1e-9 * ($mode eq "ceil" ? 1 : -1)}]]}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# plane and macro index come from the generate subscripts of each instance, outermost first
proc subscripts {inst} {
  set found {}
  foreach {match index} [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]] {
    lappend found $index
  }
  return $found
}

proc place_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set banks [macros_of $block fakeregfile_128x64]
set trackers [macros_of $block fakeram_256x64]
if {[llength $banks] != 16 || [llength $trackers] != 8} {
  error "floorplan: expected 16 fakeregfile_128x64 and 8 fakeram_256x64, found [llength $banks] and [llength $trackers]"
}
set bank_master [[lindex $banks 0] getMaster]
set tracker_master [[lindex $trackers 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set tracker_width [expr {[$tracker_master getWidth] / double($dbu)}]
set tracker_height [expr {[$tracker_master getHeight] / double($dbu)}]

set columns_x0 [expr {$core_x0 + $slab + $halo}]
set column_width [expr {($core_width - 2.0 * ($slab + $halo)) / 8.0}]
set channel [expr {$column_width - 2.0 * $bank_width}]
if {$channel < $::env(BANK_CHANNEL_MIN)} {
  error "floorplan: bank channel of [format %.2f $channel] um is under $::env(BANK_CHANNEL_MIN) um"
}
set bank_row_height [expr {$bank_height + 2.0 * $halo}]
set tracker_row_height [expr {$tracker_height + 2.0 * $halo}]
set logic_band [expr {$core_height - $::env(DISPATCH_STRIP_HEIGHT) - $bank_row_height - $tracker_row_height}]
# The macros' pins run east-west on M4, so each macro row sits on a multiple of 2.16 um from
# the core edge, which is a whole number of rows and of M4 tracks (0.048 um). Banks at half a
# track off left their pins between tracks, and detailed routing found no path to some of
# them (DRT-0255).
set macro_grid [expr {$row_height * 8}]
set bank_y [snap [expr {$core_y0 + $logic_band + $halo}] $macro_grid $core_y0 floor]
set tracker_y [snap [expr {$bank_y + $bank_height + 2.0 * $halo}] $macro_grid $core_y0 ceil]
puts [format "floorplan: columns %.2f um, bank channel %.2f um, logic band %.2f um" $column_width $channel $logic_band]

# banks: plane p's two macros in column p, pins facing each other across the channel
foreach inst $banks {
  lassign [subscripts $inst] plane index
  if {$plane eq "" || $index eq ""} {
    error "floorplan: no plane and macro subscripts in [$inst getName]"
  }
  set x0 [expr {$columns_x0 + $plane * $column_width}]
  if {$index == 0} {
    place_macro $inst [snap $x0 $site_width $core_x0 ceil] $bank_y MY
  } else {
    place_macro $inst [snap [expr {$x0 + $column_width - $bank_width}] $site_width $core_x0 floor] $bank_y R0
  }
}

# trackers: plane p's ring in column p, pins facing east over the bank channel
foreach inst $trackers {
  set plane [lindex [subscripts $inst] 0]
  if {$plane eq ""} {
    error "floorplan: no plane subscript in [$inst getName]"
  }
  set x0 [expr {$columns_x0 + $plane * $column_width}]
  place_macro $inst [snap $x0 $site_width $core_x0 ceil] $tracker_y MY
}

# keep-outs and taps
# rows are cut around every macro by the halo, so no cell stands against a macro edge
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# station slabs
# the west station is the one that samples thru_in, and each slab also takes the cells its flops drive
source $::env(SYNTH_DIR)/stations.tcl
proc station_cells {block instance} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first "$instance." [$inst getName]] == 0} {
      lappend flops $inst
    }
  }
  return $flops
}

set slabs {}
foreach instance $station_instances {
  set flops [station_cells $block $instance]
  set side east
  foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] && [string match thru_in* [[lindex [$net getBTerms] 0] getName]]} {
      set side west
      break
    }
  }
  if {[dict exists $slabs $side]} {
    error "floorplan: both stations look $side"
  }
  dict set slabs $side $flops
}

foreach side {west east} {
  set flops [dict get $slabs $side]
  if {[llength $flops] != 576} {
    error "floorplan: $side station has [llength $flops] flops, not 576"
  }
  set members $flops
  foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne [[$flop getMaster] getName] && $inst ni $members} {
        if {[string match INV* [[$inst getMaster] getName]] || [string match BUF* [[$inst getMaster] getName]]} {
          lappend members $inst
        }
      }
    }
  }
  if {$side eq "west"} {
    set box [list $core_x0 $core_y0 [expr {$core_x0 + $slab}] $core_y1]
  } else {
    set box [list [expr {$core_x1 - $slab}] $core_y0 $core_x1 $core_y1]
  }
  set region [odb::dbRegion_create $block station_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region station_$side]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: station_$side holds [llength $members] cells"
}

# pins and power
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl

# ties
repair_tie_fanout -separation 0.5 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

write_stage floorplan
report_design_area
