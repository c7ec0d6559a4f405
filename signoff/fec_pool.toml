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

[power]
# Feed points of the bumps on M9 (um), as the final stage writes them from the grid
# (flow/bumps.tcl): bumps on a 40 um pitch with VDD and VSS in a checkerboard, each on a
# crossing of its rail's M8 and M9 straps, and five points on the M9 strap along each
# 16 um pad. The sensor's own bump feeds VDD_SENSOR. They follow the floorplan and are
# written again here whenever the outline or the mesh moves.
sources.VDD = [
  ["M9", 491.080, 203.080], ["M9", 491.080, 207.080], ["M9", 491.080, 211.080], ["M9", 491.080, 215.080], ["M9", 491.080, 219.080],
  ["M9", 491.080, 283.080], ["M9", 491.080, 287.080], ["M9", 491.080, 291.080], ["M9", 491.080, 295.080], ["M9", 491.080, 299.080],
  ["M9", 491.080, 243.080], ["M9", 491.080, 247.080], ["M9", 491.080, 251.080], ["M9", 491.080, 255.080], ["M9", 491.080, 259.080],
  ["M9", 491.080, 163.080], ["M9", 491.080, 167.080], ["M9", 491.080, 171.080], ["M9", 491.080, 175.080], ["M9", 491.080, 179.080],
  ["M9", 491.080, 123.080], ["M9", 491.080, 127.080], ["M9", 491.080, 131.080], ["M9", 491.080, 135.080], ["M9", 491.080, 139.080],
  ["M9", 491.080, 83.080], ["M9", 491.080, 87.080], ["M9", 491.080, 91.080], ["M9", 491.080, 95.080], ["M9", 491.080, 99.080],
  ["M9", 491.080, 43.080], ["M9", 491.080, 47.080], ["M9", 491.080, 51.080], ["M9", 491.080, 55.080], ["M9", 491.080, 59.080],
  ["M9", 491.080, 11.080], ["M9", 491.080, 15.080], ["M9", 491.080, 19.080], ["M9", 451.080, 203.080], ["M9", 451.080, 207.080],
  ["M9", 451.080, 211.080], ["M9", 451.080, 215.080], ["M9", 451.080, 219.080], ["M9", 451.080, 283.080], ["M9", 451.080, 287.080],
  ["M9", 451.080, 291.080], ["M9", 451.080, 295.080], ["M9", 451.080, 299.080], ["M9", 451.080, 243.080], ["M9", 451.080, 247.080],
  ["M9", 451.080, 251.080], ["M9", 451.080, 255.080], ["M9", 451.080, 259.080], ["M9", 451.080, 163.080], ["M9", 451.080, 167.080],
  ["M9", 451.080, 171.080], ["M9", 451.080, 175.080], ["M9", 451.080, 179.080], ["M9", 451.080, 123.080], ["M9", 451.080, 127.080],
  ["M9", 451.080, 131.080], ["M9", 451.080, 135.080], ["M9", 451.080, 139.080], ["M9", 451.080, 83.080], ["M9", 451.080, 87.080],
  ["M9", 451.080, 91.080], ["M9", 451.080, 95.080], ["M9", 451.080, 99.080], ["M9", 451.080, 43.080], ["M9", 451.080, 47.080],
  ["M9", 451.080, 51.080], ["M9", 451.080, 55.080], ["M9", 451.080, 59.080], ["M9", 451.080, 11.080], ["M9", 451.080, 15.080],
  ["M9", 451.080, 19.080], ["M9", 411.080, 203.080], ["M9", 411.080, 207.080], ["M9", 411.080, 211.080], ["M9", 411.080, 215.080],
  ["M9", 411.080, 219.080], ["M9", 411.080, 283.080], ["M9", 411.080, 287.080], ["M9", 411.080, 291.080], ["M9", 411.080, 295.080],
  ["M9", 411.080, 299.080], ["M9", 411.080, 243.080], ["M9", 411.080, 247.080], ["M9", 411.080, 251.080], ["M9", 411.080, 255.080],
  ["M9", 411.080, 259.080], ["M9", 411.080, 163.080], ["M9", 411.080, 167.080], ["M9", 411.080, 171.080], ["M9", 411.080, 175.080],
  ["M9", 411.080, 179.080], ["M9", 411.080, 123.080], ["M9", 411.080, 127.080], ["M9", 411.080, 131.080], ["M9", 411.080, 135.080],
  ["M9", 411.080, 139.080], ["M9", 411.080, 83.080], ["M9", 411.080, 87.080], ["M9", 411.080, 91.080], ["M9", 411.080, 95.080],
  ["M9", 411.080, 99.080], ["M9", 411.080, 43.080], ["M9", 411.080, 47.080], ["M9", 411.080, 51.080], ["M9", 411.080, 55.080],
  ["M9", 411.080, 59.080], ["M9", 411.080, 11.080], ["M9", 411.080, 15.080], ["M9", 411.080, 19.080], ["M9", 371.080, 203.080],
  ["M9", 371.080, 207.080], ["M9", 371.080, 211.080], ["M9", 371.080, 215.080], ["M9", 371.080, 219.080], ["M9", 371.080, 283.080],
  ["M9", 371.080, 287.080], ["M9", 371.080, 291.080], ["M9", 371.080, 295.080], ["M9", 371.080, 299.080], ["M9", 371.080, 243.080],
  ["M9", 371.080, 247.080], ["M9", 371.080, 251.080], ["M9", 371.080, 255.080], ["M9", 371.080, 259.080], ["M9", 371.080, 163.080],
  ["M9", 371.080, 167.080], ["M9", 371.080, 171.080], ["M9", 371.080, 175.080], ["M9", 371.080, 179.080], ["M9", 371.080, 123.080],
  ["M9", 371.080, 127.080], ["M9", 371.080, 131.080], ["M9", 371.080, 135.080], ["M9", 371.080, 139.080], ["M9", 371.080, 83.080],
  ["M9", 371.080, 87.080], ["M9", 371.080, 91.080], ["M9", 371.080, 95.080], ["M9", 371.080, 99.080], ["M9", 371.080, 43.080],
  ["M9", 371.080, 47.080], ["M9", 371.080, 51.080], ["M9", 371.080, 55.080], ["M9", 371.080, 59.080], ["M9", 371.080, 11.080],
  ["M9", 371.080, 15.080], ["M9", 371.080, 19.080], ["M9", 331.080, 203.080], ["M9", 331.080, 207.080], ["M9", 331.080, 211.080],
  ["M9", 331.080, 215.080], ["M9", 331.080, 219.080], ["M9", 331.080, 283.080], ["M9", 331.080, 287.080], ["M9", 331.080, 291.080],
  ["M9", 331.080, 295.080], ["M9", 331.080, 299.080], ["M9", 331.080, 243.080], ["M9", 331.080, 247.080], ["M9", 331.080, 251.080],
  ["M9", 331.080, 255.080], ["M9", 331.080, 259.080], ["M9", 331.080, 163.080], ["M9", 331.080, 167.080], ["M9", 331.080, 171.080],
  ["M9", 331.080, 175.080], ["M9", 331.080, 179.080], ["M9", 331.080, 123.080], ["M9", 331.080, 127.080], ["M9", 331.080, 131.080],
  ["M9", 331.080, 135.080], ["M9", 331.080, 139.080], ["M9", 331.080, 83.080], ["M9", 331.080, 87.080], ["M9", 331.080, 91.080],
  ["M9", 331.080, 95.080], ["M9", 331.080, 99.080], ["M9", 331.080, 43.080], ["M9", 331.080, 47.080], ["M9", 331.080, 51.080],
  ["M9", 331.080, 55.080], ["M9", 331.080, 59.080], ["M9", 331.080, 11.080], ["M9", 331.080, 15.080], ["M9", 331.080, 19.080],
  ["M9", 291.080, 203.080], ["M9", 291.080, 207.080], ["M9", 291.080, 211.080], ["M9", 291.080, 215.080], ["M9", 291.080, 219.080],
  ["M9", 291.080, 283.080], ["M9", 291.080, 287.080], ["M9", 291.080, 291.080], ["M9", 291.080, 295.080], ["M9", 291.080, 299.080],
  ["M9", 291.080, 243.080], ["M9", 291.080, 247.080], ["M9", 291.080, 251.080], ["M9", 291.080, 255.080], ["M9", 291.080, 259.080],
  ["M9", 291.080, 163.080], ["M9", 291.080, 167.080], ["M9", 291.080, 171.080], ["M9", 291.080, 175.080], ["M9", 291.080, 179.080],
  ["M9", 291.080, 123.080], ["M9", 291.080, 127.080], ["M9", 291.080, 131.080], ["M9", 291.080, 135.080], ["M9", 291.080, 139.080],
  ["M9", 291.080, 83.080], ["M9", 291.080, 87.080], ["M9", 291.080, 91.080], ["M9", 291.080, 95.080], ["M9", 291.080, 99.080],
  ["M9", 291.080, 43.080], ["M9", 291.080, 47.080], ["M9", 291.080, 51.080], ["M9", 291.080, 55.080], ["M9", 291.080, 59.080],
  ["M9", 291.080, 11.080], ["M9", 291.080, 15.080], ["M9", 291.080, 19.080], ["M9", 251.080, 203.080], ["M9", 251.080, 207.080],
  ["M9", 251.080, 211.080], ["M9", 251.080, 215.080], ["M9", 251.080, 219.080], ["M9", 251.080, 283.080], ["M9", 251.080, 287.080],
  ["M9", 251.080, 291.080], ["M9", 251.080, 295.080], ["M9", 251.080, 299.080], ["M9", 251.080, 243.080], ["M9", 251.080, 247.080],
  ["M9", 251.080, 251.080], ["M9", 251.080, 255.080], ["M9", 251.080, 259.080], ["M9", 251.080, 163.080], ["M9", 251.080, 167.080],
  ["M9", 251.080, 171.080], ["M9", 251.080, 175.080], ["M9", 251.080, 179.080], ["M9", 251.080, 123.080], ["M9", 251.080, 127.080],
  ["M9", 251.080, 131.080], ["M9", 251.080, 135.080], ["M9", 251.080, 139.080], ["M9", 251.080, 83.080], ["M9", 251.080, 87.080],
  ["M9", 251.080, 91.080], ["M9", 251.080, 95.080], ["M9", 251.080, 99.080], ["M9", 251.080, 43.080], ["M9", 251.080, 47.080],
  ["M9", 251.080, 51.080], ["M9", 251.080, 55.080], ["M9", 251.080, 59.080], ["M9", 251.080, 11.080], ["M9", 251.080, 15.080],
  ["M9", 251.080, 19.080], ["M9", 211.080, 203.080], ["M9", 211.080, 207.080], ["M9", 211.080, 211.080], ["M9", 211.080, 215.080],
  ["M9", 211.080, 219.080], ["M9", 211.080, 283.080], ["M9", 211.080, 287.080], ["M9", 211.080, 291.080], ["M9", 211.080, 295.080],
  ["M9", 211.080, 299.080], ["M9", 211.080, 243.080], ["M9", 211.080, 247.080], ["M9", 211.080, 251.080], ["M9", 211.080, 255.080],
  ["M9", 211.080, 259.080], ["M9", 211.080, 163.080], ["M9", 211.080, 167.080], ["M9", 211.080, 171.080], ["M9", 211.080, 175.080],
  ["M9", 211.080, 179.080], ["M9", 211.080, 123.080], ["M9", 211.080, 127.080], ["M9", 211.080, 131.080], ["M9", 211.080, 135.080],
  ["M9", 211.080, 139.080], ["M9", 211.080, 83.080], ["M9", 211.080, 87.080], ["M9", 211.080, 91.080], ["M9", 211.080, 95.080],
  ["M9", 211.080, 99.080], ["M9", 211.080, 43.080], ["M9", 211.080, 47.080], ["M9", 211.080, 51.080], ["M9", 211.080, 55.080],
  ["M9", 211.080, 59.080], ["M9", 211.080, 11.080], ["M9", 211.080, 15.080], ["M9", 211.080, 19.080], ["M9", 171.080, 283.080],
  ["M9", 171.080, 287.080], ["M9", 171.080, 291.080], ["M9", 171.080, 295.080], ["M9", 171.080, 299.080], ["M9", 171.080, 243.080],
  ["M9", 171.080, 247.080], ["M9", 171.080, 251.080], ["M9", 171.080, 255.080], ["M9", 171.080, 259.080], ["M9", 171.080, 163.080],
  ["M9", 171.080, 167.080], ["M9", 171.080, 171.080], ["M9", 171.080, 175.080], ["M9", 171.080, 179.080], ["M9", 171.080, 123.080],
  ["M9", 171.080, 127.080], ["M9", 171.080, 131.080], ["M9", 171.080, 135.080], ["M9", 171.080, 139.080], ["M9", 171.080, 83.080],
  ["M9", 171.080, 87.080], ["M9", 171.080, 91.080], ["M9", 171.080, 95.080], ["M9", 171.080, 99.080], ["M9", 171.080, 43.080],
  ["M9", 171.080, 47.080], ["M9", 171.080, 51.080], ["M9", 171.080, 55.080], ["M9", 171.080, 59.080], ["M9", 171.080, 11.080],
  ["M9", 171.080, 15.080], ["M9", 171.080, 19.080], ["M9", 131.080, 283.080], ["M9", 131.080, 287.080], ["M9", 131.080, 291.080],
  ["M9", 131.080, 295.080], ["M9", 131.080, 299.080], ["M9", 131.080, 243.080], ["M9", 131.080, 247.080], ["M9", 131.080, 251.080],
  ["M9", 131.080, 255.080], ["M9", 131.080, 259.080], ["M9", 131.080, 203.080], ["M9", 131.080, 207.080], ["M9", 131.080, 211.080],
  ["M9", 131.080, 215.080], ["M9", 131.080, 219.080], ["M9", 131.080, 163.080], ["M9", 131.080, 167.080], ["M9", 131.080, 171.080],
  ["M9", 131.080, 175.080], ["M9", 131.080, 179.080], ["M9", 131.080, 123.080], ["M9", 131.080, 127.080], ["M9", 131.080, 131.080],
  ["M9", 131.080, 135.080], ["M9", 131.080, 139.080], ["M9", 131.080, 83.080], ["M9", 131.080, 87.080], ["M9", 131.080, 91.080],
  ["M9", 131.080, 95.080], ["M9", 131.080, 99.080], ["M9", 131.080, 43.080], ["M9", 131.080, 47.080], ["M9", 131.080, 51.080],
  ["M9", 131.080, 55.080], ["M9", 131.080, 59.080], ["M9", 131.080, 11.080], ["M9", 131.080, 15.080], ["M9", 131.080, 19.080],
  ["M9", 91.080, 283.080], ["M9", 91.080, 287.080], ["M9", 91.080, 291.080], ["M9", 91.080, 295.080], ["M9", 91.080, 299.080],
  ["M9", 91.080, 243.080], ["M9", 91.080, 247.080], ["M9", 91.080, 251.080], ["M9", 91.080, 255.080], ["M9", 91.080, 259.080],
  ["M9", 91.080, 203.080], ["M9", 91.080, 207.080], ["M9", 91.080, 211.080], ["M9", 91.080, 215.080], ["M9", 91.080, 219.080],
  ["M9", 91.080, 163.080], ["M9", 91.080, 167.080], ["M9", 91.080, 171.080], ["M9", 91.080, 175.080], ["M9", 91.080, 179.080],
  ["M9", 91.080, 123.080], ["M9", 91.080, 127.080], ["M9", 91.080, 131.080], ["M9", 91.080, 135.080], ["M9", 91.080, 139.080],
  ["M9", 91.080, 83.080], ["M9", 91.080, 87.080], ["M9", 91.080, 91.080], ["M9", 91.080, 95.080], ["M9", 91.080, 99.080],
  ["M9", 91.080, 43.080], ["M9", 91.080, 47.080], ["M9", 91.080, 51.080], ["M9", 91.080, 55.080], ["M9", 91.080, 59.080],
  ["M9", 91.080, 11.080], ["M9", 91.080, 15.080], ["M9", 91.080, 19.080], ["M9", 51.080, 283.080], ["M9", 51.080, 287.080],
  ["M9", 51.080, 291.080], ["M9", 51.080, 295.080], ["M9", 51.080, 299.080], ["M9", 51.080, 243.080], ["M9", 51.080, 247.080],
  ["M9", 51.080, 251.080], ["M9", 51.080, 255.080], ["M9", 51.080, 259.080], ["M9", 51.080, 203.080], ["M9", 51.080, 207.080],
  ["M9", 51.080, 211.080], ["M9", 51.080, 215.080], ["M9", 51.080, 219.080], ["M9", 51.080, 163.080], ["M9", 51.080, 167.080],
  ["M9", 51.080, 171.080], ["M9", 51.080, 175.080], ["M9", 51.080, 179.080], ["M9", 51.080, 123.080], ["M9", 51.080, 127.080],
  ["M9", 51.080, 131.080], ["M9", 51.080, 135.080], ["M9", 51.080, 139.080], ["M9", 51.080, 83.080], ["M9", 51.080, 87.080],
  ["M9", 51.080, 91.080], ["M9", 51.080, 95.080], ["M9", 51.080, 99.080], ["M9", 51.080, 43.080], ["M9", 51.080, 47.080],
  ["M9", 51.080, 51.080], ["M9", 51.080, 55.080], ["M9", 51.080, 59.080], ["M9", 51.080, 11.080], ["M9", 51.080, 15.080],
  ["M9", 51.080, 19.080], ["M9", 11.080, 283.080], ["M9", 11.080, 287.080], ["M9", 11.080, 291.080], ["M9", 11.080, 295.080],
  ["M9", 11.080, 299.080], ["M9", 11.080, 243.080], ["M9", 11.080, 247.080], ["M9", 11.080, 251.080], ["M9", 11.080, 255.080],
  ["M9", 11.080, 259.080], ["M9", 11.080, 203.080], ["M9", 11.080, 207.080], ["M9", 11.080, 211.080], ["M9", 11.080, 215.080],
  ["M9", 11.080, 219.080], ["M9", 11.080, 163.080], ["M9", 11.080, 167.080], ["M9", 11.080, 171.080], ["M9", 11.080, 175.080],
  ["M9", 11.080, 179.080], ["M9", 11.080, 123.080], ["M9", 11.080, 127.080], ["M9", 11.080, 131.080], ["M9", 11.080, 135.080],
  ["M9", 11.080, 139.080], ["M9", 11.080, 83.080], ["M9", 11.080, 87.080], ["M9", 11.080, 91.080], ["M9", 11.080, 95.080],
  ["M9", 11.080, 99.080], ["M9", 11.080, 43.080], ["M9", 11.080, 47.080], ["M9", 11.080, 51.080], ["M9", 11.080, 55.080],
  ["M9", 11.080, 59.080], ["M9", 11.080, 11.080], ["M9", 11.080, 15.080], ["M9", 11.080, 19.080],
]
sources.VSS = [
  ["M9", 511.080, 303.080], ["M9", 511.080, 307.080], ["M9", 511.080, 311.080], ["M9", 511.080, 315.080], ["M9", 511.080, 319.080],
  ["M9", 511.080, 263.080], ["M9", 511.080, 267.080], ["M9", 511.080, 271.080], ["M9", 511.080, 275.080], ["M9", 511.080, 279.080],
  ["M9", 511.080, 223.080], ["M9", 511.080, 227.080], ["M9", 511.080, 231.080], ["M9", 511.080, 235.080], ["M9", 511.080, 239.080],
  ["M9", 511.080, 183.080], ["M9", 511.080, 187.080], ["M9", 511.080, 191.080], ["M9", 511.080, 195.080], ["M9", 511.080, 199.080],
  ["M9", 511.080, 143.080], ["M9", 511.080, 147.080], ["M9", 511.080, 151.080], ["M9", 511.080, 155.080], ["M9", 511.080, 159.080],
  ["M9", 511.080, 103.080], ["M9", 511.080, 107.080], ["M9", 511.080, 111.080], ["M9", 511.080, 115.080], ["M9", 511.080, 119.080],
  ["M9", 511.080, 63.080], ["M9", 511.080, 67.080], ["M9", 511.080, 71.080], ["M9", 511.080, 75.080], ["M9", 511.080, 79.080],
  ["M9", 511.080, 23.080], ["M9", 511.080, 27.080], ["M9", 511.080, 31.080], ["M9", 511.080, 35.080], ["M9", 511.080, 39.080],
  ["M9", 471.080, 303.080], ["M9", 471.080, 307.080], ["M9", 471.080, 311.080], ["M9", 471.080, 315.080], ["M9", 471.080, 319.080],
  ["M9", 471.080, 263.080], ["M9", 471.080, 267.080], ["M9", 471.080, 271.080], ["M9", 471.080, 275.080], ["M9", 471.080, 279.080],
  ["M9", 471.080, 223.080], ["M9", 471.080, 227.080], ["M9", 471.080, 231.080], ["M9", 471.080, 235.080], ["M9", 471.080, 239.080],
  ["M9", 471.080, 183.080], ["M9", 471.080, 187.080], ["M9", 471.080, 191.080], ["M9", 471.080, 195.080], ["M9", 471.080, 199.080],
  ["M9", 471.080, 143.080], ["M9", 471.080, 147.080], ["M9", 471.080, 151.080], ["M9", 471.080, 155.080], ["M9", 471.080, 159.080],
  ["M9", 471.080, 103.080], ["M9", 471.080, 107.080], ["M9", 471.080, 111.080], ["M9", 471.080, 115.080], ["M9", 471.080, 119.080],
  ["M9", 471.080, 63.080], ["M9", 471.080, 67.080], ["M9", 471.080, 71.080], ["M9", 471.080, 75.080], ["M9", 471.080, 79.080],
  ["M9", 471.080, 23.080], ["M9", 471.080, 27.080], ["M9", 471.080, 31.080], ["M9", 471.080, 35.080], ["M9", 471.080, 39.080],
  ["M9", 431.080, 303.080], ["M9", 431.080, 307.080], ["M9", 431.080, 311.080], ["M9", 431.080, 315.080], ["M9", 431.080, 319.080],
  ["M9", 431.080, 263.080], ["M9", 431.080, 267.080], ["M9", 431.080, 271.080], ["M9", 431.080, 275.080], ["M9", 431.080, 279.080],
  ["M9", 431.080, 223.080], ["M9", 431.080, 227.080], ["M9", 431.080, 231.080], ["M9", 431.080, 235.080], ["M9", 431.080, 239.080],
  ["M9", 431.080, 183.080], ["M9", 431.080, 187.080], ["M9", 431.080, 191.080], ["M9", 431.080, 195.080], ["M9", 431.080, 199.080],
  ["M9", 431.080, 143.080], ["M9", 431.080, 147.080], ["M9", 431.080, 151.080], ["M9", 431.080, 155.080], ["M9", 431.080, 159.080],
  ["M9", 431.080, 103.080], ["M9", 431.080, 107.080], ["M9", 431.080, 111.080], ["M9", 431.080, 115.080], ["M9", 431.080, 119.080],
  ["M9", 431.080, 63.080], ["M9", 431.080, 67.080], ["M9", 431.080, 71.080], ["M9", 431.080, 75.080], ["M9", 431.080, 79.080],
  ["M9", 431.080, 23.080], ["M9", 431.080, 27.080], ["M9", 431.080, 31.080], ["M9", 431.080, 35.080], ["M9", 431.080, 39.080],
  ["M9", 391.080, 303.080], ["M9", 391.080, 307.080], ["M9", 391.080, 311.080], ["M9", 391.080, 315.080], ["M9", 391.080, 319.080],
  ["M9", 391.080, 263.080], ["M9", 391.080, 267.080], ["M9", 391.080, 271.080], ["M9", 391.080, 275.080], ["M9", 391.080, 279.080],
  ["M9", 391.080, 223.080], ["M9", 391.080, 227.080], ["M9", 391.080, 231.080], ["M9", 391.080, 235.080], ["M9", 391.080, 239.080],
  ["M9", 391.080, 183.080], ["M9", 391.080, 187.080], ["M9", 391.080, 191.080], ["M9", 391.080, 195.080], ["M9", 391.080, 199.080],
  ["M9", 391.080, 143.080], ["M9", 391.080, 147.080], ["M9", 391.080, 151.080], ["M9", 391.080, 155.080], ["M9", 391.080, 159.080],
  ["M9", 391.080, 103.080], ["M9", 391.080, 107.080], ["M9", 391.080, 111.080], ["M9", 391.080, 115.080], ["M9", 391.080, 119.080],
  ["M9", 391.080, 63.080], ["M9", 391.080, 67.080], ["M9", 391.080, 71.080], ["M9", 391.080, 75.080], ["M9", 391.080, 79.080],
  ["M9", 391.080, 23.080], ["M9", 391.080, 27.080], ["M9", 391.080, 31.080], ["M9", 391.080, 35.080], ["M9", 391.080, 39.080],
  ["M9", 351.080, 303.080], ["M9", 351.080, 307.080], ["M9", 351.080, 311.080], ["M9", 351.080, 315.080], ["M9", 351.080, 319.080],
  ["M9", 351.080, 263.080], ["M9", 351.080, 267.080], ["M9", 351.080, 271.080], ["M9", 351.080, 275.080], ["M9", 351.080, 279.080],
  ["M9", 351.080, 223.080], ["M9", 351.080, 227.080], ["M9", 351.080, 231.080], ["M9", 351.080, 235.080], ["M9", 351.080, 239.080],
  ["M9", 351.080, 183.080], ["M9", 351.080, 187.080], ["M9", 351.080, 191.080], ["M9", 351.080, 195.080], ["M9", 351.080, 199.080],
  ["M9", 351.080, 143.080], ["M9", 351.080, 147.080], ["M9", 351.080, 151.080], ["M9", 351.080, 155.080], ["M9", 351.080, 159.080],
  ["M9", 351.080, 103.080], ["M9", 351.080, 107.080], ["M9", 351.080, 111.080], ["M9", 351.080, 115.080], ["M9", 351.080, 119.080],
  ["M9", 351.080, 63.080], ["M9", 351.080, 67.080], ["M9", 351.080, 71.080], ["M9", 351.080, 75.080], ["M9", 351.080, 79.080],
  ["M9", 351.080, 23.080], ["M9", 351.080, 27.080], ["M9", 351.080, 31.080], ["M9", 351.080, 35.080], ["M9", 351.080, 39.080],
  ["M9", 311.080, 303.080], ["M9", 311.080, 307.080], ["M9", 311.080, 311.080], ["M9", 311.080, 315.080], ["M9", 311.080, 319.080],
  ["M9", 311.080, 263.080], ["M9", 311.080, 267.080], ["M9", 311.080, 271.080], ["M9", 311.080, 275.080], ["M9", 311.080, 279.080],
  ["M9", 311.080, 223.080], ["M9", 311.080, 227.080], ["M9", 311.080, 231.080], ["M9", 311.080, 235.080], ["M9", 311.080, 239.080],
  ["M9", 311.080, 183.080], ["M9", 311.080, 187.080], ["M9", 311.080, 191.080], ["M9", 311.080, 195.080], ["M9", 311.080, 199.080],
  ["M9", 311.080, 143.080], ["M9", 311.080, 147.080], ["M9", 311.080, 151.080], ["M9", 311.080, 155.080], ["M9", 311.080, 159.080],
  ["M9", 311.080, 103.080], ["M9", 311.080, 107.080], ["M9", 311.080, 111.080], ["M9", 311.080, 115.080], ["M9", 311.080, 119.080],
  ["M9", 311.080, 63.080], ["M9", 311.080, 67.080], ["M9", 311.080, 71.080], ["M9", 311.080, 75.080], ["M9", 311.080, 79.080],
  ["M9", 311.080, 23.080], ["M9", 311.080, 27.080], ["M9", 311.080, 31.080], ["M9", 311.080, 35.080], ["M9", 311.080, 39.080],
  ["M9", 271.080, 303.080], ["M9", 271.080, 307.080], ["M9", 271.080, 311.080], ["M9", 271.080, 315.080], ["M9", 271.080, 319.080],
  ["M9", 271.080, 263.080], ["M9", 271.080, 267.080], ["M9", 271.080, 271.080], ["M9", 271.080, 275.080], ["M9", 271.080, 279.080],
  ["M9", 271.080, 223.080], ["M9", 271.080, 227.080], ["M9", 271.080, 231.080], ["M9", 271.080, 235.080], ["M9", 271.080, 239.080],
  ["M9", 271.080, 183.080], ["M9", 271.080, 187.080], ["M9", 271.080, 191.080], ["M9", 271.080, 195.080], ["M9", 271.080, 199.080],
  ["M9", 271.080, 143.080], ["M9", 271.080, 147.080], ["M9", 271.080, 151.080], ["M9", 271.080, 155.080], ["M9", 271.080, 159.080],
  ["M9", 271.080, 103.080], ["M9", 271.080, 107.080], ["M9", 271.080, 111.080], ["M9", 271.080, 115.080], ["M9", 271.080, 119.080],
  ["M9", 271.080, 63.080], ["M9", 271.080, 67.080], ["M9", 271.080, 71.080], ["M9", 271.080, 75.080], ["M9", 271.080, 79.080],
  ["M9", 271.080, 23.080], ["M9", 271.080, 27.080], ["M9", 271.080, 31.080], ["M9", 271.080, 35.080], ["M9", 271.080, 39.080],
  ["M9", 231.080, 303.080], ["M9", 231.080, 307.080], ["M9", 231.080, 311.080], ["M9", 231.080, 315.080], ["M9", 231.080, 319.080],
  ["M9", 231.080, 263.080], ["M9", 231.080, 267.080], ["M9", 231.080, 271.080], ["M9", 231.080, 275.080], ["M9", 231.080, 279.080],
  ["M9", 231.080, 223.080], ["M9", 231.080, 227.080], ["M9", 231.080, 231.080], ["M9", 231.080, 235.080], ["M9", 231.080, 239.080],
  ["M9", 231.080, 183.080], ["M9", 231.080, 187.080], ["M9", 231.080, 191.080], ["M9", 231.080, 195.080], ["M9", 231.080, 199.080],
  ["M9", 231.080, 143.080], ["M9", 231.080, 147.080], ["M9", 231.080, 151.080], ["M9", 231.080, 155.080], ["M9", 231.080, 159.080],
  ["M9", 231.080, 103.080], ["M9", 231.080, 107.080], ["M9", 231.080, 111.080], ["M9", 231.080, 115.080], ["M9", 231.080, 119.080],
  ["M9", 231.080, 63.080], ["M9", 231.080, 67.080], ["M9", 231.080, 71.080], ["M9", 231.080, 75.080], ["M9", 231.080, 79.080],
  ["M9", 231.080, 23.080], ["M9", 231.080, 27.080], ["M9", 231.080, 31.080], ["M9", 231.080, 35.080], ["M9", 231.080, 39.080],
  ["M9", 191.080, 303.080], ["M9", 191.080, 307.080], ["M9", 191.080, 311.080], ["M9", 191.080, 315.080], ["M9", 191.080, 319.080],
  ["M9", 191.080, 263.080], ["M9", 191.080, 267.080], ["M9", 191.080, 271.080], ["M9", 191.080, 275.080], ["M9", 191.080, 279.080],
  ["M9", 191.080, 223.080], ["M9", 191.080, 227.080], ["M9", 191.080, 231.080], ["M9", 191.080, 235.080], ["M9", 191.080, 239.080],
  ["M9", 191.080, 183.080], ["M9", 191.080, 187.080], ["M9", 191.080, 191.080], ["M9", 191.080, 195.080], ["M9", 191.080, 199.080],
  ["M9", 191.080, 143.080], ["M9", 191.080, 147.080], ["M9", 191.080, 151.080], ["M9", 191.080, 155.080], ["M9", 191.080, 159.080],
  ["M9", 191.080, 103.080], ["M9", 191.080, 107.080], ["M9", 191.080, 111.080], ["M9", 191.080, 115.080], ["M9", 191.080, 119.080],
  ["M9", 191.080, 63.080], ["M9", 191.080, 67.080], ["M9", 191.080, 71.080], ["M9", 191.080, 75.080], ["M9", 191.080, 79.080],
  ["M9", 191.080, 23.080], ["M9", 191.080, 27.080], ["M9", 191.080, 31.080], ["M9", 191.080, 35.080], ["M9", 191.080, 39.080],
  ["M9", 151.080, 303.080], ["M9", 151.080, 307.080], ["M9", 151.080, 311.080], ["M9", 151.080, 315.080], ["M9", 151.080, 319.080],
  ["M9", 151.080, 263.080], ["M9", 151.080, 267.080], ["M9", 151.080, 271.080], ["M9", 151.080, 275.080], ["M9", 151.080, 279.080],
  ["M9", 151.080, 223.080], ["M9", 151.080, 227.080], ["M9", 151.080, 231.080], ["M9", 151.080, 235.080], ["M9", 151.080, 239.080],
  ["M9", 151.080, 183.080], ["M9", 151.080, 187.080], ["M9", 151.080, 191.080], ["M9", 151.080, 195.080], ["M9", 151.080, 199.080],
  ["M9", 151.080, 143.080], ["M9", 151.080, 147.080], ["M9", 151.080, 151.080], ["M9", 151.080, 155.080], ["M9", 151.080, 159.080],
  ["M9", 151.080, 103.080], ["M9", 151.080, 107.080], ["M9", 151.080, 111.080], ["M9", 151.080, 115.080], ["M9", 151.080, 119.080],
  ["M9", 151.080, 63.080], ["M9", 151.080, 67.080], ["M9", 151.080, 71.080], ["M9", 151.080, 75.080], ["M9", 151.080, 79.080],
  ["M9", 151.080, 23.080], ["M9", 151.080, 27.080], ["M9", 151.080, 31.080], ["M9", 151.080, 35.080], ["M9", 151.080, 39.080],
  ["M9", 111.080, 303.080], ["M9", 111.080, 307.080], ["M9", 111.080, 311.080], ["M9", 111.080, 315.080], ["M9", 111.080, 319.080],
  ["M9", 111.080, 263.080], ["M9", 111.080, 267.080], ["M9", 111.080, 271.080], ["M9", 111.080, 275.080], ["M9", 111.080, 279.080],
  ["M9", 111.080, 223.080], ["M9", 111.080, 227.080], ["M9", 111.080, 231.080], ["M9", 111.080, 235.080], ["M9", 111.080, 239.080],
  ["M9", 111.080, 183.080], ["M9", 111.080, 187.080], ["M9", 111.080, 191.080], ["M9", 111.080, 195.080], ["M9", 111.080, 199.080],
  ["M9", 111.080, 143.080], ["M9", 111.080, 147.080], ["M9", 111.080, 151.080], ["M9", 111.080, 155.080], ["M9", 111.080, 159.080],
  ["M9", 111.080, 103.080], ["M9", 111.080, 107.080], ["M9", 111.080, 111.080], ["M9", 111.080, 115.080], ["M9", 111.080, 119.080],
  ["M9", 111.080, 63.080], ["M9", 111.080, 67.080], ["M9", 111.080, 71.080], ["M9", 111.080, 75.080], ["M9", 111.080, 79.080],
  ["M9", 111.080, 23.080], ["M9", 111.080, 27.080], ["M9", 111.080, 31.080], ["M9", 111.080, 35.080], ["M9", 111.080, 39.080],
  ["M9", 71.080, 303.080], ["M9", 71.080, 307.080], ["M9", 71.080, 311.080], ["M9", 71.080, 315.080], ["M9", 71.080, 319.080],
  ["M9", 71.080, 263.080], ["M9", 71.080, 267.080], ["M9", 71.080, 271.080], ["M9", 71.080, 275.080], ["M9", 71.080, 279.080],
  ["M9", 71.080, 223.080], ["M9", 71.080, 227.080], ["M9", 71.080, 231.080], ["M9", 71.080, 235.080], ["M9", 71.080, 239.080],
  ["M9", 71.080, 183.080], ["M9", 71.080, 187.080], ["M9", 71.080, 191.080], ["M9", 71.080, 195.080], ["M9", 71.080, 199.080],
  ["M9", 71.080, 143.080], ["M9", 71.080, 147.080], ["M9", 71.080, 151.080], ["M9", 71.080, 155.080], ["M9", 71.080, 159.080],
  ["M9", 71.080, 103.080], ["M9", 71.080, 107.080], ["M9", 71.080, 111.080], ["M9", 71.080, 115.080], ["M9", 71.080, 119.080],
  ["M9", 71.080, 63.080], ["M9", 71.080, 67.080], ["M9", 71.080, 71.080], ["M9", 71.080, 75.080], ["M9", 71.080, 79.080],
  ["M9", 71.080, 23.080], ["M9", 71.080, 27.080], ["M9", 71.080, 31.080], ["M9", 71.080, 35.080], ["M9", 71.080, 39.080],
  ["M9", 31.080, 303.080], ["M9", 31.080, 307.080], ["M9", 31.080, 311.080], ["M9", 31.080, 315.080], ["M9", 31.080, 319.080],
  ["M9", 31.080, 263.080], ["M9", 31.080, 267.080], ["M9", 31.080, 271.080], ["M9", 31.080, 275.080], ["M9", 31.080, 279.080],
  ["M9", 31.080, 223.080], ["M9", 31.080, 227.080], ["M9", 31.080, 231.080], ["M9", 31.080, 235.080], ["M9", 31.080, 239.080],
  ["M9", 31.080, 183.080], ["M9", 31.080, 187.080], ["M9", 31.080, 191.080], ["M9", 31.080, 195.080], ["M9", 31.080, 199.080],
  ["M9", 31.080, 143.080], ["M9", 31.080, 147.080], ["M9", 31.080, 151.080], ["M9", 31.080, 155.080], ["M9", 31.080, 159.080],
  ["M9", 31.080, 103.080], ["M9", 31.080, 107.080], ["M9", 31.080, 111.080], ["M9", 31.080, 115.080], ["M9", 31.080, 119.080],
  ["M9", 31.080, 63.080], ["M9", 31.080, 67.080], ["M9", 31.080, 71.080], ["M9", 31.080, 75.080], ["M9", 31.080, 79.080],
  ["M9", 31.080, 23.080], ["M9", 31.080, 27.080], ["M9", 31.080, 31.080], ["M9", 31.080, 35.080], ["M9", 31.080, 39.080],
]
sources.VDD_SENSOR = [
  ["M9", 171.080, 207.080], ["M9", 171.080, 211.080], ["M9", 171.080, 215.080], ["M9", 171.080, 219.080],
]

# Clock-domain crossings (the specification, section Clocks and resets). The reset
# entries hold in func only: in test mode the synchronizers are bypassed so that scan
# controls the resets, and shift mode only shifts chains.
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_core.request_toggle", "u_sensor_side.acknowledge_toggle", "u_sensor_side.reading_toggle"]
reason = "the sensor handshake's toggles, each into a two-stage sync_cell of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_core.request_enable", "u_sensor_core.request_select"]
reason = "held from the request toggle's change until its acknowledge returns; the sensor side loads them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_side.reading_data"]
reason = "held from the reading toggle's change until the next conversion; the core loads it on the synchronized reading toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2", "u_reset.u_core_in_sensor.stage1", "u_reset.u_core_in_sensor.stage2"]
modes = ["func"]
reason = "the core pin reset clears the synchronizers of both clocks and is released through them"

[[crossing]]
scheme = "reset"
from = ["sensor_rst_n"]
to = ["u_reset.u_sensor_sync.stage1", "u_reset.u_sensor_sync.stage2", "u_reset.u_sensor_in_core.stage1", "u_reset.u_sensor_in_core.stage2"]
modes = ["func"]
reason = "the sensor pin reset clears the synchronizers of both clocks and is released through them"

[[crossing]]
scheme = "other"
from = ["rst_n", "sensor_rst_n"]
to = ["u_reset.core_stage_n", "u_reset.window_stage_n", "u_reset.decoder_stage_n*", "u_reset.sensor_rst_q_n", "u_reset.u_sensor_in_core_cell.stage1", "u_reset.u_core_in_sensor_cell.stage1"]
modes = ["func"]
reason = "reset assertion: a pin reset clears its reset_sync flops at once, and their outputs are sampled only by the first of two registered reset stages in each domain and by the first flop of each foreign-reset sync_cell, so a clear that lands in a flop's setup window resolves there before the next stage samples it and the reset is taken at most one edge later; every other register takes the reset from those stages, and release is synchronous. The bench's reset_min, reset_sweep and reset_transfer runs assert each reset in every phase"

[[crossing]]
scheme = "other"
from = ["rst_n", "sensor_rst_n"]
to = ["u_reset.u_core_sync.stage*", "u_reset.u_core_in_sensor.stage*", "u_reset.u_sensor_sync.stage*", "u_reset.u_sensor_in_core.stage*", "u_reset.core_stage_n", "u_reset.window_stage_n", "u_reset.decoder_stage_n*", "u_reset.sensor_rst_q_n", "u_reset.u_sensor_in_core_cell.stage1", "u_reset.u_core_in_sensor_cell.stage1"]
modes = ["shift"]
reason = "test mode: with test_mode high the reset_sync cells pass the pins straight through, so scan controls the resets, and the tester drives rst_n and sensor_rst_n in step with the clocks (Tevelar-FEC interface, section Resets); their paths are bounded from the pins to one period like the functional crossings, and a pin reset acts at the next rising edge of each clock that samples it. With scan_en timed in shift these flops' data inputs are traced from the pins"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the partitions' first scan flops, whose scan input scan_en = 0 deselects in func; the top sees them as macro pins and cannot trace that mux"

# Power at the workload, release 1.4 (Tevelar-FEC specification, section Power budget):
# a tenth below release 1.3's 155.6 mW. The partitions' goals (21.0 mW a decoder
# partition, 46.5 mW the window) leave 9.5 mW for the top's own cells and the sensor.
[[goal]]
figure = "power_mw"
max = 140.0
