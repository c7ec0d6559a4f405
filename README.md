# Tevelar-FEC

Tevelar-FEC is the staircase/OFEC soft-decision decoder pool of a metro coherent DSP. It takes
a 128-bit stream of 4-bit soft values from the equalizer (43.2 Gb/s coded at 1.35 GHz), decodes
it with three iterative passes of an extended BCH(256,239) component code through eight Chase
decoders, and sends the hard decisions with in-band status and thermal-sensor words to the
deframer. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) as a top level (`fec_pool`)
with four decoder partitions (`fec_decoder`), one window partition (`fec_window`), 32 SRAMs
and the analog team's thermal sensor.

![Routed top level: four decoder partitions in the corners, the window in the middle row, the sensor in the top band](doc/images/fec_pool_routed.png)

*The top level's GDS after routing (flow build of commit 7aefe48 with the corrected GDS merge, drawn by scripts/gds_picture.py).*

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the design review is [doc/design_review.rst](doc/design_review.rst), and every deciding run has
a record in [runs/](runs/), with the table of every layout stage in runs/table.rst.

## Status

Whole `signoff run` of the partitions on the layout of commit 7aefe48 (flow build with the
committed scripts, configurations identical to signoff/ but for the build folder):

| Level | Verdict | Failing checks |
|---|---|---|
| fec_decoder | SIGNOFF PASS (27 checks passed) | none |
| fec_window | SIGNOFF FAIL, open in signoff/pending | mutants: 22 of 30 caught (85% needed) |
| fec_pool | no whole run on this layout | an earlier whole run (on the layout before the window and IR fixes) was stopped in DRC after its LVS found three decoder copies misplaced in the GDS merge, since fixed; its ir failed (5.58% VDD, 2% allowed) and mutants caught 23 of 30; bench, gatesim, coverage, crossings, slack, clocks, electrical, routing, equiv and rtl passed |

| Target | Required | Measured | Run |
|---|---|---|---|
| Coded throughput | at least 43.2 Gb/s | 43.202 Gb/s | sign-off bench, test=workload |
| Turnaround, uncontended | at most 44 cycles | 40 | test=uncontended |
| Cells | about 340,000 | 4 x 77,521 + 39,955 + 12,297 = 362,336 at synthesis | runs/README.rst |
| fec_decoder setup / hold | >= 0 | +36.8 / +10.8 ps (sign-off) | whole run, commit 7aefe48 |
| fec_window setup / hold | >= 0 | +16.6 / +8.7 ps (sign-off) | whole run, commit 7aefe48 |
| fec_pool setup / hold | >= 0 | +21.7 / +12.3 ps (flow's timing) | runs/table.rst |
| Flat timing, both levels | >= 0 | func SS setup +7.5 ps, func FF hold +10.1 ps | make flat-timing |
| Placed setup, top | about -37 ps or better | -53.1 ps (missed; closes after the tree) | runs/table.rst |
| SLVT share | at most 32% | 6.6%, 7.4%, 11.4% by level | make own-checks |
| Scan shift, four-state | every chain, no unknown control output | pass at every level | make own-checks |

Open: the top's static drop with the partitions' power (5.7%, 2% allowed), the top's
whole run and DRC on the landed layout, the window's and top's mutants, the partitions'
output budget (constraints at 440 ps, the specification's 518.7 ps), and two uncounted
M2 rail ends at the sensor keep-out (signoff/pending lists each).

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

This checks the lock, runs the model's and scripts' tests, runs `signoff run --only
lock,design,bench,mutants` at every level, takes every level through detailed routing at full size,
proves each final netlist equal to the RTL, runs `signoff run --early` on each placed DEF,
holds each placed level to the floorplan and scan targets, and fails on router violations,
negative slack or unrouted nets that signoff/pending doesn't list. `.ci/run` installs what it
needs and calls it (about 14 minutes on a clean clone). `make signoff` runs the whole
sign-off of every level; `make handoff` collects the hand-off views.
