include = "signoff/srp_top.limits.toml"
name = "srp_top$variant"
design = "$design"

# The default configuration, two lanes. make LANES=4 gives the four-lane one,
# named srp_top-lanes4, with -D variant=-lanes4 -D build=build/lanes4
# -D design=build/lanes4/design.json (the copy that defines SRP_LANES=4).
[vars]
variant = ""
build = "build"
design = "design.json"

[files]
synth = "$build/srp_top/1_synth.v"
odb = "$build/srp_top/6_final.odb"
gds = "$build/srp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srp_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/srp_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_top/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "srp_cond"
lef = "$build/srp_cond/views/srp_cond.lef"
gds = "$build/srp_cond/6_final.gds"
lib = { slow = "$build/srp_cond/views/srp_cond_slow.lib", fast = "$build/srp_cond/views/srp_cond_fast.lib", typical = "$build/srp_cond/views/srp_cond_typical.lib" }
report = "build/signoff/srp_cond$variant/report.json"

[[macro]]
name = "srp_tile"
lef = "$build/srp_tile/views/srp_tile.lef"
gds = "$build/srp_tile/6_final.gds"
lib = { slow = "$build/srp_tile/views/srp_tile_slow.lib", fast = "$build/srp_tile/views/srp_tile_fast.lib", typical = "$build/srp_tile/views/srp_tile_typical.lib" }
report = "build/signoff/srp_tile$variant/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/srp_fakeram_model.sv"]

# Scan ports outside shift, where they carry nothing: 25% of the period,
# what a path from the die's edge to a partition's scan port leaves outside
# (constraints/srp_top/ports.sdc)
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.222]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.222]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous at the pin and enters only the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"
