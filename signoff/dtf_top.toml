include = ["signoff/dtf_top.limits.toml", "signoff/dtf_top_power.toml"]
design = "designs/dtf_top.json"
related_clocks = [["clk_core", "clk_link"]]
# Eight hardened engines under the top: every tool gets three times its time-out.
patience = 3

[vars]
engine_views = "build/engine/views"

[files]
synth = "build/top/results/asap7/dtf_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/dtf_top/base/6_final.odb"
gds = "build/top/results/asap7/dtf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtf_top_shift.sdc"]

[[macro]]
name = "dtf_engine"
lef = "$engine_views/dtf_engine.lef"
gds = "build/engine/results/asap7/dtf_engine/base/6_final.gds"
lib = { slow = "$engine_views/dtf_engine_slow.lib", fast = "$engine_views/dtf_engine_fast.lib", typical = "$engine_views/dtf_engine_typ.lib" }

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
what = "unread_input"
names = ["lnk_data[134]", "lnk_data[278]"]
reason = "bit 6 of each beat's tag (bits 134 and 278) is reserved and ignored (Downstream Track Finder: Interface, section 4, Beat Formats), so no logic reads it"

# The raw reset reaches only the first flop of its two-flop synchronizer,
# which samples it as data, so assertion and release both take two edges.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
to = ["u_core_reset_sync.stage1", "u_link_reset_sync.stage1"]
modes = ["func"]
reason = "The raw reset reaches only the first flop of its two-flop synchronizer, which samples it as data, so assertion and release both take two edges."

# Bit 63 of every engine's read data is tied low inside the engine, so its
# view has no clock arc for it.
[[crossing]]
scheme = "static"
from = ["u_engine_*.res_rd_data[63]"]
to = ["u_output_merger.gen_return[*].previous_data", "u_output_merger.return_data"]
reason = "an engine record always carries the track type 01 in bits 63:62, so bit 63 is 0 in every word"

# The engine chains run from the top's scan_in ports straight into the
# engines. In func, scan_en = 0 deselects every scan input inside them.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine_*.scan_in"]
modes = ["func"]
reason = "scan data, used only in the shift mode; with scan_en held at 0 the engines' scan muxes pass functional data"
