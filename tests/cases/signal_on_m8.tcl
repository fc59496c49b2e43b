# deliberate test bug: one signal net gets a short wire on M8 and one on M3, and the floorplan check must reject the M8 one
set db_file [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/placed.odb"}]
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set picked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  lappend picked $net
  if {[llength $picked] == 2} break
}

set encoder [odb::dbWireEncoder]
foreach net $picked layer {M3 M8} {
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint [expr {10 * $dbu}] [expr {10 * $dbu}]
  $encoder addPoint [expr {12 * $dbu}] [expr {10 * $dbu}]
  $encoder end
  puts "fault: [$net getName] wired on $layer"
}

write_db $db_file
