# Tevelar-FEC

Tevelar-FEC is the staircase/OFEC soft-decision decoder pool of a metro coherent DSP. It takes
a 128-bit stream of 4-bit soft values from the equalizer (43.2 Gb/s coded at 1.35 GHz), decodes
it with three iterative passes of an extended BCH(256,239) component code through eight Chase
decoders, and sends the hard decisions with in-band status and thermal-sensor words to the
deframer. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C) as a top level (`fec_pool`)
with four decoder partitions (`fec_decoder`), one window partition (`fec_window`), 32 SRAMs
and the analog team's thermal sensor.

![Routed top level: four decoder partitions in the corners, the window in the middle row, the sensor in the top band](doc/images/fec_pool_routed.png)

*Release 1.7's top level after routing, drawn by `make picture` from the final GDS and DEF
of the release build of commit d1bf874 (the layout of release 1.6, byte for byte). The decoder partitions (blue) and the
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

Release 1.7 is commit d1bf874. It mends the one-decoder sizing that release 1.6 left (run
record Release 1.7). At one decoder a partition, OFEC traffic and random idle cycles or
packets still made passes skip: a lost write grant filled a port's write-back buffer, the
fully loaded decoder returned a pass later than the port's credit forecast had counted, and
the port dropped beat 0 of its next pass and read it again. At that sizing the forecast now
counts a pass as gone only while the buffer has room for all the beats it still returns,
and the buffer holds 10 beats. Case `one_decoder` has 14 more epochs, 7 of which failed on
release 1.6's RTL and all of which pass now. The netlists of the planned sizing are byte
for byte release 1.6's, and every level's RTL proves equivalent to release 1.6's final
netlists.

`make signoff` ran as one command from an empty build folder of a clean clone of d1bf874
beside the lock, as `make -j 3 signoff SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10
SIGNOFF_BARS=--record`, so that each level's run wrote its figures to runs/signoff.csv.
It exited 0 after 3 h 19 min (run record Release 1.7, section Sign-off of the release).
The whole runs of the decoder and the window ended OPEN on their power goals alone, and the
top's on its power goal and the two levels items that follow from the partitions' goals.
The proofs, the floorplan checks, flat timing, the route check and every own check (port
clocks, SLVT, drop split, scan shift and four-state) passed. The run's layouts repeat
release 1.6's: its layout picture is byte for byte the one drawn from an earlier build of
the same commit, whose final DEFs, netlists and top GDS were byte for byte release 1.6's,
and every figure that the runs wrote to runs/signoff.csv repeats release 1.6's, so the file
came out unchanged. The figures below come from this run. `make ci` passed on the same
commit (section Test command).

Open, each in signoff/pending with its cause: the power goals. The decoder partitions draw
22.27 mW each and the window 50.98 mW. The top's own cells draw 7.34 mW in its power check
(6.76 mW in release 1.4), so the pool draws 148.44 mW (top's release run), over both the
140.0 mW target and release 1.4's 147.86 mW.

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
| 1.6 | f916215 | one decoder a partition under periodic gaps (write-back buffer of 7 beats at that sizing), the window's area and power (shared pair arbiters, no kept placement repairs, no output port buffers), the top without kept placement repairs; every level laid out again | OPEN (27 passed, power goal open, lock passed) | OPEN (27 passed, power goal open, lock passed) | OPEN (27 passed, power goal and levels open, lock passed) | all pass (scan shift, four-state and drop split ended after 1.6's records were committed) |
| 1.7 | d1bf874 | one decoder a partition with interruptions anywhere (credit forecast with room, write-back buffer of 10 beats at that sizing); netlists of two decoders a partition unchanged, layouts repeat 1.6's | OPEN (27 passed, power goal open, lock passed) | OPEN (27 passed, power goal open, lock passed) | OPEN (27 passed, power goal and levels open, lock passed) | all pass |

Each release is rebuilt from its own commit with `make signoff` (at 5ddf2e9 and ab287a3 with
`THREADS=4` on the command line, which is the default from release 1.3). Release 1.3 is
signed off at 6c189f5, and `make signoff` there rebuilds it with its own sources, limits
and pending list. Release 1.1's
verdict rests on the build of a11b535, made at other thread counts, whose top a four-thread
rebuild does not reproduce. Release 1.2's top is an ECO of release 1.1's rebuilt top, and
its ECO scripts, patches and sign-off configuration stand at ab287a3. From release 1.3 the
fix is in the RTL and the top is laid out from it.

The table gives every target of the requirements with its measured figure and the run that
measured it. "Release build" is the build of `make signoff` at commit d1bf874 described
above, and "release runs" the whole runs in it. Figures marked (est.) rest on the banks'
typical-only model or stated power, or on the sensor's views, which repeat its stated
figures at every corner.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Outline | rectangle about 1.6:1, long west to east, frozen at RTL freeze | 516.24 x 325.35 um, 1.59:1 | top's release run | closed |
| Die area | at most the frozen outline | 167,959 um2 top, 20,683 um2 decoder, 21,021 um2 window | release runs | closed |
| Utilization, every instance over the core | 64% decoder, 56% window | placed 66.1% decoder and 60.2% window (spare gates included), within 5 points for repair buffers | floorplan check, release build | closed |
| Channels | at most 12 um | 11.93 um (decoder columns), 11.87 um (window to south decoders) | floorplan check, release build | closed |
| Pin edges | ingress west, egress east, scan south, clock north center | 334 pins, 0 off their side, `clk` 0.0 um from the center | floorplan check, release build | closed |
| Ingress input delay | 333 ps | constrained in func, every input path met at SS, TT and FF | top's release run | closed |
| Egress output delay | 296 ps | constrained in func at 296 ps outside, every output path met at SS and FF | top's release run | closed |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | 0 wires above their limit at every level | floorplan check, release build; release runs | closed |
| Top global route | no overflow that detailed routing must resolve | 8 tracks over capacity on 7 edges (463 in release 1.5), 0 router violations | run table, release build | closed |
| SLVT share | at most 32% of cells | 9.0% decoder, 9.1% window, 16.2% top, 9.4% in all | `make check-slvt`, release build | closed |
| Drop, VDD | 3% in all (1% a partition, 2% the top) | decoder 0.463%, window 0.378%, top 0.980%, so 1.44% across the levels (top and decoder) (est.) | release runs, `make check-ir-split` | closed |
| Drop, VSS | 1% a partition, 2% the top | decoder 0.335%, window 0.390%, top 1.238% (est.) | release runs | closed |
| Drop, VDD_SENSOR | 2%, own bump, never joined to the core grid | 0.275% (1.92 mV at the sensor) (est.), fed from its own bump, no short to another net in the LVS check | top's release run | closed |
| Turnaround, uncontended | at most 44 cycles | 40 cycles (`test=uncontended`) | every release run | closed |
| Throughput | 43.2 Gb/s coded | 43.202 Gb/s, 75% occupancy on every decoder (`test=workload`) | every release run | closed |
| Power at the workload | at most 140.0 mW in the pool (21.0 mW a decoder partition, 46.5 mW the window) | 22.27 mW each decoder partition, 50.98 mW the window, the pool 148.44 mW (the top's own cells 7.34 mW) (est.) | release runs | open (signoff/pending) |
| Port budgets of each partition | the specification's boundary budgets: 320 ps in, 518.7 ps out (window `rst_n` 200 ps in) | constrained so in both partitions; at the top inputs take up to 221.2 ps (least margin 98.8 ps), outputs need up to 353.5 ps; clock pins within 31.5 ps of their budgets (limit 37.0), skew at the port registers up to 31.8 ps | `make check-port-clocks`, release build | closed |
| Flat timing, func | no negative slack across both levels | setup +7.5 ps (SS), hold +6.3 ps (FF) (est. on bank paths) | `make flat-timing`, release build | closed |
| Flat timing, shift | no negative slack across both levels | setup +1,968.0 ps (SS), hold +6.3 ps (FF), with `scan_en` timed | `make flat-timing`, release build | closed |
| Sensor keep-out in placement | no cell within 6 um, M1 to M5 blocked | 0 cells within 6 um, placement and routing blockages over macro and halo | floorplan check, release build; top's release run | closed |
| Sensor timing against our views | 2 ns setup, 1.2 ns clock-to-out | the top's slack check passes at SS and FF (est.) | top's release run | closed |
| Sensor crossings | every crossing through synchronizers | the crossing check passes (12 of 12 items), 0 unlisted | top's release run | closed |
| Cells | about 340,000 | 361,009 across the levels | top's release run | 6.3% over, accepted at first synthesis |
| Macros | 33 | 32 banks (4 in each decoder partition, 16 in the window) and the sensor | floorplan check, release build | closed |
| Spare cells | a metal-only fix after release | 832, 480 and 160 gates in the decoder, the window and the top, about 1% of each level's cells, and 48 spare scan flops at the top over the status logic, clocked and in the chains (specification, sections Spare cells and Spare flops at the top) | release build | closed |
| Setup / hold of each level | no negative slack at SS and FF | decoder +24.0 / +9.3 ps, window +8.8 / +3.9 ps, top +28.5 / +6.1 ps | release runs | closed |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | decoder 27 / 18, window 27 / 18, top 26 / 15 | release runs | closed |
| Scan shift, four-state | every chain, no unknown control output | 81 chains of 70,532 flops shift with 0 wrong and 0 unknown bits; no unknown on a control output in 1,200 cycles of workload, on the RTL and on the three final netlists | `make own-checks`, release build | closed |

The pool draws 148.44 mW at the workload (top's release run, est.): 4 x 22.27 mW, 50.98 mW, the top's own cells at 7.34 mW in its power check and the sensor's stated 1.05 mW. That is over the 140.0 mW target and over release 1.4's 147.86 mW, because the top's own cells draw 0.58 mW more than in release 1.4 after release 1.5's dispatcher repairs. The specification (section Power budget) and the run records give the breakdown.

| Own check | Result on the release build |
|---|---|
| Port budgets and clocks (`make check-port-clocks`) | pass: inputs up to 221.2 ps (least margin 98.8 ps), outputs up to 353.5 of 518.7 ps, clock pins within 31.5 ps of their budgets, skew at the port registers up to 31.8 ps |
| Flat timing (`make flat-timing`) | met in func and shift at SS and FF (func setup +7.5 ps at SS, hold +6.3 ps at FF) |
| SLVT share (`make check-slvt`) | pass |
| Drop across the levels (`make check-ir-split`) | pass: VDD 1.44% (top 0.98% + decoder 0.46%, limit 3%) |
| Scan shift and four-state (`make check-scan-shift check-four-state`) | pass: 81 chains, 70,532 flops; four-state on the RTL and the netlists of every level |
| Floorplan and scan targets (`make floorplan-checks`) | pass at every level with their self-tests (window 60.2% against 56% + 5) |
| Router violations, slack, unrouted nets (`make route-check`) | pass at every level, read after the ECO stage (0 violations; flow setup and hold +15.7 / +10.0 ps decoder, +7.5 / +6.0 ps window, +20.1 / +6.3 ps top) |
| Equivalence (`make equivalence`) | every level's final netlist equal to the RTL of release 1.7 |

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

Left for later, and written down here: the power target (148.44 of 140.0 mW, in signoff/pending
with its cause). The top's `scan_in[80]` path keeps its 22 repeaters, which follow from the
pin plan and the sensor chain's place and carry shift data only (run record Release 1.4:
power recovery). The locked bench runs take 39.3 to 41.0 s together in the release runs, about the 40 s that
sign-off advises for its gate-level and mutant repeats (a note, not a failure). The
throughput study (specification, section Throughput study) covers two decoders a
partition only, and the one-decoder sizing is held by the simulator's sweeps and the
`one_decoder` case (run record Release 1.7), with no proof that its skipped count stays 0
under every pattern of interruptions. The one-decoder sizing is synthesized but not laid
out. The spare flops have not yet been used by an
ECO, so the way into one (specification, section Spare flops at the top) has not been
tried on a database.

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
list. `.ci/run` installs what it needs and calls it. On a clean clone of release 1.7's
commit d1bf874, with an empty HOME, `.ci/run` passed in 3,108 s, at low priority beside
that commit's release `make signoff`, which slowed it.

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
