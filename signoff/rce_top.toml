include = "signoff/rce_top.limits.toml"
design = "designs/rce_top.json"
patience = 4

[files]
synth = "build/rce_top/1_synth.v"
def = "build/rce_top/5_place.def"

[[mode]]
name = "func"
sdc = ["constraints/rce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rce_top_mbist.sdc"]

# The tile's views come from its own layout. Its LEF has an OVERLAP layer,
# which the kit's technology LEF lacks, so the layout reads a copy with it.
[[macro]]
name = "rce_tile"
lef = "build/rce_top/views/rce_tile.lef"
lib = { slow = "build/rce_top/views/rce_tile_ss.lib", typical = "build/rce_top/views/rce_tile_tt.lib", fast = "build/rce_top/views/rce_tile_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ports without a budget of their own: scan, test mode and the TAP
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3
