# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, fed from the M9 straps by via stacks
# the stacks are held to two cuts a layer, so they leave M5 to M7 open for signals under the straps
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# mesh of M8 and M9
# pdngen wants each rail joined to the next strap layer, which M8 can't be since it runs parallel to M2, so the mesh is a grid of its own
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER -pins {M8 M9}
add_pdn_stripe -grid mesh -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# their M4 supply pins run east-west, so the M9 straps cross them and drop a stack at each crossing
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen
