include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth/synth.v"
def = "build/attn_tile/11_eco.def"
gds = "build/attn_tile/attn_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile/shift.sdc"]

# The tile's inputs and outputs are registered at its pins; the top's budgets for the paths between them are set here.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The tile has no memory, but its bench is the top's, whose value buffers are the kit's SRAMs.
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into two chains by place after global placement; the RTL declares the scan ports and ties scan_out low"

# The tile's power on the workload at TT, recorded without a bound.
[[goal]]
figure = "tile_power_mw"
value = "power_mw"
