include = "signoff/torugart_psb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/torugart_psb.v"
odb = "build/final/torugart_psb.odb"
gds = "build/final/torugart_psb.gds"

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
