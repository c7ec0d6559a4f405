include = "signoff/fec_window.limits.toml"
design = "designs/fec_window.json"

[files]
synth = "build/flow/fec_window/synth/netlist.v"
def = "build/flow/fec_window/final/final.def"
gds = "build/flow/fec_window/final/final.gds"

# Boundary budgets of the partition ports (Tevelar-FEC specification, section Timing budgets at the partition boundaries).
# The reset's source is the top's last reset stage beside the pin, so it takes the source segment alone
# (200 ps, 27% of the period); every other port keeps the full budget of 320 ps in and 518.7 ps out
# (70.03% of the period, written 70.02 so that the SDC's 518.7 ps meets "at least").
[[timing.port]]
name = "*"
input_pct = [0, 27.0]
output_pct = [0, 70.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ing_*"
input_pct = [0, 43.2]

[[timing.port]]
name = "egr_*"
output_pct = [0, 70.02]

[[timing.port]]
name = "pass_*"
input_pct = [0, 43.2]
output_pct = [0, 70.02]

[[timing.port]]
name = "sv_*"
input_pct = [0, 43.2]
output_pct = [0, 70.02]

[[timing.port]]
name = "status_*"
output_pct = [0, 70.02]

[[timing.port]]
name = "scan_*"
input_pct = [0, 43.2]
output_pct = [0, 70.02]

[[timing.port]]
name = "test_mode"
input_pct = [0, 43.2]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/macro/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fec_window/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_window/shift.sdc"]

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

# The window's clock gates take scan_en alone; test_mode is declared for the common scan port set
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no window logic depends on test mode: its clock gates are enabled in shift by scan_en"

[[allow]]
what = "unread_input"
names = ["sv_wb_last"]
reason = "the write-back beats of a pass are counted in the sequencer, so the decoders' last flag is redundant here"

# Power at the workload (Tevelar-FEC specification, section Power budget): four decoder
# partitions, the window and the top's own cells add up to the pool's 140.0 mW
[[goal]]
figure = "power_mw"
max = 46.5
