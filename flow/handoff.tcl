# one corner a session: with several corners loaded, the fast view takes the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$::env(DESIGN).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/$::env(DESIGN).spef

set out $::env(BUILD_DIR)/handoff
file mkdir $out
# the model adds the source latency to its arcs, so the ports carry none
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
  write_sdc $out/$::env(DESIGN).sdc
}
