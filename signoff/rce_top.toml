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
