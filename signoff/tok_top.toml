# Sign-off of the top, with the eight tiles as one hardened block and the text SRAMs as kit macros.
include = ["signoff/tok_top.limits.toml", "signoff/tok_top.coverage.toml", "signoff/tok_top.bumps.toml"]
design = "designs/tok_top.json"

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/tok_top/results/asap7/tok_top/$variant/1_2_yosys.v"
odb = "build/tok_top/results/asap7/tok_top/$variant/6_final.odb"
gds = "build/tok_top/results/asap7/tok_top/$variant/6_final.gds"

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

# APB inputs that the bridge does not read
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface specification ignores PPROT and the two low address bits (registers are word aligned)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on PSEL and holds PREADY low for at least two wait states while it crosses to clk and back, so PREADY is only ever high in the access phase and PENABLE adds nothing"

# Crossings, as the specification's crossing table lists them
[[crossing]]
scheme = "synchroniser"
from = ["tok_pwr_good"]
to = ["u_pwr_good_sync.meta"]
reason = "the board regulator's power-good pin, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.request"]
reason = "the bridge's four-phase request and acknowledge between pclk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.rst_n_out"]
reason = "the core reset pin, asserted asynchronously and released through tok_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_sync.rst_n_out"]
reason = "the APB reset pin, asserted asynchronously and released through tok_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_strb", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
reason = "held in pclk from before the request rises until the acknowledge returns, and copied into clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_rdata", "u_apb_bridge.hold_error"]
reason = "held in clk from before the acknowledge rises, and taken in pclk only after the synchronized acknowledge"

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
