include = "signoff/dtf_engine.limits.toml"
design = "designs/dtf_engine.json"

[files]
synth = "build/engine/results/asap7/dtf_engine/base/1_2_yosys.v"
odb = "build/engine/results/asap7/dtf_engine/base/6_final.odb"
gds = "build/engine/results/asap7/dtf_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtf_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtf_engine_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

[[fault]]
patch = "tests/faults/chain_plus_one.patch"
fails = "bench"

[[allow]]
what = "constant_output"
names = ["res_rd_data[63]"]
reason = "an engine record always carries the track type 01 in bits 63:62, so bit 63 is 0 in every word; the top passes it on unchanged"
