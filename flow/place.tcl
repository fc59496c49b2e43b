source $::env(FLOW_DIR)/setup.tcl

load_design $::env(BUILD_DIR)/global_place.odb
read_flow_sdc

# legalization
detailed_placement
estimate_parasitics -placement
report_stage legalized

# timing repair at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage placed
write_stage placed
