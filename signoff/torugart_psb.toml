include = "signoff/torugart_psb.limits.toml"
design = "design.json"
patience = 4

# CI measures the outline on the floorplan, whose die is the final one
[vars]
layout = "build/final/torugart_psb.odb"

[files]
synth = "build/synth/torugart_psb.v"
odb = "$layout"
gds = "build/final/torugart_psb.gds"

# the plan's budgets where the statement of work gives none: each mirrors the given direction of its interface
[[timing.port]]
name = ["desc_ready", "fb_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["plane*_ready"]
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = ["ahb_hrdata*", "ahb_hreadyout", "ahb_hresp"]
modes = ["func"]
output_ns = [0.0, 0.9]

# stitching adds the scan ports; in the function mode they keep the smallest functional budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# scan shift at 10 ns keeps the functional port delays, the smallest of which is 0.45 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# drivers and loads of the plan: the rail MACs are across the die, so the plane ports see 20 fF
[[timing.port]]
name = ["plane*_valid", "plane*_data*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after placement"

# the uniform workload again from seeds 3 and 5; the limit is the locked one
[[goal]]
figure = "bench_reseeded_selections_per_kcycle"
min = 1000

[[goal]]
figure = "bench_reseeded_feedback_per_kcycle"
min = 500

[[goal]]
figure = "bench_seed5_selections_per_kcycle"
min = 1000

[[goal]]
figure = "bench_seed5_feedback_per_kcycle"
min = 500

# the uniform run on connections 0 to 255, which reads both macros of a plane evenly
[[goal]]
figure = "bench_low_range_selections_per_kcycle"
min = 1000

# inputs that the interface defines but the block does not read
[[allow]]
what = "unread_input"
names = ["desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the descriptor's top 9 bits are reserved, must arrive as zero, and are replaced by the tracker tag"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte address bits are unused, and only NONSEQ and SEQ (htrans[1] high) start a transfer"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.capture"]
reason = "the core reset pin is asynchronous and enters a two-stage synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["ahb_rst_n"]
to = ["u_ahb_reset.u_sync.capture"]
reason = "the ahb reset pin is asynchronous and enters a two-stage synchronizer in ahb_clk"

[[crossing]]
scheme = "reset"
from = ["u_ahb_reset.u_sync.settle", "u_core_reset.u_sync.settle"]
reason = "each synchronized reset also clears the far side of the crossing, through a synchronizer in the far clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack", "u_cdc.cfg_req", "u_cdc.cmd_ack", "u_cdc.cmd_req", "u_cdc.stat_ack", "u_cdc.stat_req"]
reason = "toggle request and acknowledge of the three handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_held"]
to = ["u_cdc.cfg_drain_th", "u_cdc.cfg_ecn_shift", "u_cdc.cfg_init_credit", "u_cdc.cfg_quiesce", "u_cdc.cfg_suspect_th", "u_cdc.cfg_window_log2"]
reason = "configuration words are held on the ahb side until the synchronized request toggle loads them in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_held_op", "u_cdc.cmd_held_wdata", "u_cdc.cmd_held_record", "u_cdc.cmd_held_plane", "u_cdc.cmd_held_conn"]
to = ["u_cdc.cmd_write", "u_cdc.cmd_wdata", "u_cdc.cmd_record", "u_cdc.cmd_plane", "u_cdc.cmd_conn"]
reason = "command fields are held on the ahb side until the synchronized request toggle loads them in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.stat_held"]
to = ["u_cdc.ahb_core_ready", "u_cdc.ahb_plane_state", "u_cdc.ahb_quiescing"]
reason = "status is held on the core side until the synchronized request toggle loads it in ahb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_result"]
to = ["u_ahb.record_data"]
reason = "the command result is held on the core side until the synchronized acknowledge toggle lets the ahb side read it"
