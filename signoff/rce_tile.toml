include = "signoff/rce_tile.limits.toml"
design = "designs/rce_tile.json"

[files]
synth = "build/rce_tile/1_synth.v"
def = "build/rce_tile/8_finish.def"
gds = "build/rce_tile/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets
# Every tile port is registered at the pin, and the partition budget gives
# the top 60% of the period outside the tile.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3
