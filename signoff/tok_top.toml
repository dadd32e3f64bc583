# Sign-off of the top, with the eight tiles as one hardened block and the text SRAMs as kit macros.
include = ["signoff/tok_top.limits.toml", "signoff/tok_top.coverage.toml", "signoff/tok_top.bumps.toml"]
design = "designs/tok_top.json"

[files]
synth = "build/tok_top/results/asap7/tok_top/base/1_2_yosys.v"
odb = "build/tok_top/results/asap7/tok_top/base/6_final.odb"
gds = "build/tok_top/results/asap7/tok_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tok_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tok_top.shift.sdc"]

# Own two-port model: the kit's has other ports.
[[macro]]
name = "fakeregfile_64x64"
model = "tb/models/fakeregfile_64x64.v"

[[macro]]
name = "tok_tile"
lef = "build/tok_tile/results/asap7/tok_tile/lanes4/tok_tile.lef"
lib = { slow = "build/tok_tile/results/asap7/tok_tile/lanes4/tok_tile_slow.lib", typical = "build/tok_tile/results/asap7/tok_tile/lanes4/tok_tile_typical.lib", fast = "build/tok_tile/results/asap7/tok_tile/lanes4/tok_tile_fast.lib" }
gds = "build/tok_tile/results/asap7/tok_tile/lanes4/6_final.gds"

# Scan chains are stitched on the placed database: the top's own twelve clk
# chains and one pclk chain join their flops only there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Shift mode: every port gets 40% of the 10 ns shift period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in mode func: the tiles' forward budget, as the SDC derives it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
