source $::env(FLOW_DIR)/setup.tcl

load_design $::env(ECO_INPUT)

# extraction reorders every net's wires, after which detailed_route stops on them (DRT-0206),
# so it runs in a session of its own and the ECO reads only the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
