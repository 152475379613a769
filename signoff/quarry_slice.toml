include = "signoff/quarry_slice.limits.toml"
design = "designs/quarry_slice.json"

[vars]
build = "build/quarry_slice"

[files]
synth = "$build/synth.v"
odb = "$build/06_final.odb"
gds = "$build/quarry_slice.gds"

# each macro's Liberty power comes on top of this, so every SRAM counts at no less than its floor
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5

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

# port budgets, derived from the top's in the slice SDC
[[timing.port]]
name = "cluster*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drain*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "config*"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "status*"
output_ns = [0.0, 0.450]
load_ff = 10

[[timing.port]]
name = "capture*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "freeze_acknowledge"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_reset"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]
load_ff = 10

[[timing.port]]
name = "scan_en"
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
