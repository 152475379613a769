include = "signoff/quarry_slice.limits.toml"
design = "designs/quarry_slice.json"

[vars]
build = "build/quarry_slice"

[files]
synth = "$build/synth.v"
odb = "$build/06_final.odb"
gds = "$build/quarry_slice.gds"

[[allow]]
what = "constant_output"
names = ["cluster_request_address[0]", "cluster_request_address[1]"]
reason = "a request is the byte address of a word of 32 bits or more, so its two low bits are zero"

[[allow]]
what = "constant_output"
names = ["drain_header[13]", "drain_header[14]", "drain_header[15]", "drain_header[32]", "drain_header[33]", "drain_header[34]", "drain_header[35]", "drain_header[36]", "drain_header[37]", "drain_header[38]", "drain_header[39]", "drain_header[40]", "drain_header[41]", "drain_header[42]", "drain_header[43]", "drain_header[44]", "drain_header[45]", "drain_header[46]", "drain_header[47]", "drain_header[48]", "drain_header[49]", "drain_header[50]", "drain_header[51]", "drain_header[52]", "drain_header[53]", "drain_header[54]", "drain_header[55]", "drain_header[56]", "drain_header[57]", "drain_header[58]", "drain_header[59]", "drain_header[60]", "drain_header[61]", "drain_header[62]", "drain_header[63]"]
reason = "the header's slice number (15:13) is inserted by the top, and bits 63:32 are zero by the header format"

[[allow]]
what = "constant_output"
names = ["status_read_data[30]", "status_read_data[31]"]
reason = "no slice register has a field in bits 31:30; DESCRIPTOR_ENTRIES in SLICE_STATUS 31:24 is at most 24"

[[allow]]
what = "unread_input"
names = ["config_address[0]", "config_address[1]"]
reason = "register accesses are word aligned, so the byte offset's two low bits are zero"

[[allow]]
what = "unread_input"
names = ["config_write_data[13]", "config_write_data[30]", "config_write_data[31]"]
reason = "no field of a descriptor register lies in bits 13, 30 or 31, and the other slice registers are read-only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice holds no synchronizer for test_mode to bypass; the port stays so that every slice takes the chip's test_mode as the plan's port list gives it"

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

# the bench's runs beyond the twelve of the slice's design file
[[extra_bench]]
top = "quarry_mce_tb"
files = ["rtl/quarry_synchronizer.sv", "rtl/quarry_reset_synchronizer.sv", "rtl/quarry_spine_stage.sv", "rtl/quarry_drain_merge.sv", "rtl/quarry_config_bridge.sv", "rtl/quarry_axi_lite.sv", "rtl/quarry_tap.sv", "rtl/quarry_freeze.sv", "rtl/quarry_mce.sv", "tb/quarry_reference_model.sv", "tb/quarry_mce_tb.sv"]
plusargs = ["+test=random +seed=2"]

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
