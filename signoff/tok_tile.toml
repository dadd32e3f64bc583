# Sign-off of the hardened tile, tested where it stands in the top's testbench.
include = ["signoff/tok_tile.limits.toml", "signoff/tok_tile.coverage.toml"]
design = "designs/tok_tile.json"

[files]
synth = "build/tok_tile/results/asap7/tok_tile/lanes4/1_2_yosys.v"
odb = "build/tok_tile/results/asap7/tok_tile/lanes4/6_final.odb"
gds = "build/tok_tile/results/asap7/tok_tile/lanes4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tok_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tok_tile.shift.sdc"]

# Scan chains are stitched on the placed database, so scan_in and scan_out join
# the flops only there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The top's text SRAM, which the bench around the tile needs: own two-port model.
[[macro]]
name = "fakeregfile_64x64"
model = "tb/models/fakeregfile_64x64.v"

# Port budgets of the tile, the top's share of each boundary path (see the SDC for the derivation).
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "in_room*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "desc_ready"
modes = ["func"]
input_ns = [-0.03, 0.25]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.83]

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0, 0.26]

[[timing.port]]
name = "desc_valid"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "txt_w_valid"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.03, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.03, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
