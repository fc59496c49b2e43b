source $::env(FLOW_DIR)/setup.tcl

load_design $::env(BUILD_DIR)/eco.odb
set block [ord::get_db_block]

# An instance with a net's name reads as that net's node in a SPEF (STA-1652 in the ECO of run
# signoff-8, on the tree's port-delay buffers, which commit 13f725f names after their output net),
# and clashes with the net in the netlist. Such an instance takes a suffix.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set index 0
  while {[$block findInst "${name}_buf$index"] ne "NULL" || [$block findNet "${name}_buf$index"] ne "NULL"} {
    incr index
  }
  $inst rename "${name}_buf$index"
  incr renamed
}
puts "final: $renamed instances renamed apart from the nets of the same name"

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fillers close the rows; asap7's fill cells carry only the rails, so the routing stays as it is
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

file mkdir $::env(FINAL_DIR)
write_db $::env(FINAL_DIR)/$::env(DESIGN).odb
write_def $::env(FINAL_DIR)/$::env(DESIGN).def
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)] $::env(FINAL_DIR)/$::env(DESIGN).v

# extracted parasitics and the timing at each corner, for the flow's own record
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_DIR)/$::env(DESIGN).spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FINAL_DIR)/$::env(DESIGN).spef
}
report_stage final
report_worst_slack -min >> $::env(REPORT_DIR)/final.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT_DIR)/final.rpt
report_clock_skew >> $::env(REPORT_DIR)/final.rpt
