include = "signoff/gemm_tile.limits.toml"
design = "$design_file"

[vars]
design_file = "designs/gemm_tile.json"
build = "build/gemm_tile"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.sdc"]

# Budgets of the hop between neighbouring tiles, derived in the SDC. Inputs
# count from the mean clock arrival at the tile's registers, as outputs do.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.028, 0.562]
output_ns = [-0.040, 0.562]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.028, 4.0]
output_ns = [-0.040, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"
