#!/usr/bin/env python3
"""Writes designs/LEVEL.json for the sign-off command from the RTL file list and tb/runs.json."""
import glob
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(ROOT)


def existing(files):
    return [f for f in files if os.path.exists(f)]


packages = existing(['rtl/fec_pkg.sv', 'rtl/fec_map_pkg.sv', 'rtl/chase_gf_pkg.sv'])
wrappers = existing(['rtl/clock_gate.sv', 'rtl/sync_cell.sv', 'rtl/reset_sync.sv', 'rtl/ram_64x64_2p.sv'])
decoder = sorted(f for f in glob.glob('rtl/chase_*.sv') if not f.endswith('_pkg.sv')) + ['rtl/fec_decoder.sv']
window = sorted(glob.glob('rtl/window_*.sv') + glob.glob('rtl/bank_*.sv')) + ['rtl/fec_window.sv']
top = sorted(glob.glob('rtl/top_*.sv')) + ['rtl/fec_pool.sv']
decoder_packages = [p for p in packages if 'chase' in p or p.endswith('fec_pkg.sv')]
window_packages = [p for p in packages if 'chase' not in p]
runs = json.load(open('tb/runs.json'))
bench_files = ['tb/fec_pool_tb.sv']
all_files = packages + wrappers + decoder + window + top


def level(name, files):
    return {"top": name, "files": files, "inc": [],
            "clocks": [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}],
            "reset": {"port": "rst_n", "active": "low", "sync": False},
            "spec": "doc/plan.rst", "model": "model/pool.py",
            "macros": ["fakeregfile_64x64"], "platform": "asap7",
            "goal": None, "lineage": {"kind": "own", "documents": []}}


# The partitions are tested where they stand, inside the whole pool
def partition(name, files, instance):
    design = level(name, files)
    design["bench"] = {"top": "fec_pool_tb", "files": [f for f in all_files if f not in files] + bench_files,
                       "inc": [], "data": ["tests/cases"], "instance": instance, "plusargs": runs}
    design["flow"] = {"config": "tools/flow.mk", "sdc": [f"constraints/{name}/func.sdc"]}
    return design


designs = {
    "fec_decoder": partition("fec_decoder", decoder_packages + wrappers + decoder, "dut.u_decoder_0"),
    "fec_window": partition("fec_window", window_packages + wrappers + window, "dut.u_window"),
}
pool = level("fec_pool", all_files)
pool["clocks"].append({"port": "sensor_clk", "period_ns": 20.0, "target_ns": 20.0})
pool["more_resets"] = [{"port": "sensor_rst_n", "active": "low", "sync": False}]
pool["macros"] = ["fakeregfile_64x64", "thermal_sensor", "fec_decoder", "fec_window"]
pool["bench"] = {"top": "fec_pool_tb", "files": bench_files, "inc": [], "data": ["tests/cases"], "plusargs": runs}
pool["flow"] = {"config": "tools/flow.mk", "sdc": ["constraints/fec_pool/func.sdc"]}
designs["fec_pool"] = pool

os.makedirs('designs', exist_ok=True)
for name, design in designs.items():
    with open(f'designs/{name}.json', 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')
