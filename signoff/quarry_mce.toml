include = "signoff/quarry_mce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/quarry_mce/synth.v"
odb = "build/quarry_mce/06_final.odb"
gds = "build/quarry_mce/quarry_mce.gds"

[[mode]]
name = "func"
sdc = ["constraints/quarry_mce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quarry_mce.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/quarry_mce.mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after placement"
