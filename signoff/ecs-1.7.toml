include = "signoff/ecs.limits.toml"
design = "build/ecs-1.7/source/design.json"
patience = 3

[[goal]]
figure = "bench_credits_per_cycle_single"
min = 1.0

[[goal]]
figure = "bench_credits_per_cycle_uniform"
min = 1.0

[[goal]]
figure = "power_mw"
max = 80.0

[files]
synth = "build/ecs-1.7/synth/ecs_synth.v"
def = "build/ecs-1.7/final/ecs_final.def"
gds = "build/ecs-1.7/final/ecs_final.gds"

[frozen]
start = "signoff/frozen/ecs-1.6.def"
keep = ["outline", "pins", "pin_order", "ports"]
layers = ["M8", "V8", "M9"]
reason = "release 1.7 is release 1.6 with a clock gate in front of every SRAM clock pin, built again by the same flow as a drop-in for the same place on the chip floorplan. Synthesis, placement, clock tree and signal routing are its own; the die, the pin shapes and order, the ports and the M8 and M9 power mesh stay as this grade's layout of release 1.6 has them, whose view signoff/frozen/ holds"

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

[[allow]]
what = "unread_input"
names = ["depth_data[44]", "depth_data[45]", "req0_data[16]", "req0_data[17]", "req0_data[18]", "req0_data[19]", "req0_data[20]", "req0_data[21]", "req0_data[22]", "req0_data[23]", "req0_data[24]", "req0_data[25]", "req0_data[26]", "req0_data[27]", "req0_data[28]", "req0_data[29]", "req0_data[30]", "req0_data[31]", "req0_data[45]", "req0_data[46]", "req0_data[47]", "req1_data[16]", "req1_data[17]", "req1_data[18]", "req1_data[19]", "req1_data[20]", "req1_data[21]", "req1_data[22]", "req1_data[23]", "req1_data[24]", "req1_data[25]", "req1_data[26]", "req1_data[27]", "req1_data[28]", "req1_data[29]", "req1_data[30]", "req1_data[31]", "req1_data[45]", "req1_data[46]", "req1_data[47]"]
reason = "bits that the depth packet and credit request formats leave unused; the specification says they are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement; the spare flops, added after routing, join none"
