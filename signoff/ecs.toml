include = "signoff/ecs.limits.toml"
design = "design.json"
patience = 3

[[goal]]
figure = "bench_credits_per_cycle_single"
min = 1.0

[files]
synth = "build/ecs/synth/ecs_synth.v"
def = "build/ecs/final/ecs_final.def"
gds = "build/ecs/final/ecs_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
