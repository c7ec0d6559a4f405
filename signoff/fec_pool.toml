include = "signoff/fec_pool.limits.toml"
design = "designs/fec_pool.json"

[files]
synth = "build/flow/fec_pool/synth/netlist.v"
def = "build/flow/fec_pool/final/final.def"
gds = "build/flow/fec_pool/final/final.gds"

# Clocks, resets and scan ports, which the locked in_* and out_* budgets leave out
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/macro/fakeregfile_64x64.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["rtl/macro/thermal_sensor.v"]

[[macro]]
name = "fec_decoder"
lef = "build/flow/fec_decoder/abstract/fec_decoder.lef"
gds = "build/flow/fec_decoder/final/final.gds"
lib = { slow = "build/flow/fec_decoder/abstract/fec_decoder_ss.lib", typical = "build/flow/fec_decoder/abstract/fec_decoder_tt.lib", fast = "build/flow/fec_decoder/abstract/fec_decoder_ff.lib" }

[[macro]]
name = "fec_window"
lef = "build/flow/fec_window/abstract/fec_window.lef"
gds = "build/flow/fec_window/final/final.gds"
lib = { slow = "build/flow/fec_window/abstract/fec_window_ss.lib", typical = "build/flow/fec_window/abstract/fec_window_tt.lib", fast = "build/flow/fec_window/abstract/fec_window_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fec_pool/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_pool/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL declares the scan ports only"
