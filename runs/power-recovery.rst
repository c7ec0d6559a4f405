Release 1.4: power recovery
===========================

Release 1.3 (commit 6c189f5) draws 155.6 mW at the bench's workload (``+test=workload``,
sign-off's power check at TT on the routed levels), and the target of release 1.4 is 140.0 mW,
a tenth less, with the same function, outline, floorplan and limits. This record breaks
release 1.3's power down, gives each change with the line of the breakdown that it answers and
its measured effect, and lists the attempts that were dropped.

Where the power goes in release 1.3
-----------------------------------

The groups below are sign-off's figures from the release run of release 1.3 (``make signoff``
at 6c189f5). Each decoder partition counts at the top with its own run's power, and so does
the window. The 32 banks count 1.1 mW each and the sensor 1.05 mW, as their views state, so
they are 36.2 mW that no change here can reach. The group "Banks and sensor" also holds the
switching of the banks' output nets (0.18 mW a decoder partition, 0.73 mW in the window). In
the pool row the decoder partition counts four times. Figures are mW.

===================  ======  ========  =====  =========  ======  ================  ========  =========  =======
Level                Copies  Total mW  Clock  Registers  Logic   Banks and sensor  Internal  Switching  Leakage
===================  ======  ========  =====  =========  ======  ================  ========  =========  =======
fec_decoder          4       23.565    4.056  7.639      7.295   4.576             11.348    7.676      0.142
fec_window           1       51.997    7.164  14.052     12.454  18.327            18.442    15.890     0.065
fec_pool, own cells  1       8.269     2.356  3.704      2.209   1.03 (sensor)     5.451     2.767      0.052
pool                         155.6     25.7   48.3       43.8    37.7              69.3      49.4       0.69
===================  ======  ========  =====  =========  ======  ================  ========  =========  =======

The logic and clocks draw about 119 mW. The clock network (clock buffers and gates, with the
registers' clock pins as their load) takes 25.7 mW, a sixth of the pool. Leakage at TT is
under 1 mW, so threshold swaps can recover little.

By unit
~~~~~~~

``scripts/power_breakdown.py`` splits a level's sign-off power table (``power/instances.tsv``
of the run) by unit. Registers, banks and clock gates belong to the unit that their name
places them in. A combinational cell belongs to the units of the registers, banks and ports
that its outputs reach through other logic (scan inputs and enables left out), shared
equally. The clock buffers that sign-off counts as the clock network form their own line.
The tables are that script's output for release 1.3's release run.

Decoder partition (one of four, two Chase decoders):

===================  =====  ===========  ============  ==========  ========  =====
Unit                 Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share
===================  =====  ===========  ============  ==========  ========  =====
Chase output stage   37820  3.890        1.630         0.0451      5.565     29.0%
Chase pattern stage  23863  2.699        1.628         0.0354      4.362     22.8%
Chase input stage    18919  2.834        1.426         0.0168      4.277     22.3%
clock tree           1002   1.672        2.271         0.0334      3.976     20.7%
output ports         5596   0.214        0.326         0.0090      0.549     2.9%
decoder buffers      744    0.039        0.395         0.0019      0.436     2.3%
===================  =====  ===========  ============  ==========  ========  =====

Window partition:

==============  =====  ===========  ============  ==========  ========  =====
Unit            Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share
==============  =====  ===========  ============  ==========  ========  =====
clock tree      1073   2.225        4.759         0.0278      7.012     20.4%
read crossbar   9586   3.286        3.001         0.0089      6.296     18.3%
sequencers      10014  4.754        0.903         0.0097      5.667     16.5%
write crossbar  9932   2.631        2.760         0.0073      5.398     15.7%
arbiters        4896   1.965        0.893         0.0031      2.861     8.3%
write buffers   9667   2.119        0.590         0.0035      2.713     7.9%
banks           2978   0.126        2.309         0.0006      2.436     7.1%
ingress         1147   0.846        0.205         0.0007      1.051     3.1%
output ports    7818   0.278        0.365         0.0023      0.646     1.9%
egress          266    0.120        0.104         0.0006      0.225     0.7%
status          327    0.091        0.000         0.0006      0.092     0.3%
==============  =====  ===========  ============  ==========  ========  =====

Top level, its own cells:

==================  =======  ===========  ============  ==========  ========  =====
Unit                Cells    Internal mW  Switching mW  Leakage mW  Total mW  Share
==================  =======  ===========  ============  ==========  ========  =====
dispatcher          12237    2.481        0.715         0.0317      3.227     39.0%
clock tree          307      0.997        1.325         0.0077      2.329     28.2%
ingress             1337     1.079        0.319         0.0009      1.399     16.9%
egress              3133     0.467        0.151         0.0042      0.623     7.5%
output ports        2364     0.117        0.168         0.0055      0.291     3.5%
window partition    247      0.026        0.068         0.0002      0.094     1.1%
status registers    220      0.075        0.016         0.0003      0.091     1.1%
sensor and reset    287      0.082        0.000         0.0002      0.082     1.0%
other               1699697  0.078        0.000         0.0000      0.078     0.9%
configuration       184      0.049        0.005         0.0003      0.055     0.7%
decoder partitions  336      0.000        0.000         0.0006      0.001     0.0%
==================  =======  ===========  ============  ==========  ========  =====

Registers clocked without new data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flip-flop whose clock runs draws about 1.6 uW at 1.35 GHz even when its value stays, and
its clock pin loads the clock network. The table counts, for every register whose clock pin
toggles in at least 95% of the cycles (no gate, or a gate that is always open), the internal
power of the clock edges at which its output keeps its value (the register's internal power
times one less its output's toggle rate). That is the power of registers clocked in cycles
where their enable or valid is low, plus the few bits of new words that happen to be equal.

Decoder partition:

===================  =============================  =======================================================
Unit                 Registers clocked every cycle  Their internal mW in cycles where they keep their value
===================  =============================  =======================================================
Chase pattern stage  142                            0.222
Chase input stage    104                            0.158
Chase output stage   52                             0.087
===================  =============================  =======================================================

Window partition:

==========  =============================  =======================================================
Unit        Registers clocked every cycle  Their internal mW in cycles where they keep their value
==========  =============================  =======================================================
sequencers  2504                           3.818
arbiters    800                            1.176
ingress     179                            0.248
status      53                             0.091
egress      22                             0.035
==========  =============================  =======================================================

Top level:

================  =============================  =======================================================
Unit              Registers clocked every cycle  Their internal mW in cycles where they keep their value
================  =============================  =======================================================
dispatcher        963                            1.498
egress            65                             0.100
sensor and reset  49                             0.079
ingress           42                             0.068
status registers  37                             0.061
configuration     28                             0.046
================  =============================  =======================================================

The window's sequencers have no clock gate at all (2,504 registers), and the top's
dispatcher tracks codewords and busy slots in registers clocked in every cycle.

Changes and attempts
--------------------

Power was ranked two ways. A layout attempt was judged at the clock tree stage by
``scripts/power_estimate.tcl``, which times the stage's DEF at TT with wires estimated from
the placement and the activity of a sign-off workload run (release 1.3's, on every pin that
kept its name). That estimate read release 1.3's window at 32.0 mW of cells against 34.4 mW
in sign-off, close enough to rank tree settings, but it cannot judge new clock gates, whose
enables have no activity in an old run. Every change that was kept or dropped on its merits
was measured by sign-off's own power check (``signoff run ... --only power``) on a routed
build.

Attempt 1: clock gates in the RTL (kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This answers the lines "registers clocked without new data" and the registers' share of
every unit. Registers that load in only some cycles went behind ``clock_gate`` instances
whose enables are their load conditions:

- Decoder partition (``chase_patterns``, ``chase_input_stage``, ``chase_output_stage``):
  ``group_s1`` and its copy on ``context_write || issue``, the running sums and parity on
  ``fold_valid``, the syndrome context on the lookup bank's gate (last folded beat), and the
  working record of the output stage (about 190 bits a decoder) moved from the gate of every
  issue to its own gate on a pass start. 218 registers a partition left the free clock and
  80 stay on it (counters, pointers and valid flags with a synchronous reset). A gate for
  each rank of lane matches was tried and dropped: it cost 3,921 cells and 78 ps on the
  match path for a quarter of the match edges.
- Top: the dispatcher's codeword lists, port pointers and counts, busy bits (16 groups of
  eight), slot settings and step counters, the egress cycle count's upper bits, the framing
  error count, and the status copies of the turnaround and late writes, which now load in
  the cycle before egress samples them. Their gates are open in 1.4 to 22% of the
  workload's cycles.
- Window, first set: every sequencer register but the valid flags and counters (21 gates a
  sequencer), the arbiters' pointers, grants and addresses (two gates a bank), the ingress
  beat and the egress and status pair stages, 204 new gates in all.

Every bench run gives the same ports, bank reads and bank writes in every cycle as release
1.3, and the levels' benches, mutants and coverage pass (the partitions' and the top's quick
sign-off runs on the integration build).

The first window set drew more, not less: sign-off read 53.12 mW against 52.00. The
registers fell by 2.4 mW, but the clock network rose by 2.9 mW, since every gate took a
branch of its own (1,707 clock buffers against 1,057) and most of the new gates were open in
46 to 84% of the cycles::

  u_ingress.u_beat_gate 0.84   g_bank[].u_arbiter.u_write_gate 0.82   u_pointer_gate 0.79
  u_read_gate 0.78   g_bank[].u_arbiter.u_read_gate 0.69   u_write_gate 0.66   u_age_gate 0.46
  u_take_gate 0.07   u_command_gate 0.07   u_done_gate 0.07   g_record[].u_field_gate 0.01

So those gates were taken back and the registers behind them returned to the plain clock,
leaving 81 new gates (command, take, record fields, done age and turnaround in each
sequencer, and the ingress slot bits), all open in at most 13% of the cycles.

Attempt 2: larger clock clusters (dropped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This answers the clock tree line of every level. With sink clusters of 40 registers over
60 um in place of 24 over 40 um, the tree-stage estimate on release 1.3's placement put the
decoder partition's clock network at 3.43 mW against 4.22 mW, and the window's at 7.22
against 7.55 mW (larger aims at the clock slew, 65 to 75 ps at SS, moved the estimate by
less than its scatter between runs). Routed and timed by sign-off, the gain was gone: the
decoder partition read 22.27 mW against 22.25 with the same RTL, and the window 52.94
against 53.12. The larger clusters also moved the window's clock pin at the top to 38.8 ps
from its budget (limit 37), so they were dropped.

Attempt 3: LVT leaf buffers (dropped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This answers the internal power of the clock buffers (1.3 to 2.2 mW a partition), since an
LVT buffer takes about 17% less energy a transition than an SLVT one of its size. With LVT
buffers at the sink clusters (``-sink_clustering_buffer``) the window's tree needed 1,447
buffers against 884, because the weaker leaves drive fewer sinks, and sign-off read 51.66 mW
against 50.96 mW on the same RTL, so it was dropped.

Tried before the attempts
~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock gates that synthesis infers for every register enable (the window, 432 gates over
  1,961 bits, about 4.5 bits a gate) left the window's estimate at 31.93 mW against 32.01:
  the registers fell by 1.7 mW and the clock network rose by as much. The requirements
  also put every clock gate behind the ``clock_gate`` wrapper, so this was not pursued.
- Power recovery by sizing and threshold swaps on positive slack (``repair_timing
  -recover_power 100`` after the tree) resized 4,023 of the window's cells for 0.08 mW,
  since leakage at TT is under 1 mW in the pool and the cells are already small. No such
  stage was added to the flow.

Measured by sign-off
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check (``signoff run ... --only power``, or the record runs) on routed
builds of each step, in mW. A top's own cells are its power table less the partitions and
the sensor. The release 1.3 row is its release run.

==========================================  ===========  =========  ==============
Build                                       Decoder      Window     Top, own cells
==========================================  ===========  =========  ==============
release 1.3                                 23.565       51.997     8.269
attempt 1, first window set                 22.245       53.121
attempt 1 with attempt 2 (clusters 40/60)   22.270       52.943     6.603
attempt 1, window pruned, clusters 40/60                 50.957
attempt 3 (LVT leaves) on the row above                  51.662
attempt 1, window pruned (release 1.4)      22.245       51.070     6.757
==========================================  ===========  =========  ==============

Release 1.4 against release 1.3
-------------------------------

Both columns are the levels' whole runs in ``make signoff`` (release 1.3 at 6c189f5,
release 1.4 at e8b43c1, each from an empty build folder), the clock buffers and gates are
counted in each final DEF, the SLVT share is ``make check-slvt`` and the flat timing
``make flat-timing`` on the same builds. The top's power is the pool's, with each partition
counted by its own run (four decoder partitions, the window and the sensor's 1.05 mW in
"banks, sensor, partitions"). Setup and hold in shift equal func's hold at FF because the
same registers hold the worst hold path in both modes.

===========================  ===========  ===========  ==========  ==========  ========  ========
Figure                       Decoder 1.3  Decoder 1.4  Window 1.3  Window 1.4  Top 1.3   Top 1.4
===========================  ===========  ===========  ==========  ==========  ========  ========
Power, mW                    23.565       22.245       51.997      51.070      155.577   147.857
  clock network              4.056        3.599        7.164       7.082       2.356     2.141
  registers                  7.639        7.148        14.052      12.895      3.704     2.434
  logic                      7.295        6.936        12.454      12.744      2.209     2.182
  banks, sensor, partitions  4.576        4.563        18.327      18.349      147.308   141.100
Setup func SS, ps            +29.3        +24.4        +27.8       +27.2       +16.5     +26.9
Hold func FF, ps             +8.8         +8.8         +8.2        +7.6        +9.2      +7.6
Setup shift SS, ps           +5,095       +5,082       +5,288      +5,283      +3,080    +3,130
Hold shift FF, ps            +8.8         +8.8         +8.2        +7.6        +9.2      +7.6
Synthesized cells            77,517       76,579       40,156      40,019      12,504    12,464
SLVT share of cells          9.1%         9.1%         5.3%        7.4%        14.5%     17.5%
Clock buffers                1,002        987          1,073       1,208       307       415
Clock gates                  64           70           90          171         13        51
Cell area, um2               12,871       12,751       9,152       9,294       2,779     2,889
Wire length, um              637,704      608,128      761,985     762,047     281,478   282,748
Drop VDD                     0.471%       0.462%       0.339%      0.425%      1.000%    1.258%
Drop VSS                     0.346%       0.335%       0.352%      0.515%      1.264%    1.303%
Drop VDD_SENSOR                                                                0.275%    0.275%
Mutants, all                 27 of 30     27 of 30     26 of 30    26 of 30    27 of 30  26 of 30
Mutants, control             18 of 20     18 of 20     19 of 20    19 of 20    17 of 20  15 of 20
===========================  ===========  ===========  ==========  ==========  ========  ========

===============  ===========  ===========
Flat timing      Release 1.3  Release 1.4
===============  ===========  ===========
func, setup SS   +6.1 ps      +10.7 ps
func, hold FF    +10.0 ps     +7.6 ps
shift, setup SS  +2,666.0 ps  +2,780.8 ps
shift, hold FF   +10.0 ps     +7.6 ps
===============  ===========  ===========

The pool draws 7.72 mW (5.0%) less, 147.86 mW against the 140.0 mW target. The decoder
partitions give 5.28 mW of it, the window 0.93 mW and the top's own cells 1.51 mW. In the
window the registers fell by 1.16 mW, while the 81 new gates and their branches took some
of it back and its logic rose by 0.29 mW with the new enable terms. The top's SLVT share
rose to 17.5% (limit 32%), and its VDD drop to 1.258% with the window's supply pins as the
worst point (limit 2%; 1.72% across the levels, limit 3%). The top's control mutants fell
from 17 to 15 of 20 and all from 27 to 26 of 30, still above the bars of 14 and 26. The
top's run lists its survivors: stuck values on the port tracker's in-flight count and
queue flag (``rtl/top_port_tracker.sv`` line 91, whose registers are now behind the port's
gate), the pass check's ``mask_valid`` and ``mask_hits_head``, the egress load term
(``rtl/top_egress.sv`` line 297), a sequencer's ``take`` for its record fields and its
``free`` for the write pairs, an arbiter's read enable, and one Chase selection branch. The
bench is locked, so no test was added for them, and they stand as a weakness of this
release.

What the miss rests on: after the gates, the registers that stay clocked hold new data in
most of their clock edges, so more gating buys little; the logic and buffers are data
toggling in the crossbars, the Chase stages and the top's long nets; and the banks and the
sensor are 36.25 mW of stated power that no change here reaches.

Sign-off of release 1.4
-----------------------

``make -j 3 signoff SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10`` ran as one command from a clean
clone of e8b43c1 beside the locked limits, with an empty build folder, for 6,414 s. Both
partitions' runs ended OPEN with only their power goals open, the proofs, floorplan checks,
flat timing, own checks and route check all passed, and the top's run ended FAIL on one
item besides its listed power rows::

  FAIL  record       24 of 25 items passed
  record timed_endpoints fail 16920, recorded as 16572 (within 331)

The recorded count came from the top's record run on a build without the partitions'
whole runs, which counted 348 endpoints fewer. Commit 9b358d8 records the whole run's
count, and the top's whole run was repeated at that commit on the same build. It ended in
SIGNOFF OPEN, 28 checks passed, with only the listed power goal and the two partitions'
open runs open (run summaries in Whole sign-off runs). That run reads the layout built from
e8b43c1, whose sources differ from 9b358d8's only in that figure. No single ``make
signoff`` has yet run on one commit and exited 0.

The top's scan_in[80] path
--------------------------

Release 1.3's top hung 22 cells between ``scan_in[80]`` and the first register of chain 80
(an input buffer, six buffers of design repair and fifteen of setup repair at placement).
Chain 80 is the sensor clock's chain, and its registers sit beside the sensor in the top
band, while the scan pins sit at the south end of the center channel (specification,
section Floorplan, pin plan). The wire therefore runs 323 um through the channels: 98 um
north up the center channel, 113 um west between the south decoders and the window, and
112 um north beside the window, with a buffer every 13 um or so (positions from release
1.3's final DEF). It is neither hold nor the chain's order: at the tree stage the path's
hold slack at FF was +367 ps, and the chain's registers all lie within 20 um of each other,
so any order starts 300 um from the pin::

  Startpoint: scan_in[80] (input port clocked by sensor_clk)
  Endpoint: u_sensor_side.reading_data[3]$_SDFFE_PP0P_
     1    2.0    8.6   16.3  458.3 v rebuffer6349/Y (BUFx2_ASAP7_75t_R)
                             458.6   data arrival time
                              91.4   data required time
                             367.2   slack (MET)

The cause is the pin's place against the chain's. A pin for chain 80 over the south-west
decoder would shorten the wire by about a third, but it breaks the pin plan, which keeps
every scan pin in the center channel where the top has rows for its buffers, and over the
decoder the wire could take no buffer for the decoder's 84 um. The path carries data in
shift only, so the cells cost area (about 7 um2) and no workload power. It was left as it
is.
