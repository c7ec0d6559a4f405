# Tevelar-FEC

Tevelar-FEC is the staircase/OFEC soft-decision decoder pool of a metro coherent DSP. It takes
a 128-bit stream of 4-bit soft values from the equalizer (43.2 Gb/s coded at 1.35 GHz), decodes
it with three iterative passes of an extended BCH(256,239) component code through eight Chase
decoders, and sends the hard decisions with in-band status and thermal-sensor words to the
deframer. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) as a top level (`fec_pool`)
with four decoder partitions (`fec_decoder`), one window partition (`fec_window`), 32 SRAMs
and the analog team's thermal sensor.

![Routed top level: four decoder partitions in the corners, the window in the middle row, the sensor in the top band](doc/images/fec_pool_routed.png)

*Release 1.5's top level after routing, drawn by `make picture` from the final GDS and DEF
of the build that commit dffb598 laid out. The decoder partitions (blue) and the
window (green) are shaded where their own cells stand, the 32 banks are orange, and the
sensor is red inside its 6 um keep-out (hatched). The top's cells are dark grey, without
fill and tap cells. Pins are drawn as ticks outside their edge, coloured and named by group,
with their counts. The power mesh and the wires are not drawn. The empty stretches of the
band between the north decoders and the window lie under the decoders' pin fields, which
carry no top cells, and the small dashes spread over the die are the spare clusters.*

The specification is the [Tevelar-FEC specification](doc/plan.rst) with the
[Tevelar-FEC interface](doc/interface.rst), and the chip integrator's page is the
[Tevelar-FEC integration notes](doc/integration.rst). The [Design review](doc/design_review.rst)
keeps the review's findings, and the [Run records](runs/README.rst) hold a record of every
deciding run, the table of the layout stages and the summaries of the whole sign-off runs.

## Status

Release 1.5 was laid out from commit dffb598, whose RTL, constraints and flow the later
commits keep. They add the contention run's new epochs, the top's crossing entry for the
pin resets in `shift`, the pending rows, the records and the documents. Release 1.5 repairs
seven faults of release 1.4 (run record Release 1.5: repairs): passes sent to ports without
a decoder at one decoder a partition, skipped passes and late write-backs after
single-cycle ingress gaps, passes into slots that short blocks had reused, skipped counts
that lost a close, egress and ingress pin registers that took the pin reset through their
data path, `scan_en` held untimed in every mode, and timing stamps that missed the
constraints. Every repair has a bench case or check that failed before it, and `make
bench-cases` runs the new cases. The scan enable is now timed in `shift` at every level.

Release 1.5 is not signed off. Every level was laid out again at four threads in one build
(`make final-LEVEL`), and on that build both partitions had their whole sign-off run
(`signoff run signoff/LEVEL.toml -j 4 --record`):

- The decoder partition's run ends in SIGNOFF OPEN with only its power goal open (27 checks
  passed).
- The window's run ends in SIGNOFF FAIL with 22 checks passed. `electrical` fails on the
  listed slew of its scan enable tree. `sdc`, `clocks`, `constrained` and `exceptions` were
  not judged, because their timer runs had not finished after 60 minutes while the machine
  ran other jobs beside them. Its `mutants` figure is not valid, because the contention
  case was regenerated while that check ran. Runs of `--only bench,mutants` on the same RTL
  catch 23 of 30 (listed).
- The top had no whole run in release 1.5, since it did not fit in the time. Its slack
  (setup +22.0 ps at SS, hold +6.3 ps at FF, in both modes), electrical limits, size and
  placement checks ran on that build (`--only`) and pass. Crossings passes with the entry
  for the pin resets in `shift`, which timing `scan_en` there calls for (a run of its own,
  `--only crossings`).

`make signoff` as one command did not run on release 1.5. The proofs, the floorplan checks,
flat timing and the project's own checks ran on the same build (`make equivalence
floorplan-checks flat-timing own-checks route-check`). Every proof passes, flat timing
passes in both modes, and the open items below are the only misses.

Open, each in signoff/pending with its cause:

- Power: the top's power was not measured in release 1.5. Release 1.4 drew 147.86 mW
  against 140.0 mW. The decoder partition now draws 22.27 mW (22.25 mW in release 1.4) and
  the window 53.68 mW (51.07 mW).
- The window's mutants: 23 of 30 caught against 26, with the survivors listed.
- The window's scan enable tree: 7 pins over the 320 ps slew limit at SS (up to 371 ps),
  left by the ECO stage's repair of the held nets.
- The window's placed utilization: 62.5% of its frozen outline against 56% (+5 for repair
  buffers), since the repairs grew it from 40,035 to 43,649 cells.
- The top's budget-view setup at the ECO stage: -25.8 ps on 33 nets between partition pins
  that the ECO's slew repair buffered. The final stage with the partitions' routed views
  reads +12.4 ps, and flat timing +12.4 ps.
- The top's global route ends 463 tracks over the adjusted capacity (2 in release 1.4),
  every edge with free tracks, and the router leaves 0 violations.
- `make check-ir-split` needs the top's whole run and did not run.

The release bars of the sign-off command take no open item, so with rows on the pending
list `make signoff` runs each level without them, and a run ends OPEN where a listed item
fails.

| Release | Commit | Change | fec_decoder | fec_window | fec_pool | Own checks |
|---|---|---|---|---|---|---|
| 1.1 | 5ddf2e9 | first signed-off release, runs on the flow build of commit a11b535 | PASS (29 checks) | PASS (29 checks) | PASS (30 checks) | all pass |
| 1.2 | ab287a3 | status word 0 fix, an ECO of the top alone; partitions unchanged | PASS (29 checks), same figures as 1.1 | PASS (29 checks), same figures as 1.1 | PASS (31 checks, [frozen] on 1.1's database) | all pass but `port_clocks` (8.1 ps over at one input) |
| 1.3 | 6c189f5 | the top laid out again with every partition pin held to its budget, the status word 0 fix in the RTL, 48 spare scan flops at the top; partitions unchanged (the same final DEFs as 1.2's build) | PASS (28 checks, lock N/A), same figures as 1.1 and 1.2 | PASS (28 checks, lock N/A), same figures as 1.1 and 1.2 | PASS (29 checks, lock N/A) | all pass |
| 1.4 | e8b43c1 (record fix 9b358d8) | clock gates in the RTL of every level for power (155.6 to 147.9 mW), outlines frozen in the floorplan scripts, window clock trail 92 ps, top hold margin 6 ps; every level laid out again | OPEN (28 passed, power goal open, lock passed) | OPEN (28 passed, power goal open, lock passed) | OPEN at 9b358d8 (28 passed, power goal and levels open; FAIL at e8b43c1 on one recorded figure) | all pass |
| 1.5 | dffb598 | seven repairs of RTL, constraints and flow (one-decoder ports, ingress gaps, reused slots, skip counts, port reset, scan enable timing, stamps); every level laid out again | OPEN (27 passed, power goal open, lock passed) | FAIL (22 passed; electrical listed; sdc, clocks, constrained and exceptions not finished in 60 minutes; mutants 23 of 30 in its own runs, listed) | no whole run; slack, electrical, size and placement pass, and crossings with its shift entry | all pass but the listed window utilization and top ECO-stage budget setup; `ir_split` not run |

Each release is rebuilt from its own commit with `make signoff` (at 5ddf2e9 and ab287a3 with
`THREADS=4` on the command line, which is the default from release 1.3). Release 1.3 is
signed off at 6c189f5, and `make signoff` there rebuilds it with its own sources, limits
and pending list. Release 1.1's
verdict rests on the build of a11b535, made at other thread counts, whose top a four-thread
rebuild does not reproduce. Release 1.2's top is an ECO of release 1.1's rebuilt top, and
its ECO scripts, patches and sign-off configuration stand at ab287a3. From release 1.3 the
fix is in the RTL and the top is laid out from it.

In release 1.5 the window grew by 9% in cells within its frozen outline, and its layout
keeps a setup margin of 10 ps in the repairs after the clock tree and at global route, which
the ECO stage then reaches (run record Release 1.5: repairs). The dispatcher's pass check
decodes its busy-bit group as the head loads, to close the top's timing.

In release 1.4 every level is laid out again from RTL whose registers that load in only some
cycles sit behind clock gates (run record Release 1.4: power recovery). The partitions'
outlines are now fixed in their floorplan scripts, as frozen at RTL freeze, since the gated
window would otherwise have grown past its outline. The window's clock trail at the top is
92 ps (120 ps in release 1.3) and the top repairs hold to 6 ps (10 ps), so that the port
check and flat timing keep their margins (specification, section Timing budgets at the
partition boundaries).

The table gives every target of the requirements with its measured figure and the run that
measured it. "1.5 build" is the build of commit dffb598 described above, and "1.5 runs"
the partitions' whole runs on it. "Release 1.4's top run" and "release runs" are the whole
runs in `make signoff` at commit e8b43c1, which release 1.5 did not repeat for the top, so
rows that name them give release 1.4's figures. Figures marked (est.) rest on the banks'
typical-only model or stated power, or on the sensor's views, which repeat its stated
figures at every corner.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Outline | rectangle about 1.6:1, long west to east, frozen at RTL freeze | 516.24 x 325.35 um, 1.59:1 | top's release run | closed |
| Die area | at most the frozen outline | 167,959 um2 top, 20,683 um2 decoder, 21,021 um2 window | release runs | closed |
| Utilization, every instance over the core | 64% decoder, 56% window | placed 66.1% decoder and 62.5% window (spare gates included) | floorplan check, 1.5 build | decoder closed; window open (signoff/pending), the repairs grew it 9% in cells inside its frozen outline |
| Channels | at most 12 um | 11.93 um (decoder columns), 11.87 um (window to south decoders) | floorplan check, release build | closed |
| Pin edges | ingress west, egress east, scan south, clock north center | 334 pins, 0 off their side, `clk` 0.0 um from the center | floorplan check, release build | closed |
| Ingress input delay | 333 ps | constrained in func, every input path met at SS, TT and FF | top's release run | closed |
| Egress output delay | 296 ps | constrained in func at 296 ps outside, every output path met at SS and FF (output setup +113.8 ps, hold +190.5 ps at SS) | top's release run | closed |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | 0 wires above their limit at every level | floorplan check, release build; release runs | closed |
| Top global route | no overflow that detailed routing must resolve | 463 tracks over the adjusted capacity, every edge with free tracks (2 in release 1.4), 0 router violations | run table, 1.5 build | open |
| SLVT share | at most 32% of cells | 9.0% decoder, 8.9% window, 14.9% top, 9.3% in all | `make check-slvt`, 1.5 build | closed |
| Drop, VDD | 3% in all (1% a partition, 2% the top) | 0.463% decoder (1.5 run), 0.437% window (1.5 run); top 1.258% and 1.72% across the levels in release 1.4 (est.) | 1.5 partition runs; release 1.4's top run | partitions closed; the top not measured in 1.5 |
| Drop, VSS | 1% a partition, 2% the top | 1.303% top, 0.335% decoder, 0.515% window (est.) | release runs | closed |
| Drop, VDD_SENSOR | 2%, own bump, never joined to the core grid | 0.275% (est.), fed from its own bump, no short to another net in the LVS check | top's release run | closed |
| Turnaround, uncontended | at most 44 cycles | 40 cycles (`test=uncontended`) | every release run | closed |
| Throughput | 43.2 Gb/s coded | 43.202 Gb/s, 75% occupancy on every decoder (`test=workload`) | every release run | closed |
| Power at the workload | at most 140.0 mW in the pool (21.0 mW a decoder partition, 46.5 mW the window) | 22.27 mW each decoder partition, 53.68 mW (51.07 mW in release 1.4) (1.5 runs); the pool drew 147.86 mW in release 1.4 and was not measured in 1.5 (est.) | 1.5 partition runs; release 1.4's top run | open (signoff/pending) |
| Port budgets of each partition | the specification's boundary budgets: 320 ps in, 518.7 ps out (window `rst_n` 200 ps in) | constrained so in both partitions; at the top inputs take up to 251.9 ps, outputs need up to 349.6 ps (least margin 68.1 ps); clock pins within 17.1 ps of their budgets (limit 37.0), skew at the port registers up to 39.4 ps | `make check-port-clocks`, 1.5 build | closed |
| Flat timing, func | no negative slack across both levels | setup +12.4 ps (SS), hold +6.8 ps (FF) (est. on bank paths) | `make flat-timing`, 1.5 build | closed |
| Flat timing, shift | no negative slack across both levels | setup +1,565.7 ps (SS), hold +6.8 ps (FF), with `scan_en` timed | `make flat-timing`, 1.5 build | closed |
| Sensor keep-out in placement | no cell within 6 um, M1 to M5 blocked | 0 cells within 6 um, placement and routing blockages over macro and halo | floorplan check, release build; top's release run | closed |
| Sensor timing against our views | 2 ns setup, 1.2 ns clock-to-out | `sensor_clk` setup +17.811 ns (SS) and +17.901 ns (FF) into the macro, +18.490 ns (SS) and +18.572 ns (FF) from it, hold +14.1 ps (FF) (est.) | top's release run | closed |
| Sensor crossings | every crossing through synchronizers | 150 crossings, 0 unlisted. Toggles pass a synchronizer, data is qualified, resets pass a reset synchronizer, and 124 crossings of reset assertion and scan inputs are listed with a reason. | top's release run | closed |
| Cells | about 340,000 | 358,491 across the levels | top's release run | 5.4% over, accepted at first synthesis |
| Macros | 33 | 32 banks (4 in each decoder partition, 16 in the window) and the sensor | floorplan check, release build | closed |
| Spare cells | a metal-only fix after release | 832 gates in the decoder, 480 in the window and 160 at the top, about 1% of each level's cells, and 48 spare scan flops at the top over the status logic, clocked and in the chains (specification, sections Spare cells and Spare flops at the top) | release build | closed |
| Setup / hold of each level | no negative slack at SS and FF | decoder +24.0 / +9.3 ps, window +23.2 / +8.1 ps (1.5 runs), top +22.0 / +6.3 ps | 1.5 runs; the top's slack check on the 1.5 build | closed |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | decoder 27 / 18 (1.5 run), window 23 / 19 (`--only bench,mutants`, 1.5), top 26 / 15 (release 1.4) | 1.5 runs; release 1.4's top run | window open (signoff/pending), decoder closed |
| Scan shift, four-state | every chain, no unknown control output | pass at every level, 16, 12 and 81 chains (70,780 flops with the spare flops) | `make own-checks`, 1.5 build | closed |

The pool draws 147.86 mW at the workload (top's release run, est.), 5.0% below release
1.3's 155.58 mW and 7.86 mW over the target. The specification (section Power budget) and
the run record Release 1.4: power recovery give the breakdown, the changes and the attempts
that were dropped.

| Own check | Result on the 1.5 build |
|---|---|
| Port budgets and clocks (`make check-port-clocks`) | pass: inputs up to 251.9 ps of 320, outputs up to 349.6 of 518.7 ps, clock pins within 17.1 ps of their budgets, skew at the port registers up to 39.4 ps |
| Flat timing (`make flat-timing`) | met in func and shift at SS and FF |
| SLVT share (`make check-slvt`) | pass |
| Drop across the levels (`make check-ir-split`) | not run: it reads the top's whole run, which release 1.5 did not have (release 1.4: VDD 1.72%) |
| Scan shift and four-state (`make check-scan-shift check-four-state`) | pass at every level, the four-state run on the RTL and all three netlists |
| Floorplan and scan targets (`make floorplan-checks`) | pass at every level with their self-tests, but the window's utilization, which is OPEN as listed (62.5% against 56% + 5) |
| Router violations, slack, unrouted nets (`make route-check`) | pass at every level, read after the ECO stage (0 violations; flow setup and hold +15.7 / +10.0 ps decoder, +17.3 / +8.1 ps window), but the top's setup at the ECO stage against the budget views, which is OPEN as listed (-25.8 ps; the final stage +12.4 / +6.8 ps) |
| Equivalence (`make equivalence`) | every level's final netlist equal to the RTL of release 1.5 |

The three sensor results, from the floorplan check of the release build and the top's release
run (its SS timing table and crossing check):

```
PASS keep_out_cells: 0 cells within 6 um of the sensor
PASS keep_out_routing: routing blockages over the sensor and its halo, missing on:
slack	max	setup	0	17.810759	u_sensor/enable	u_sensor_side.sensor_enable$_SDFFE_PP0P_/QN
slack	max	setup	0	18.489859	u_sensor_side.reading_data[9]$_SDFFE_PP0P_/D	u_sensor/valid
PASS unlisted/func: 0 crossings with no [[crossing]] entry
PASS synchroniser/u_sensor_core.request_toggle: 3 crossings
PASS qualified/u_sensor_side.reading_data: 12 crossings
```

The specification (Tevelar-FEC specification, section Sensor results) explains them, with
the 10% derate that turns the 1.2 ns clock-to-out into 1.32 ns at SS and the crossings of
reset assertion and scan inputs that are listed with a written reason.

Left for later, and written down here: the power target (147.86 of 140.0 mW, in
signoff/pending with its cause). The top's `scan_in[80]` path keeps its 22 repeaters, which
follow from the pin plan and the sensor chain's place and carry shift data only (run record
Release 1.4: power recovery). The top's mutants caught fell to 26 of 30 and 15 of 20, above
their bars, and the locked bench takes no new test for the survivors. The spare flops have
not yet been used by an ECO, so the way into one (specification, section Spare flops at the
top) has not been tried on a database.

The status word 0 fault of release 1.1 (the sample of a later arrival at beat 3 of a block
leaving while a block closed after 4 or 5 beats arrives) was fixed in release 1.2 as an ECO,
and the RTL carries the fix from release 1.3. The bench runs `config_short`, the case of
`config` followed by the blocks closed after 4 and 5 beats, in place of `config` at every
level, since sign-off allows twelve runs. The runner of release 1.1's known misses is
retired with them.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro/ holds the models of the bank and the sensor |
| model/ | bit-exact reference model in Python and the generator of tests/cases/ |
| tb/ | self-checking top-level testbench, tested at every level where the unit stands |
| tests/ | model checks, generated bench cases, unit benches |
| constraints/ | SDC by level, mode, clock and interface, and the partitions' boundary budgets by interface |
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
lock,design,bench,mutants,coverage` at every level, runs the bench cases that the sign-off
command does not run (`make bench-cases`, one of them on the pool built with one decoder a
partition), takes every level through detailed routing
at full size, proves each final netlist equal to the RTL, runs `signoff run --early` on each
placed DEF, writes the constraints of every level and mode for the hand-off and reads them
back, holds each placed level to the floorplan and scan targets, and fails on router
violations, negative slack or unrouted nets after the ECO stage that signoff/pending doesn't
list. `.ci/run` installs what it needs and calls it. On a clean clone of commit da7c3b5 (release
1.5's sources and pending list, before its documents) with an empty HOME it passed in
2,669 s: tests 373 s, benches and layouts 1,464 s, early sign-off with the top's
equivalence and the written constraints 579 s, floorplan checks 239 s and route checks
11 s. It ends OPEN on the listed window mutants, the window's utilization and the top's
budget-view setup at the ECO stage.

`make signoff` builds every level, runs the whole sign-off of both partitions side by side
and then of the top under the release bars (`--release`), the proofs, the floorplan checks,
flat timing, the project's own checks and the route check, and fails if any of them fails.
`make handoff` collects the release's hand-off views. Every layout stage runs at four
threads unless `THREADS` says otherwise, since the router's results repeat exactly at one
thread count and differ between counts.

Each layout stage, proof and flat-timing run keeps the hashes of its inputs beside its outputs
(`STAGE.inputs.sha256`) and reruns only when one of them changes, so a fresh checkout over a
kept build/ reruns only what changed. tests/test_stamps.py checks this on a copy of the flow.

## Hand-off

`make handoff` brings the final databases up to date and collects the release's views of
every level in build/handoff/, a folder each:

| Folder | Content |
|---|---|
| fec_decoder/, fec_window/ | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC of the func and shift modes as the timer wrote them, port budget table (CSV and RST) |
| fec_pool/ | GDS, netlist, SPEF at SS, TT and FF, SDC of both modes as the timer wrote them |
| thermal_sensor/ | LEF, Liberty at SS, TT and FF, behavioural model |

build/handoff/MANIFEST.csv lists every file with the make target that made it, its source,
its SHA-256, the commit it was built from, marked `dirty` when the working tree differs
from that commit, and the release. `scripts/handoff.py` writes the folder, and a missing view, constraints
that were not read back, a port that no timing run reports, a missing slack without a reason
or a missing commit fails the target.

The port table gives each partition port its clock, the budgets inside and outside the
partition as the written func.sdc constrains them, the sign-off bar on the outside share,
and the worst setup and hold slack through the port at the top (the port clock check, func
at SS and FF) and in flat timing (`make flat-timing`, both modes at SS and FF). Both time
the pool with the partitions' routed netlists, so in func mode they agree, and the flat runs
add shift. Where a slack is missing, the table says why: a clock pin, a port held by case
analysis, a scan port that the port clock check leaves out, or a pin beyond which no path
ends (the window reads no bit of `sv_wb_last`).

The flow's constraints place the port budgets on the layout's mean clock arrival with the
sign-off installation's SDC helper (`at_mean_arrival`). The hand-off does not carry them.
`make sdc-LEVEL` has the timer write each mode out from the final database with the clock
tree propagated, every value resolved (each delay names the register clock pin that stands
for the mean arrival), and reads the file back in a fresh session, which must find the same
worst slack. The integration notes (section Hand-off views) give the figures.

`flow/extract.tcl` extracts the SPEF once a corner. The kit's extraction rules describe a
single process corner, so the three files carry the same parasitics (apart from coupling
values that differ in the last digits between runs), and the corners differ in the cells'
Liberty alone.
