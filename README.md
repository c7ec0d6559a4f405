# Tevelar-FEC

Tevelar-FEC is the staircase/OFEC soft-decision decoder pool of a metro coherent DSP. It takes
a 128-bit stream of 4-bit soft values from the equalizer (43.2 Gb/s coded at 1.35 GHz), decodes
it with three iterative passes of an extended BCH(256,239) component code through eight Chase
decoders, and sends the hard decisions with in-band status and thermal-sensor words to the
deframer. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) as a top level (`fec_pool`)
with four decoder partitions (`fec_decoder`), one window partition (`fec_window`), 32 SRAMs
and the analog team's thermal sensor.

![Placed top level: four decoder partitions in the corners, the window in the middle row, the sensor in the top band](doc/images/fec_pool_placed.png)

*The top level after placement (flow run of 09:37 on the partitions' placed abstracts, made by scripts/layout_picture.tcl).*

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the design review is [doc/design_review.rst](doc/design_review.rst), and every deciding run has
a record in [runs/](runs/).

## Status

Nothing is signed off yet: no level has had a whole `signoff run`. Figures are from the runs
named in runs/ on commit 036237d or just before it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Coded throughput (bench) | at least 43.2 Gb/s | 43.202 Gb/s | `signoff --only bench`, test=workload |
| Turnaround, uncontended (bench) | at most 44 cycles | 40 | test=uncontended |
| Decoder occupancy | 75% at three passes | 75% on all 8 ports | test=workload |
| Bench runs on RTL | all pass | 12 of 12 | `signoff run signoff/fec_pool.toml --only lock,design,bench` |
| Cells | about 340,000 | 4 x 77,521 + 39,955 + 11,947 = 361,986 at synthesis | runs/decoder-timing.rst, runs/window-timing.rst, runs/flow-pool-placement.rst |
| fec_decoder setup / hold | >= 0 | +5.5 ps / +11.5 ps after routing (flow's own timing, not sign-off) | runs/flow-decoder-placement.rst |
| fec_window setup / hold | >= 0 | +24.7 ps / +10.1 ps after routing, 0 router violations (flow's own timing) | runs/window-timing.rst |
| fec_pool setup | >= 0 | -21.4 ps at placement, -45.3 ps after the clock tree | runs/flow-pool-placement.rst |
| SLVT share | at most 32% | 5% to 18% by level | runs/flow-*.rst |
| Scan chains | at most 1,500 flops | 16 x 814, 12 x 1,058, 4 x 679 + 1 x 28 | runs/flow-*.rst |

Open: the top level is not routed; no whole sign-off run, coverage, mutants, gate-level
simulation, equivalence, flat timing, IR drop, DRC or LVS has been run; the partitions'
power at the top is not built. `DECODERS_PER_PARTITION` is 2, the value nearest 340,000 cells
(1 gives about 210,000).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro/ holds the models of the bank and the sensor |
| model/ | bit-exact reference model in Python and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench, tested at every level where the unit stands |
| tests/ | model checks, generated bench cases, unit benches |
| constraints/ | SDC by level, mode, clock and interface |
| flow/ | floorplan, pins, power grid, scan and placement scripts (OpenROAD commands) |
| views/ | the sensor's LEF and Liberty, written from its figures |
| signoff/, designs/ | sign-off configuration of each level, the locked limits, and the pending list |
| tools/ | synthesis script, make include and notes for the tools that run each step |
| runs/ | the run table and a record of each deciding run |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD, Verilator, Python 3.11
with pytest, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Only a run of `signoff` that ends in SIGNOFF PASS is
signed off.

## Test command

```
make ci
```

This checks the lock, runs the model's tests, runs `signoff run --only lock,design,bench` at
every level, takes every level through synthesis, floorplan and placement at full size,
runs `signoff run --early` on each placed DEF, and holds each placed level to the
floorplan and scan targets. `.ci/run` installs what it needs and calls it.
