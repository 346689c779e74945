include = ["signoff/gemm_top.limits.toml", "signoff/gemm_top.power.toml"]
design = "$design_file"
patience = 4

[vars]
design_file = "design.json"
layout_dir = "build/gemm_top"

[files]
synth = "$layout_dir/1_synth.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_top.sdc"]

# hardened tile, from its hand-off views
[[macro]]
name = "gemm_tile"
lef = "build/gemm_tile/views/gemm_tile.lef"
gds = "build/gemm_tile/views/gemm_tile.gds"
lib = { slow = "build/gemm_tile/views/gemm_tile_SS.lib", typical = "build/gemm_tile/views/gemm_tile_TT.lib", fast = "build/gemm_tile/views/gemm_tile_FF.lib" }

[[macro]]
name = "fakeram_256x128"

# the kit ships only an empty stub for this SRAM's model
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

# Registers are 32-bit words at addresses that are multiples of 4, so the
# byte offset is ignored, as the interface specification states.
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word-aligned and the byte offset of reg_addr is ignored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan_mode the reset synchronizers are bypassed, so that the tester drives both resets directly"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.transfer_request", "u_register_port.transfer_ack"]
reason = "the level request crosses into clk and the level acknowledge into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_word", "u_register_port.held_wdata", "u_register_port.returned_rdata"]
reason = "held address, write data and read data, loaded only at handshake events and sampled only after the request or acknowledge that qualifies them has passed its synchronizer"

# scan
# The top's own chains 16 to 19 are tied low in the RTL and stitched in the
# layout, after every flop has been swapped for its scan twin.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the top's chains are stitched after the first global placement"
