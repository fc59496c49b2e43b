yosys -import

set top $::env(DESIGN)
set results $::env(SYNTH_DIR)
set reports $::env(REPORT_DIR)
file mkdir $results $reports

# cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
# the clock gate wrapper is read in its cell view, so its latch never reaches synthesis
foreach file $::env(RTL_FILES) {
  if {[file tail $file] eq "psb_clock_gate.v"} {
    set file $::env(FLOW_DIR)/psb_clock_gate.v
  }
  read_verilog -defer -sv $file
}
chparam -set SKID_DEPTH $::env(SKID_DEPTH) $top
hierarchy -check -top $top

# station instances, recorded before flattening for the floorplan
set stations [open $results/stations.tcl w]
foreach cell [tee -q -s result.string select -list $top/t:psb_thru_station] {
  set name [lindex [split $cell /] end]
  puts $stations "lappend station_instances [string trimleft $name \\]"
}
close $stations

# generic synthesis
synth -top $top -flatten -run :fine {*}$::env(SYNTH_ARGS)
synth -top $top -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# clock gates for enabled register groups
# groups below the minimum keep their enable mux, which is smaller than a gate
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# logic
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
set libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend libs -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$libs {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD)
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/$top.v
