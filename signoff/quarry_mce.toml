include = "signoff/quarry_mce.limits.toml"
design = "design.json"
patience = 4

# cfg_clk is divided from core_clk outside the block, rises on every second core_clk edge and is timed
# against core_clk, so the two are one domain for the crossing search.
related_clocks = [["core_clk", "cfg_clk"]]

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

[[macro]]
name = "quarry_slice"
lef = "build/quarry_slice/quarry_slice.lef"
lib = "build/quarry_slice/quarry_slice.lib"
gds = "build/quarry_slice/quarry_slice.gds"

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
reason = "the handshake acknowledge and the BIST status levels enter tck through u_tap.u_synchronizer, one two-flop synchronizer a bit; status bits hold until the next BIST start, so the TAP sees each one settled within three tck cycles; bounded to one core period in the SDC"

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
