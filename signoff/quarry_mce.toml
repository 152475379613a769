include = "signoff/quarry_mce.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is divided from core_clk outside the block, rises on every second core_clk edge and is timed
# against core_clk, so the two are one domain for the crossing search.
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
build = "build/quarry_mce"
slice = "build/quarry_slice"

[files]
synth = "$build/synth.v"
odb = "$build/06_final.odb"
gds = "$build/quarry_mce.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lock-up latch where the top's scan chain passes from one clock to the next"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, since AXI4-Lite has no exclusive access, so the low response bit is zero"

[[allow]]
what = "constant_output"
names = ["drain_header[32]", "drain_header[33]", "drain_header[34]", "drain_header[35]", "drain_header[36]", "drain_header[37]", "drain_header[38]", "drain_header[39]", "drain_header[40]", "drain_header[41]", "drain_header[42]", "drain_header[43]", "drain_header[44]", "drain_header[45]", "drain_header[46]", "drain_header[47]", "drain_header[48]", "drain_header[49]", "drain_header[50]", "drain_header[51]", "drain_header[52]", "drain_header[53]", "drain_header[54]", "drain_header[55]", "drain_header[56]", "drain_header[57]", "drain_header[58]", "drain_header[59]", "drain_header[60]", "drain_header[61]", "drain_header[62]", "drain_header[63]"]
reason = "bits 63:32 of the page header are zero by the header format"

[[allow]]
what = "constant_output"
names = ["cluster0_request_address[0]", "cluster0_request_address[1]", "cluster1_request_address[0]", "cluster1_request_address[1]", "cluster2_request_address[0]", "cluster2_request_address[1]", "cluster3_request_address[0]", "cluster3_request_address[1]", "cluster4_request_address[0]", "cluster4_request_address[1]", "cluster5_request_address[0]", "cluster5_request_address[1]", "cluster6_request_address[0]", "cluster6_request_address[1]", "cluster7_request_address[0]", "cluster7_request_address[1]"]
reason = "a request is the byte address of a word of 32 bits or more, so its two low bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits select none; byte lanes come from axi_wstrb"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the register block treats every access alike, so the protection attributes are ignored"

# Each slice counts at the power of its own sign-off run, which holds every SRAM at no less than its floor.
[power]
# Each 16 um bump pad on the 50 um grid, VDD on the spine's centre row, feeds the two M9 straps of its rail
# under it at three points along the pad.
sources.VDD = [
  ["M9", 19.00, 24.14],
  ["M9", 19.00, 30.14],
  ["M9", 19.00, 36.14],
  ["M9", 27.00, 24.14],
  ["M9", 27.00, 30.14],
  ["M9", 27.00, 36.14],
  ["M9", 69.00, 24.14],
  ["M9", 69.00, 30.14],
  ["M9", 69.00, 36.14],
  ["M9", 77.00, 24.14],
  ["M9", 77.00, 30.14],
  ["M9", 77.00, 36.14],
  ["M9", 119.00, 24.14],
  ["M9", 119.00, 30.14],
  ["M9", 119.00, 36.14],
  ["M9", 127.00, 24.14],
  ["M9", 127.00, 30.14],
  ["M9", 127.00, 36.14],
  ["M9", 169.00, 24.14],
  ["M9", 169.00, 30.14],
  ["M9", 169.00, 36.14],
  ["M9", 177.00, 24.14],
  ["M9", 177.00, 30.14],
  ["M9", 177.00, 36.14],
  ["M9", 219.00, 24.14],
  ["M9", 219.00, 30.14],
  ["M9", 219.00, 36.14],
  ["M9", 227.00, 24.14],
  ["M9", 227.00, 30.14],
  ["M9", 227.00, 36.14],
  ["M9", 269.00, 24.14],
  ["M9", 269.00, 30.14],
  ["M9", 269.00, 36.14],
  ["M9", 277.00, 24.14],
  ["M9", 277.00, 30.14],
  ["M9", 277.00, 36.14],
  ["M9", 319.00, 24.14],
  ["M9", 319.00, 30.14],
  ["M9", 319.00, 36.14],
  ["M9", 327.00, 24.14],
  ["M9", 327.00, 30.14],
  ["M9", 327.00, 36.14],
  ["M9", 369.00, 24.14],
  ["M9", 369.00, 30.14],
  ["M9", 369.00, 36.14],
  ["M9", 377.00, 24.14],
  ["M9", 377.00, 30.14],
  ["M9", 377.00, 36.14],
  ["M9", 419.00, 24.14],
  ["M9", 419.00, 30.14],
  ["M9", 419.00, 36.14],
  ["M9", 427.00, 24.14],
  ["M9", 427.00, 30.14],
  ["M9", 427.00, 36.14],
  ["M9", 469.00, 24.14],
  ["M9", 469.00, 30.14],
  ["M9", 469.00, 36.14],
  ["M9", 477.00, 24.14],
  ["M9", 477.00, 30.14],
  ["M9", 477.00, 36.14],
  ["M9", 519.00, 24.14],
  ["M9", 519.00, 30.14],
  ["M9", 519.00, 36.14],
  ["M9", 527.00, 24.14],
  ["M9", 527.00, 30.14],
  ["M9", 527.00, 36.14],
  ["M9", 569.00, 24.14],
  ["M9", 569.00, 30.14],
  ["M9", 569.00, 36.14],
  ["M9", 577.00, 24.14],
  ["M9", 577.00, 30.14],
  ["M9", 577.00, 36.14],
  ["M9", 619.00, 24.14],
  ["M9", 619.00, 30.14],
  ["M9", 619.00, 36.14],
  ["M9", 627.00, 24.14],
  ["M9", 627.00, 30.14],
  ["M9", 627.00, 36.14],
  ["M9", 19.00, 124.14],
  ["M9", 19.00, 130.14],
  ["M9", 19.00, 136.14],
  ["M9", 27.00, 124.14],
  ["M9", 27.00, 130.14],
  ["M9", 27.00, 136.14],
  ["M9", 69.00, 124.14],
  ["M9", 69.00, 130.14],
  ["M9", 69.00, 136.14],
  ["M9", 77.00, 124.14],
  ["M9", 77.00, 130.14],
  ["M9", 77.00, 136.14],
  ["M9", 119.00, 124.14],
  ["M9", 119.00, 130.14],
  ["M9", 119.00, 136.14],
  ["M9", 127.00, 124.14],
  ["M9", 127.00, 130.14],
  ["M9", 127.00, 136.14],
  ["M9", 169.00, 124.14],
  ["M9", 169.00, 130.14],
  ["M9", 169.00, 136.14],
  ["M9", 177.00, 124.14],
  ["M9", 177.00, 130.14],
  ["M9", 177.00, 136.14],
  ["M9", 219.00, 124.14],
  ["M9", 219.00, 130.14],
  ["M9", 219.00, 136.14],
  ["M9", 227.00, 124.14],
  ["M9", 227.00, 130.14],
  ["M9", 227.00, 136.14],
  ["M9", 269.00, 124.14],
  ["M9", 269.00, 130.14],
  ["M9", 269.00, 136.14],
  ["M9", 277.00, 124.14],
  ["M9", 277.00, 130.14],
  ["M9", 277.00, 136.14],
  ["M9", 319.00, 124.14],
  ["M9", 319.00, 130.14],
  ["M9", 319.00, 136.14],
  ["M9", 327.00, 124.14],
  ["M9", 327.00, 130.14],
  ["M9", 327.00, 136.14],
  ["M9", 369.00, 124.14],
  ["M9", 369.00, 130.14],
  ["M9", 369.00, 136.14],
  ["M9", 377.00, 124.14],
  ["M9", 377.00, 130.14],
  ["M9", 377.00, 136.14],
  ["M9", 419.00, 124.14],
  ["M9", 419.00, 130.14],
  ["M9", 419.00, 136.14],
  ["M9", 427.00, 124.14],
  ["M9", 427.00, 130.14],
  ["M9", 427.00, 136.14],
  ["M9", 469.00, 124.14],
  ["M9", 469.00, 130.14],
  ["M9", 469.00, 136.14],
  ["M9", 477.00, 124.14],
  ["M9", 477.00, 130.14],
  ["M9", 477.00, 136.14],
  ["M9", 519.00, 124.14],
  ["M9", 519.00, 130.14],
  ["M9", 519.00, 136.14],
  ["M9", 527.00, 124.14],
  ["M9", 527.00, 130.14],
  ["M9", 527.00, 136.14],
  ["M9", 569.00, 124.14],
  ["M9", 569.00, 130.14],
  ["M9", 569.00, 136.14],
  ["M9", 577.00, 124.14],
  ["M9", 577.00, 130.14],
  ["M9", 577.00, 136.14],
  ["M9", 619.00, 124.14],
  ["M9", 619.00, 130.14],
  ["M9", 619.00, 136.14],
  ["M9", 627.00, 124.14],
  ["M9", 627.00, 130.14],
  ["M9", 627.00, 136.14],
  ["M9", 19.00, 224.14],
  ["M9", 19.00, 230.14],
  ["M9", 19.00, 236.14],
  ["M9", 27.00, 224.14],
  ["M9", 27.00, 230.14],
  ["M9", 27.00, 236.14],
  ["M9", 69.00, 224.14],
  ["M9", 69.00, 230.14],
  ["M9", 69.00, 236.14],
  ["M9", 77.00, 224.14],
  ["M9", 77.00, 230.14],
  ["M9", 77.00, 236.14],
  ["M9", 119.00, 224.14],
  ["M9", 119.00, 230.14],
  ["M9", 119.00, 236.14],
  ["M9", 127.00, 224.14],
  ["M9", 127.00, 230.14],
  ["M9", 127.00, 236.14],
  ["M9", 169.00, 224.14],
  ["M9", 169.00, 230.14],
  ["M9", 169.00, 236.14],
  ["M9", 177.00, 224.14],
  ["M9", 177.00, 230.14],
  ["M9", 177.00, 236.14],
  ["M9", 219.00, 224.14],
  ["M9", 219.00, 230.14],
  ["M9", 219.00, 236.14],
  ["M9", 227.00, 224.14],
  ["M9", 227.00, 230.14],
  ["M9", 227.00, 236.14],
  ["M9", 269.00, 224.14],
  ["M9", 269.00, 230.14],
  ["M9", 269.00, 236.14],
  ["M9", 277.00, 224.14],
  ["M9", 277.00, 230.14],
  ["M9", 277.00, 236.14],
  ["M9", 319.00, 224.14],
  ["M9", 319.00, 230.14],
  ["M9", 319.00, 236.14],
  ["M9", 327.00, 224.14],
  ["M9", 327.00, 230.14],
  ["M9", 327.00, 236.14],
  ["M9", 369.00, 224.14],
  ["M9", 369.00, 230.14],
  ["M9", 369.00, 236.14],
  ["M9", 377.00, 224.14],
  ["M9", 377.00, 230.14],
  ["M9", 377.00, 236.14],
  ["M9", 419.00, 224.14],
  ["M9", 419.00, 230.14],
  ["M9", 419.00, 236.14],
  ["M9", 427.00, 224.14],
  ["M9", 427.00, 230.14],
  ["M9", 427.00, 236.14],
  ["M9", 469.00, 224.14],
  ["M9", 469.00, 230.14],
  ["M9", 469.00, 236.14],
  ["M9", 477.00, 224.14],
  ["M9", 477.00, 230.14],
  ["M9", 477.00, 236.14],
  ["M9", 519.00, 224.14],
  ["M9", 519.00, 230.14],
  ["M9", 519.00, 236.14],
  ["M9", 527.00, 224.14],
  ["M9", 527.00, 230.14],
  ["M9", 527.00, 236.14],
  ["M9", 569.00, 224.14],
  ["M9", 569.00, 230.14],
  ["M9", 569.00, 236.14],
  ["M9", 577.00, 224.14],
  ["M9", 577.00, 230.14],
  ["M9", 577.00, 236.14],
  ["M9", 619.00, 224.14],
  ["M9", 619.00, 230.14],
  ["M9", 619.00, 236.14],
  ["M9", 627.00, 224.14],
  ["M9", 627.00, 230.14],
  ["M9", 627.00, 236.14]
]
sources.VSS = [
  ["M9", 23.00, 74.14],
  ["M9", 23.00, 80.14],
  ["M9", 23.00, 86.14],
  ["M9", 31.00, 74.14],
  ["M9", 31.00, 80.14],
  ["M9", 31.00, 86.14],
  ["M9", 73.00, 74.14],
  ["M9", 73.00, 80.14],
  ["M9", 73.00, 86.14],
  ["M9", 81.00, 74.14],
  ["M9", 81.00, 80.14],
  ["M9", 81.00, 86.14],
  ["M9", 123.00, 74.14],
  ["M9", 123.00, 80.14],
  ["M9", 123.00, 86.14],
  ["M9", 131.00, 74.14],
  ["M9", 131.00, 80.14],
  ["M9", 131.00, 86.14],
  ["M9", 173.00, 74.14],
  ["M9", 173.00, 80.14],
  ["M9", 173.00, 86.14],
  ["M9", 181.00, 74.14],
  ["M9", 181.00, 80.14],
  ["M9", 181.00, 86.14],
  ["M9", 223.00, 74.14],
  ["M9", 223.00, 80.14],
  ["M9", 223.00, 86.14],
  ["M9", 231.00, 74.14],
  ["M9", 231.00, 80.14],
  ["M9", 231.00, 86.14],
  ["M9", 273.00, 74.14],
  ["M9", 273.00, 80.14],
  ["M9", 273.00, 86.14],
  ["M9", 281.00, 74.14],
  ["M9", 281.00, 80.14],
  ["M9", 281.00, 86.14],
  ["M9", 323.00, 74.14],
  ["M9", 323.00, 80.14],
  ["M9", 323.00, 86.14],
  ["M9", 331.00, 74.14],
  ["M9", 331.00, 80.14],
  ["M9", 331.00, 86.14],
  ["M9", 373.00, 74.14],
  ["M9", 373.00, 80.14],
  ["M9", 373.00, 86.14],
  ["M9", 381.00, 74.14],
  ["M9", 381.00, 80.14],
  ["M9", 381.00, 86.14],
  ["M9", 423.00, 74.14],
  ["M9", 423.00, 80.14],
  ["M9", 423.00, 86.14],
  ["M9", 431.00, 74.14],
  ["M9", 431.00, 80.14],
  ["M9", 431.00, 86.14],
  ["M9", 473.00, 74.14],
  ["M9", 473.00, 80.14],
  ["M9", 473.00, 86.14],
  ["M9", 481.00, 74.14],
  ["M9", 481.00, 80.14],
  ["M9", 481.00, 86.14],
  ["M9", 523.00, 74.14],
  ["M9", 523.00, 80.14],
  ["M9", 523.00, 86.14],
  ["M9", 531.00, 74.14],
  ["M9", 531.00, 80.14],
  ["M9", 531.00, 86.14],
  ["M9", 573.00, 74.14],
  ["M9", 573.00, 80.14],
  ["M9", 573.00, 86.14],
  ["M9", 581.00, 74.14],
  ["M9", 581.00, 80.14],
  ["M9", 581.00, 86.14],
  ["M9", 623.00, 74.14],
  ["M9", 623.00, 80.14],
  ["M9", 623.00, 86.14],
  ["M9", 631.00, 74.14],
  ["M9", 631.00, 80.14],
  ["M9", 631.00, 86.14],
  ["M9", 23.00, 174.14],
  ["M9", 23.00, 180.14],
  ["M9", 23.00, 186.14],
  ["M9", 31.00, 174.14],
  ["M9", 31.00, 180.14],
  ["M9", 31.00, 186.14],
  ["M9", 73.00, 174.14],
  ["M9", 73.00, 180.14],
  ["M9", 73.00, 186.14],
  ["M9", 81.00, 174.14],
  ["M9", 81.00, 180.14],
  ["M9", 81.00, 186.14],
  ["M9", 123.00, 174.14],
  ["M9", 123.00, 180.14],
  ["M9", 123.00, 186.14],
  ["M9", 131.00, 174.14],
  ["M9", 131.00, 180.14],
  ["M9", 131.00, 186.14],
  ["M9", 173.00, 174.14],
  ["M9", 173.00, 180.14],
  ["M9", 173.00, 186.14],
  ["M9", 181.00, 174.14],
  ["M9", 181.00, 180.14],
  ["M9", 181.00, 186.14],
  ["M9", 223.00, 174.14],
  ["M9", 223.00, 180.14],
  ["M9", 223.00, 186.14],
  ["M9", 231.00, 174.14],
  ["M9", 231.00, 180.14],
  ["M9", 231.00, 186.14],
  ["M9", 273.00, 174.14],
  ["M9", 273.00, 180.14],
  ["M9", 273.00, 186.14],
  ["M9", 281.00, 174.14],
  ["M9", 281.00, 180.14],
  ["M9", 281.00, 186.14],
  ["M9", 323.00, 174.14],
  ["M9", 323.00, 180.14],
  ["M9", 323.00, 186.14],
  ["M9", 331.00, 174.14],
  ["M9", 331.00, 180.14],
  ["M9", 331.00, 186.14],
  ["M9", 373.00, 174.14],
  ["M9", 373.00, 180.14],
  ["M9", 373.00, 186.14],
  ["M9", 381.00, 174.14],
  ["M9", 381.00, 180.14],
  ["M9", 381.00, 186.14],
  ["M9", 423.00, 174.14],
  ["M9", 423.00, 180.14],
  ["M9", 423.00, 186.14],
  ["M9", 431.00, 174.14],
  ["M9", 431.00, 180.14],
  ["M9", 431.00, 186.14],
  ["M9", 473.00, 174.14],
  ["M9", 473.00, 180.14],
  ["M9", 473.00, 186.14],
  ["M9", 481.00, 174.14],
  ["M9", 481.00, 180.14],
  ["M9", 481.00, 186.14],
  ["M9", 523.00, 174.14],
  ["M9", 523.00, 180.14],
  ["M9", 523.00, 186.14],
  ["M9", 531.00, 174.14],
  ["M9", 531.00, 180.14],
  ["M9", 531.00, 186.14],
  ["M9", 573.00, 174.14],
  ["M9", 573.00, 180.14],
  ["M9", 573.00, 186.14],
  ["M9", 581.00, 174.14],
  ["M9", 581.00, 180.14],
  ["M9", 581.00, 186.14],
  ["M9", 623.00, 174.14],
  ["M9", 623.00, 180.14],
  ["M9", 623.00, 186.14],
  ["M9", 631.00, 174.14],
  ["M9", 631.00, 180.14],
  ["M9", 631.00, 186.14]
]

[[mode]]
name = "func"
sdc = ["constraints/quarry_mce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quarry_mce.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/quarry_mce.mbist.sdc"]

# The bench's runs beyond the twelve of design.json: a second random seed, drain_ready toggling at the port,
# and a core reset in the middle of a BIST run with the TAP sampling the done bits.
[[extra_bench]]
top = "quarry_mce_tb"
files = ["tb/quarry_reference_model.sv", "tb/quarry_mce_tb.sv"]
plusargs = ["+test=random +seed=2", "+test=drain_toggle", "+test=bist_reset"]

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

[[macro]]
name = "quarry_slice"
lef = "$slice/quarry_slice.lef"
lib = "$slice/quarry_slice.lib"
gds = "$slice/quarry_slice.gds"

# ports that the locked limits leave open: shift mode, TAP, scan, clocks and resets
[[timing.port]]
name = "cluster*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drain*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "freeze*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]
load_ff = 10

[[timing.port]]
name = "scan_en"
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_R"

# shift mode bypasses every synchronizer, so this entry comes first
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "cfg_rst_n", "trst_n", "tap_request_reg", "tap_acknowledge_reg", "bist_running_reg", "bist_last_refused_reg", "macro_done*_reg", "macro_fail*_reg"]
reason = "test_mode bypasses quarry_synchronizer and quarry_reset_synchronizer so that scan drives the resets and crossings directly; the SDC bounds these paths to one 10 ns scan cycle with set_max_delay and no hold check"

[[crossing]]
scheme = "synchroniser"
from = ["tap_request_reg"]
reason = "the TAP's BIST request (four-phase handshake, held until acknowledged) enters core_clk through u_freeze.u_tap_synchronizer; bounded to one core period in the SDC"

[[crossing]]
scheme = "synchroniser"
from = ["tap_acknowledge_reg", "bist_running_reg", "bist_last_refused_reg", "macro_done*_reg", "macro_fail*_reg"]
reason = "the handshake acknowledge and the BIST status levels enter tck through u_tap.u_synchronizer, one two-flop synchronizer a bit, bounded to one core period in the SDC. Status bits hold until the next BIST start, so the TAP sees each one settled within three tck cycles. The done bits are masked by bist_running and registered on core_clk in u_freeze, so each crosses from a flop."

[[crossing]]
scheme = "static"
from = ["u_slice*.status_read_data[30]", "u_slice*.status_read_data[31]"]
reason = "bits 31:30 of a slice's status read data are tied low inside the slice, so its timing view has no arc for them and they read as asynchronous; they never change"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "each raw reset is sampled by the two flops of quarry_reset_synchronizer on its own clock, so it is asserted and released on that clock; bounded to one core period in the SDC"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 reset: trst_n clears the TAP flops asynchronously with no release synchronizer, and tms is high while it rises, so the controller stays in Test-Logic-Reset whichever tck edge sees the release first; recovery bounded to one core period in the SDC"

[[timing.offset]]
name = ["u_slice*"]
reason = "each slice's core_clk pin is clocked early by the slice's own insertion delay (about 200 ps at SS), so that the slice's registers meet the top's mean clock arrival on the cluster and spine paths"
