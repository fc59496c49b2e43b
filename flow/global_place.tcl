source $::env(FLOW_DIR)/setup.tcl

load_design $::env(BUILD_DIR)/floorplan.odb
read_flow_sdc
set block [ord::get_db_block]

# fanout limit
# scan_en, test_mode and the resets reach thousands of pins, and without a limit repair_design strings them into chains
set_max_fanout $::env(MAX_FANOUT) [current_design]

# port buffers
# the through-bus buffers join their station, so they stay in its slab
buffer_ports
foreach side {west east} {
  set group [$block findGroup station_$side]
  set pattern [expr {$side eq "west" ? "thru_in*" : "thru_out*"}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "global_place: $count port buffers join station_$side"
}

# global placement
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# electrical repair
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

report_stage global_place
write_stage global_place
