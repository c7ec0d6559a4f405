# Tevelar-FEC

Tevelar-FEC is the staircase/OFEC soft-decision decoder pool of a metro coherent DSP. It takes
a 128-bit stream of 4-bit soft values from the equalizer (43.2 Gb/s coded at 1.35 GHz), decodes
it with three iterative passes of an extended BCH(256,239) component code through eight Chase
decoders, and sends the hard decisions with in-band status and thermal-sensor words to the
deframer. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) as a top level (`fec_pool`)
with four decoder partitions (`fec_decoder`), one window partition (`fec_window`), 32 SRAMs
and the analog team's thermal sensor.

![Routed top level: four decoder partitions in the corners, the window in the middle row, the sensor in the top band](doc/images/fec_pool_routed.png)

*The top level's GDS after routing (flow build of commit 808a683, drawn by scripts/gds_picture.py).
The blue fields in the band between the north decoders and the window are the decoders' pin
fields, which carry no top cells.*

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the design review is [doc/design_review.rst](doc/design_review.rst), and every deciding run has
a record in [runs/](runs/), with the table of every layout stage in runs/table.rst and the
whole sign-off runs in runs/signoff.rst.

## Status

Whole `signoff run` of every level (runs/signoff.rst has each run's open items and figures).
The RTL and the partitions' layout have not changed since commit 7aefe48, and the top's
layout is that of commit e2f2ec8 (cells off the decoders' pin fields). The window's and the
top's runs used the bench cases of commit c2fdb4b (the top's run the sources of 4e00fc3, the
same RTL, layout and cases), the decoder's those of commit 1359e59.

| Level | Verdict | Open |
|---|---|---|
| fec_decoder | SIGNOFF PASS (28 checks) | none |
| fec_window | SIGNOFF PASS (28 checks) | none |
| fec_pool | SIGNOFF OPEN (29 checks passed) | mutants 25 of 30 (26 needed) |

| Target | Required | Measured | Run |
|---|---|---|---|
| Coded throughput | at least 43.2 Gb/s | 43.202 Gb/s | sign-off bench, test=workload |
| Turnaround, uncontended | at most 44 cycles | 40 | test=uncontended |
| Cells | about 340,000 | 4 x 77,521 + 39,955 + 12,297 = 362,336 at synthesis | runs/README.rst |
| fec_decoder setup / hold | >= 0 | +36.8 / +10.8 ps | whole run |
| fec_window setup / hold | >= 0 | +16.6 / +8.7 ps | whole run |
| fec_pool setup / hold | >= 0 | +16.1 / +9.7 ps | whole run |
| Flat timing, both levels | >= 0 | func SS setup +7.5 ps, func FF hold +10.1 ps | make flat-timing, build of 808a683 |
| Placed setup | about -37 ps or better | -7.5, -18.6 and +24.2 ps (decoder, window, top) | runs/table.rst |
| Static drop | 1% a partition, 2% at the top, 3% in all | 0.47%, 0.39%, top 1.01% VDD and 1.28% VSS; VDD 1.49% across the levels (make own-checks) | whole runs |
| Power at the workload | | 23.2 mW a decoder, 52.6 mW the window, 154.8 mW in all | whole runs |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | decoder 27 / 18, window 26 / 19, top 25 / 17 | whole runs |
| SLVT share | at most 32% | 6.2%, 6.1%, 18.2% by level, 6.8% in all | make own-checks |
| Scan shift, four-state | every chain, no unknown control output | pass at every level | make own-checks |

Open items, each listed in signoff/pending:

- The top's mutants reach 25 of 30 where 26 are needed. The survivors change no output, or
  show only in arbitration timing that the interface specification leaves free
  (tb/README.rst, section Mutants).
- The partitions' outputs are constrained at 440 ps outside, where the specification's
  budget is 518.7 ps. At the top, 116 window-to-decoder read ports take more than their
  320 ps share outside (worst 380.6 ps); flat timing across both levels is met.

Known disagreements between the specification and the RTL: a block closed after exactly 5
beats makes the status word at beat 3 of the block leaving during it carry the next block's
sample (blocks of 6 beats or more agree). The case `short5` shows it, outside the design's
twelve runs, and `make known-misses` (part of `make ci`) passes only while the bench fails
there and nowhere else. Also,
`contention` shows a largest turnaround of 58 cycles, where the interface
specification's window timing table gives at most 44 (the requirement bounds only the
uncontended case). tb/README.rst, section Limits, describes both.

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

This checks the lock, runs the model's and scripts' tests and the known misses, runs `signoff run --only
lock,design,bench,mutants,coverage` at every level, takes every level through detailed routing at full size,
proves each final netlist equal to the RTL, runs `signoff run --early` on each placed DEF,
holds each placed level to the floorplan and scan targets, and fails on router violations,
negative slack or unrouted nets that signoff/pending doesn't list. `.ci/run` installs what it
needs and calls it (28 minutes on a clean clone of commit f83545f). `make signoff` runs the whole
sign-off of every level; `make handoff` collects the hand-off views.

Each layout stage, proof and flat-timing run keeps the hashes of its inputs beside its outputs
(`STAGE.inputs.sha256`) and reruns only when one of them changes, so a fresh checkout over a
kept build/ reruns only what changed. tests/test_stamps.py checks this on a copy of the flow.

## Hand-off

`make handoff` brings the final databases up to date and collects the views of every level
in build/handoff/, a folder each:

| Folder | Content |
|---|---|
| fec_decoder/, fec_window/ | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC of the func and shift modes with the files they source, port budget table (CSV and RST) |
| fec_pool/ | GDS, netlist, SPEF at SS, TT and FF, SDC of both modes with the files they source |
| thermal_sensor/ | LEF, Liberty at SS, TT and FF, behavioural model |

build/handoff/MANIFEST.csv lists every file with the make target that made it, its source,
its SHA-256 and the commit it was built from, marked `dirty` when the working tree differs
from that commit. `scripts/handoff.py` writes the folder, and a missing view, a port that no
timing run reports or a missing commit fails the target.

The port table gives each partition port its clock, the budgets inside and outside the
partition from its func.sdc, the sign-off bar on the outside share, and the worst setup and
hold slack through the port at the top (the port clock check, func at SS and FF) and in
flat timing (`make flat-timing`, both modes at SS and FF). Both time the pool with the
partitions' routed netlists, so in func mode they agree, and the flat runs add shift.

`flow/extract.tcl` extracts the SPEF once a corner. The kit's extraction rules describe a
single process corner, so the three files carry the same parasitics (apart from coupling
values that differ in the last digits between runs), and the corners differ in the cells'
Liberty alone. Note that every level's ports.sdc sources the sign-off command's SDC helper
(`at_mean_arrival`) from its installation. The hand-off does not hold that file, so a flow
that reads these constraints elsewhere must provide it.
