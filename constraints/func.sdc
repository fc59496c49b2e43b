# units are the liberty's: ps and fF

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ahb_clk -period 2000 [get_ports ahb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the macros have only a typical view, so they take 10% each way instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# test controls
# held low in functional use, while the implementation flow sets psb_test_free to leave them open for scan hold repair
if {![info exists ::psb_test_free] || !$::psb_test_free} {
  # test_mode and scan_en are 0 in functional use
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {plane*_valid plane*_data[*]}]

source /opt/signoff/sdc.tcl

# core_clk interfaces
set core_io [at_mean_arrival core_clk]

set_input_delay {*}$core_io -max 450 [get_ports {desc_valid desc_data[*] fb_valid fb_data[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {desc_valid desc_data[*] fb_valid fb_data[*]}]
set_output_delay {*}$core_io -max 450 [get_ports {desc_ready fb_ready}]
set_output_delay {*}$core_io -min 0 [get_ports {desc_ready fb_ready}]

set_input_delay {*}$core_io -max 610 [get_ports {plane*_ready}]
set_input_delay {*}$core_io -min 0 [get_ports {plane*_ready}]
set_output_delay {*}$core_io -max 610 [get_ports {plane*_valid plane*_data[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {plane*_valid plane*_data[*]}]

set_input_delay {*}$core_io -max 555 [get_ports {thru_in[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {thru_in[*]}]
set_output_delay {*}$core_io -max 555 [get_ports {thru_out[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {thru_out[*]}]

# ahb_clk interface
set ahb_io [at_mean_arrival ahb_clk]

set_input_delay {*}$ahb_io -max 900 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_io -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$ahb_io -max 900 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$ahb_io -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# scan ports
# stitching joins them to the chains, so they get the smallest functional budget against both clocks
set_input_delay {*}$core_io -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core_io -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$ahb_io -max 450 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$ahb_io -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_io -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_io -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$ahb_io -max 450 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$ahb_io -min 0 -add_delay [get_ports {scan_out[*]}]

# resets
# the reset pins are asynchronous and enter two-stage synchronizers, so they get a bound of one period and no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# same for the ahb reset, against the ahb period
set_max_delay 2000 -ignore_clock_latency -from [get_ports ahb_rst_n]
set_false_path -hold -from [get_ports ahb_rst_n]

# clock crossings
# toggle handshakes with held data: each crossing is bounded by one period of its destination clock
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# the synchronizers resolve the capture, so the crossings have no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
