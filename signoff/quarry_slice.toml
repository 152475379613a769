include = "signoff/quarry_slice.limits.toml"
design = "designs/quarry_slice.json"

[files]
synth = "build/quarry_slice/synth.v"
odb = "build/quarry_slice/06_final.odb"
gds = "build/quarry_slice/quarry_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/quarry_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quarry_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/quarry_slice.mbist.sdc"]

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
