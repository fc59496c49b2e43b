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

# pins on M8
# Every rail's stack passes M8, so an M8 strap is 0.4 um wide and centred on a rail of its own net. A wider
# strap covers rails of the other net and shorts to their stacks. The pitch is 12 rows, the nets stand 11 rows
# apart, and the offset keeps the last strap off the core's top edge, where the array would be cut short.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER -pins M8
add_pdn_stripe -grid mesh -layer M8 -width 0.4 -spacing 2.57 -pitch 6.48 -offset 1.35
# the 10 by 3 array takes in the two cuts of the rail stack under the strap, so no cut stands beside another
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114} -max_columns 10 -max_rows 3

# macros
# their M4 supply pins run east-west, so the M9 straps cross them and drop a stack at each crossing
# The M8 straps over them are centred on their own pins (0.768 um apart), which holds for R0 and MY only.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M8 -width 0.4 -spacing 2.288 -pitch 6.144 -offset 1.2 -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
# a pin under an M8 strap of its own net gets no stack to M9, so it is joined to that strap instead
add_pdn_connect -grid macros -layers {M4 M8} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114} -max_columns 10 -max_rows 3

pdngen

# macro straps as pins
# A macro grid takes no -pins, so they are added here. Without them each bank draws its current along a
# single M9 strap from the pins in the rows above and below it.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m8 || [$shape getDX] < $dbu} {
          continue
        }
        if {[$shape xMin] >= [$outline xMin] && [$shape xMax] <= [$outline xMax] &&
            [$shape yMin] >= [$outline yMin] && [$shape yMax] <= [$outline yMax]} {
          odb::dbBox_create $pin $m8 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  $pin setPlacementStatus FIRM
}
