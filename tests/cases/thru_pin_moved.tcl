# bad input for the pin order check: thru_out[300] is moved one M4 track up, so it leaves above the height at which it enters
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set bterm [$block findBTerm {thru_out[300]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
lassign $rect x0 y0 x1 y1
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + 48}] $x1 [expr {$y1 + 48}]
write_db $::env(FAULT_DB)
puts "fault: thru_out\[300\] moved up by 48 nm into $::env(FAULT_DB)"
