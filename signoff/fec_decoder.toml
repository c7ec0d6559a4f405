include = "signoff/fec_decoder.limits.toml"
design = "designs/fec_decoder.json"

[files]
synth = "build/flow/fec_decoder/synth/netlist.v"
def = "build/flow/fec_decoder/final/final.def"
gds = "build/flow/fec_decoder/final/final.gds"

# Boundary budgets of the partition ports (Tevelar-FEC specification, section Timing budgets at the partition boundaries)
[[timing.port]]
name = "*"
input_pct = [0, 43.2]
output_pct = [0, 70.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/macro/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fec_decoder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_decoder/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL declares the scan ports only"

# The bench runs the whole pool around this partition, so the sensor's model is needed there
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["rtl/macro/thermal_sensor.v"]

# The decoder's clock gates take scan_en alone; test_mode is declared for the common scan port set
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no decoder logic depends on test mode: its clock gates are enabled in shift by scan_en"

# The pool's bench sees only the signs at egress, so a unit bench compares every
# soft value that the decoder writes back with the model's
[[extra_bench]]
top = "decoder_tb"
files = ["tests/unit/decoder/decoder_tb.sv"]
plusargs = ["+vectors=tests/cases/decoder/full_rate", "+vectors=tests/cases/decoder/stalls +gap=10 +pass_gap=30 +ready=70 +seed=3"]

# Power at the workload (Tevelar-FEC specification, section Power budget): four decoder
# partitions, the window and the top's own cells add up to the pool's 140.0 mW
[[goal]]
figure = "power_mw"
max = 21.0
