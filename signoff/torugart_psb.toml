include = "signoff/torugart_psb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/torugart_psb.v"
odb = "build/final/torugart_psb.odb"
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

# the uniform workload again from another seed; the limit is the locked one
[[goal]]
figure = "bench_reseeded_selections_per_kcycle"
min = 1000

[[goal]]
figure = "bench_reseeded_feedback_per_kcycle"
min = 500
