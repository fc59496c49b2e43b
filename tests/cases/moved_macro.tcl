# deliberate test bug: one bank macro is moved 6 um into its channel, which the floorplan check must reject
set db_file [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/placed.odb"}]
read_db $db_file
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lassign [$inst getLocation] x y
  set step [expr {6 * [$block getDbUnitsPerMicron]}]
  $inst setPlacementStatus PLACED
  if {[$inst getOrient] eq "MY"} {
    $inst setLocation [expr {$x + $step}] $y
  } else {
    $inst setLocation [expr {$x - $step}] $y
  }
  $inst setPlacementStatus FIRM
  puts "fault: [$inst getName] moved 6 um toward its partner"
  break
}

write_db $db_file
