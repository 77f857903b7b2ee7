include = "signoff/srp_tile.limits.toml"
name = "srp_tile$variant"
design = "$design"

# The default configuration, two lanes. make LANES=4 gives the four-lane one,
# named srp_tile-lanes4, with -D variant=-lanes4 -D build=build/lanes4
# -D design=build/lanes4/designs/srp_tile.json (the copy that defines SRP_LANES=4).
[vars]
variant = ""
build = "build"
design = "designs/srp_tile.json"

[files]
synth = "$build/srp_tile/1_synth.v"
odb = "$build/srp_tile/6_final.odb"
gds = "$build/srp_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srp_tile/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/srp_tile/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srp_tile/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv", "tb/models/srp_fakeram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv", "tb/models/srp_fakeram_model.sv"]

# Partition budgets: 60% of the period outside on each side of a channel,
# 40% in shift. Chain inputs count on 18 ps of hold outside in every mode
# (2.0% of 889 ps, 0.18% of 10 ns), which the chain outputs of the
# neighbouring level give.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [2.1, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.2, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tile_id is tied off at the top, to a different constant for each placement of the tile"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

# Synthesis turns each quarter-wave table into a read-only memory and takes
# the generator's output registers into its read port, so the flops hold the
# table's rising and falling values ahead of the quadrant's sign and swap.
[[retimed]]
registers = ["g_generator*.u_generator.cosine*", "g_generator*.u_generator.sine*"]
reason = "Yosys moves the phasor output registers into the quarter-wave tables' read ports, ahead of the quadrant mux (u_phasor.rising and falling in the netlist)"

# Synthesis maps the ring's 64 words of 47 bits as a memory and names its
# flops by two banks of 32 words, u_ring.ring[0][0] to ring[1][1503], which
# match the RTL's ring[word][bit] by name only at words 0 and 1.
[[retimed]]
registers = ["u_ring.ring*"]
reason = "Yosys maps the power ring as a memory and names its flops by bank and flattened bit, not by the RTL's word and bit"
