# pins by interface
# every position is computed here, so the through-bus order is fixed for both neighbours
set placed_pins {}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# a row of pins on one edge from start, pitch in tracks of the edge's layer
proc pin_row {names edge start pitch} {
  global die_width die_height placed_pins
  set length $::env(PIN_LENGTH)
  if {$edge in {north south}} {
    set layer M5
    set track 0.048
    set offset 0.012
  } else {
    set layer M4
    set track 0.048
    set offset 0.012
  }
  set position [expr {$offset + $track * ceil(($start - $offset) / $track)}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {$die_height - $length / 2.0}]]; set size [list 0.024 $length] }
      south { set location [list $position [expr {$length / 2.0}]]; set size [list 0.024 $length] }
      west { set location [list [expr {$length / 2.0}] $position]; set size [list $length 0.024] }
      east { set location [list [expr {$die_width - $length / 2.0}] $position]; set size [list $length 0.024] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed_pins $name
    set position [expr {$position + $pitch * $track}]
  }
}

proc row_span {count pitch} {
  return [expr {$count * $pitch * 0.048}]
}

# through-bus: bit 0 at the south end, thru_out[i] level with thru_in[i]
set thru_pitch [expr {int(($core_height - 2.0) / 576 / 0.048)}]
set thru_start [expr {$core_y0 + ($core_height - [row_span 576 $thru_pitch]) / 2.0}]
pin_row [bus thru_in 576] west $thru_start $thru_pitch
pin_row [bus thru_out 576] east $thru_start $thru_pitch

# plane ports: plane p above column p
set plane_pitch [expr {int(($column_width - 2.0) / 66 / 0.048)}]
for {set plane 0} {$plane < 8} {incr plane} {
  set names [concat plane${plane}_ready plane${plane}_valid [bus plane${plane}_data 64]]
  set start [expr {$columns_x0 + $plane * $column_width + ($column_width - [row_span 66 $plane_pitch]) / 2.0}]
  pin_row $names north $start $plane_pitch
}

# south edge: test at the west end, descriptor, clocks and feedback at the center, ahb at the east end
set south_pitch 6
set test [concat [bus scan_in 16] [bus scan_out 16] scan_en test_mode]
pin_row $test south [expr {$core_x0 + $slab}] $south_pitch

set center [concat desc_valid [bus desc_data 64] desc_ready core_rst_n core_clk ahb_clk ahb_rst_n fb_valid [bus fb_data 64] fb_ready]
pin_row $center south [expr {($die_width - [row_span [llength $center] $south_pitch]) / 2.0}] $south_pitch

set ahb [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready \
  [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
pin_row $ahb south [expr {$core_x1 - $slab - [row_span [llength $ahb] $south_pitch]}] $south_pitch

# every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} {
    error "pins: [$bterm getName] has no interface"
  }
}
