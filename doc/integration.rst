Tevelar-FEC integration notes
=============================

The pool is handed over as one hard block, ``fec_pool``, of 516.24 x 325.35 um in ASAP7. It
contains four decoder partitions (``fec_decoder``), one window partition (``fec_window``),
32 register-file banks inside the partitions and the thermal sensor macro at the top. It
runs ``clk`` at 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C. This page gives what the chip
needs to place, power, clock, reset and test it. The behaviour at the ports is specified in
the interface document (Tevelar-FEC interface), and the derivation of the floorplan and
budgets in the specification (Tevelar-FEC specification).

This page describes release 1.7 (commit d1bf874). It mends the ports of the one-decoder
sizing (run records, Release 1.7) and leaves the netlists of the planned sizing as release
1.6 laid them out. Its figures come from ``make signoff`` run from an empty build folder of
a clean clone of that commit (the release build and its whole runs), and the port tables and
hand-off views from ``make handoff`` on the same build. The release build's layouts and the
figures of its whole runs repeat release 1.6's.

Outline and placement
---------------------

The pin sides below assume that the chip places the block in R0. The top routes signals on M1 to M7 and owns M8 and M9 for its power mesh
over the whole outline, so its abstract obstructs M1 to M9 everywhere and the chip routes
nothing across the block below the bump layer.

================  ======  ======================  ===================
Instance          Orient  Lower left (um)         Size (um)
================  ======  ======================  ===================
die                       (0, 0)                  516.240 x 325.350
``u_decoder_0``   R0      (5.040, 236.520)        247.104 x 83.700
``u_decoder_1``   MY      (264.078, 236.520)      247.104 x 83.700
``u_decoder_2``   MX      (5.040, 5.040)          247.104 x 83.700
``u_decoder_3``   R180    (264.078, 5.040)        247.104 x 83.700
``u_window``      R0      (147.456, 100.608)      221.184 x 95.040
``u_sensor``      R0      (160.128, 204.096)      24.000 x 24.000
================  ======  ======================  ===================

The core is inset 1.08 um from the die edge on every side.

Pins
----

All 334 signal pins lie on the die edge, on the top's routing tracks. Pins on the west and
east edges alternate between M4 and M6, pins on the north and south edges between M3 and
M5. The coordinates are those of the final DEF of the top (the layout of the whole runs).

=======  ========================================================  ==================================
Edge     Pins                                                      Span (um)
=======  ========================================================  ==================================
west     ``in_config``, ``in_data[127:0]``, ``in_first``,          y = 102.588 to 193.644, level
         ``in_valid`` (131 pins)                                   with the window
west     ``sensor_clk`` (M4), ``sensor_rst_n`` (M6), ``rst_n``     y = 214.092, 216.080, 218.076,
         (M4)                                                      level with the sensor
east     ``out_data[31:0]``, ``out_first``, ``out_status``,        y = 102.588 to 193.644
         ``out_valid`` (35 pins)
north    ``clk`` (M3)                                              x = 258.129, the center channel
south    ``scan_en``, ``test_mode``, ``scan_in[80:0]``,            x = 252.621 to 263.631
         ``scan_out[80:0]`` (164 pins)
=======  ========================================================  ==================================

The floorplan check of the placed top reads::

  PASS pin_sides: 334 signal pins, 0 off their side
  PASS clock_center: clk 0.0 um from the north edge's center, at most 12

Clocks
------

================  =====================================  ==========  ==========  ================
Clock             Source and entry                       ``func``    ``shift``   Insertion, SS /
                                                                                 FF (ps)
================  =====================================  ==========  ==========  ================
``clk``           the chip's core clock, north center    740.7 ps    10 ns       417.1 / 268.8
``sensor_clk``    the chip clock generator, 50 MHz,      20 ns       10 ns       126.6 / 81.6
                  asynchronous to ``clk``, west edge
================  =====================================  ==========  ==========  ================

Both clocks are constrained with 22 ps setup and 8 ps hold uncertainty and 5% on-chip
variation on cells and wires. The insertion column is the mean arrival at the registers from
the clock pin in the top's whole run. Its skew over all ``clk`` registers is 29.5 ps, and
the 166 port registers of ``clk`` lie within 6.6 ps of their mean at SS and 11.6 ps at FF
(limit 37.0 ps).
The chip's tree ends at the ``clk`` pin, and the chip must count the block's own insertion
when it balances the pool against other blocks.

The two clocks meet only in the sensor handshake, whose crossings are described under
Sensor below. No path between them is timed for hold, and each is bounded to one core
period.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage
``reset_sync`` in each clock domain. Inside the pool each pin reaches only the flops of
those synchronizers, and every other register takes the reset from registered stages
behind them. Their pins are timed only by a bound of one core period (740.7 ps) from the
pin, with no hold or removal check, so the chip may drive them from any glitch-free source.

==================  ============================================  ==========================
Reset               Clears                                        Minimum length
==================  ============================================  ==========================
``rst_n``           the whole core and the sensor side of the     4 ``sensor_clk`` cycles
                    handshake                                     and 108 ``clk`` cycles
                                                                  (80 ns)
``sensor_rst_n``    the sensor side and the core end of the       4 ``sensor_clk`` cycles
                    handshake, not the data path                  and 8 ``clk`` cycles
==================  ============================================  ==========================

After ``rst_n`` rises the ingress port takes its first beat at the fifth rising edge of
``clk``. Once ``rst_n`` is low, a beat loaded at the first two rising edges still leaves
whole, and egress is zero from the third edge until the first block leaves after the
reset. What each reset does to traffic in flight is given in the interface document
(section Resets). In test mode (``test_mode`` high) the synchronizers are bypassed and the
pins drive the registered reset stages directly, so the tester controls reset during
capture. The ingress port then takes its first beat at the third rising edge after
``rst_n`` rises, and egress is zero from the third edge of a reset as in functional mode.

Port timing
-----------

The ingress and egress budgets are the specification's and are constrained in ``func``
only. Scan and control ports take 60% of their clock's period on the outside.

=================================  ============================  ==============================
Ports                              Outside budget                Measured, top's whole run
=================================  ============================  ==============================
``in_*``                           333 ps input delay            met at SS, TT and FF
``out_*``                          296 ps output delay           met at SS, TT and FF
``scan_in``, ``scan_out``          6,000 ps (60% of 10 ns)       met in shift at SS, TT and FF
                                                                 (setup slack over 2.5 ns)
``scan_en``                        6,000 ps (60% of 10 ns)       met in shift at SS and FF
``test_mode``                      none, static in test          held by case analysis
``rst_n``, ``sensor_rst_n``        bound of 740.7 ps from the    met at SS, TT and FF
                                   pin
=================================  ============================  ==============================

Note that the budgets count from the mean clock arrival at the port registers (about
417.1 ps after the ``clk`` pin at SS), not from the pin. The whole run reports the worst
slack over all paths (setup +28.5 ps at SS, hold +6.1 ps at FF), and over the output paths
setup +111.4 ps and hold +180.7 ps at SS. Ingress is registered at the pins
and egress leaves from registers beside them. A driver of ``BUFx4_ASAP7_75t_R`` and a
load of 4 fF are assumed at every pin.

``test_mode`` is static in test, so every level holds it by case analysis, at 0 in ``func``
and 1 in ``shift``. ``scan_en`` is held at 0 in ``func`` and left free in ``shift``, so its
paths to the scan flops' SE pins and the clock gates' test enables are timed at 10 ns at SS
and FF at every level and in flat timing, and the layout repairs their hold in its shift
pass. At the top it is also referenced to ``sensor_clk``, for the sensor chain's flops. The
tester may switch ``scan_en`` between shift and capture with the clocks running, within the
same 60% of the period as the other scan inputs.

Scan
----

Scan is full at every level. The top has 81 chains, none crossing a clock domain or a
partition boundary, and shifts them at 10 ns on both clocks with ``test_mode`` held high.

=============  ===================================  ======  ==================  ==============
Scan ports     Chains in                            Chains  Flops a chain       Inverting
=============  ===================================  ======  ==================  ==============
0 to 15        ``u_decoder_0``                      16      848                 none
16 to 31       ``u_decoder_1``                      16      848                 none
32 to 47       ``u_decoder_2``                      16      848                 none
48 to 63       ``u_decoder_3``                      16      848                 none
64 to 75       ``u_window``                         12      1,092 or 1,093      65, 67, 69, 70,
                                                                                72, 74, 75
76 to 79       the top, ``clk``                     4       780 or 781          79
80             the top, ``sensor_clk``              1       28                  none
=============  ===================================  ======  ==================  ==============

Chains 65, 67, 69, 70, 72, 74, 75 and 79 deliver the complement of what was shifted in, because an odd number
of their hops run from an inverting output. The tester must allow for it. The chains are
stitched by location after placement, so their order is that of the final netlist. The
flow's chain report (``chains.txt`` of each level's placement stage) lists every flop in
order, and it is not yet among the hand-off views.

The scan shift simulation (``make own-checks``) shifts a pseudo-random pattern through
every chain of the final netlists, the top with its partitions' netlists, with every other
input held at 0::

  chain 79: length 781 inverted 1, 568 bits checked, 0 wrong, 0 unknown, arrives after 781
  chain 80: length 28 inverted 0, 1321 bits checked, 0 wrong, 0 unknown, arrives after 28
  SCAN SHIFT PASS: 81 chains, 70532 flops

Power
-----

The pool has three supply nets. ``VDD`` and ``VSS`` feed the core, and ``VDD_SENSOR`` feeds
the sensor alone. ``VSS`` is shared by the sensor and the core.

The partitions build their own grid on M1 to M6, with their supply pins on M6. The top
adds M7 straps (0.544 um VDD and VSS pairs every 2.7 um) and a mesh of 2 um straps on M8
and M9 with a VDD and a VSS strap every 8 um. The mesh is fed from 16 um bumps on a 40 um
checkerboard: VDD sites from 10 um inside the core (x and y = 11.08 + 40k um) and VSS sites
20 um on in both directions. The final stage placed 103 VDD and 104 VSS bumps. Each bump
lands on a crossing of its own rail's M8 and M9 straps. The feed points, five on each pad,
are those of the top's sign-off configuration.

``VDD_SENSOR`` has one bump of its own over the sensor at (171.08, 211.08) um. From it an
M9 and an M8 strap over the macro come down to six M7 straps on the sensor's M6 pins. None
of these shapes touches the core grid: the core's M6 and M7 straps stop at the keep-out and
its M8 and M9 straps 0.5 um from the macro, and the top's LVS check finds no short between
nets. The chip must bring ``VDD_SENSOR`` to that bump
from its own supply at core voltage (1.5 mA) and must never join it to ``VDD``. The sensor's
VSS straps run on M7 to the VSS strap of M8 just north of the macro.

Static drop is measured with ideal supplies at the bumps, at the workload's activity, with
each bank at 1.1 mW and the sensor at 1.05 mW. The drop limits of each level add up across
the levels, so each partition gets 1% and the top 2%.

==================  ==========  ==========================================================
Net                 Limit       Measured (whole runs)
==================  ==========  ==========================================================
``VDD``             3% in all   top 0.980% (6.86 mV over the window), decoder 0.463%,
                                window 0.378%, so 1.44% across the levels
``VSS``             2% top,     top 1.238% (8.67 mV over the window), decoder 0.335%,
                                window 0.390%
                    1% each
                    partition
``VDD_SENSOR``      2%          0.275% (1.92 mV at the sensor)
==================  ==========  ==========================================================

The drop above the bumps (package and bump resistance) belongs to the chip. Of the
specification's limits the levels use 1.44 of 3% on ``VDD`` and 0.28 of 2% on
``VDD_SENSOR``, so up to 1.56% and 1.72% are left for the chip's share. The sum across the
levels is the project's drop-split check (``make check-ir-split``), which adds the top's
worst drop to the worst partition's, since a partition's cells see the top's drop at its
supply pins on top of their own. These figures are
estimates, because the banks' and the sensor's power are the stated figures, not models.

The pool draws 148.44 mW at the workload at TT (top's whole run, est.), of which each decoder partition
draws 22.27 mW and the window 50.98 mW (their whole runs) and the top's own cells 7.34 mW
with the sensor's stated 1.05 mW besides (the top's power check). The specification's
power budget of 140.0 mW is not met (section Open items).

Sensor
------

The sensor stands in R0 with its lower left at (160.128, 204.096) um, one third of the
width from the west edge, in the band between the window and the north decoders. Its
keep-out is the 36 x 36 um square from (154.128, 198.096) to (190.128, 234.096) um.

=============  ==================================================================
Layers         Over the macro and its 6 um halo
=============  ==================================================================
rows, cells    none (placement blockage, rows split round it)
M1 to M5       blocked for all routing
M6, M7         no core straps, the sensor's own M7 straps over the macro, top
               signals may cross
M8, M9         ``VDD_SENSOR`` strap and bump over the macro, core mesh kept
               0.5 um away
=============  ==================================================================

The floorplan check of the placed top reads::

  PASS keep_out_cells: 0 cells within 6 um of the sensor
  PASS keep_out_placement: a placement blockage covers the sensor and its halo
  PASS keep_out_routing: routing blockages over the sensor and its halo, missing on:

Its self-test fails it on a copy with one cell moved into the keep-out
(``FAIL keep_out_cells: 1 cells within 6 um of the sensor``). The sensor's timing and
crossings are given in the specification (section Sensor results).

Partitions and budgets
----------------------

Every partition port is registered beside its pin. The partitions are constrained with
these budgets outside, as a share of the 740.7 ps period.

=================  ===========================================  ==============  ================
Partition          Ports                                        Input           Output
=================  ===========================================  ==============  ================
``fec_decoder``    every port                                   320 ps (43.2%)  518.7 ps (70.0%)
``fec_window``     ``rst_n``                                    200 ps (27.0%)
``fec_window``     every other port                             320 ps (43.2%)  518.7 ps (70.0%)
=================  ===========================================  ==============  ================

These are the specification's budgets (section Timing budgets at the partition boundaries).
``constraints/fec_pool/partition_budgets.tsv`` gives them by interface, and the top's
layout stages hold every pin to them through budget views of the partitions. The port
registers stand on the sites nearest their pins, the top's nets between facing partition
pins carry no buffers, and the window's clock pin trails the decoders' by 92 ps at SS. The
project's port check (``make check-port-clocks``) passes on the release build: inputs take
up to 221.2 ps of their budgets, with the least margin 98.8 ps (``u_window/pass_port[1]``
at SS), outputs need up to 353.5 ps of their 518.7 ps, each partition's clock pin lies
within 31.5 ps of the latency that its budgets assume (limit 37.0 ps) and the port
registers of a partition within 31.8 ps of each other. Flat timing of the top with both partitions' netlists and
parasitics (``make flat-timing``) meets every path across the boundaries:

=======  ======  ================  ===============
Mode     Corner  Setup WNS (ps)    Hold WNS (ps)
=======  ======  ================  ===============
func     SS      7.5               12.3
func     FF      154.5             6.3
shift    SS      1,968.0           12.3
shift    FF      2,903.6           6.3
=======  ======  ================  ===============

These figures come from the release build. Paths into and
out of the banks rest on the kit's typical-only bank model, derated by 10% both ways, and
are estimates.

Port table
~~~~~~~~~~

The tables below give every partition port, with the budget as constrained and the worst
slack through the port over all its bits and copies. Both budgets are read from the
constraints that the timer wrote for the hand-off (``sdc/func.sdc`` of the partition, see
Hand-off views), so they follow any change to the constraints. "Top" is the port clock check (func at SS and FF, data pins
only) and "flat" the flat timing runs (func and shift at SS and FF). In func both time the
pool with the partitions' routed netlists, so their figures agree, and the flat runs add the
scan paths of shift. A dash marks a slack that no run measured, and the last column says
why. The hand-off's own tables (``LEVEL_ports.csv`` and ``LEVEL_ports.rst``) give the
reasons in full, and ``make handoff`` fails on a port without a slack or a reason.

The figures come from ``make handoff`` on the release build of release 1.7, and its flat
timing matches the table above.

``fec_decoder``:

=================  =========  ============  =================  ================  =================  ============  ===========  =============  ============  =========================================================================================================================================
port               direction  clock         budget_outside_ps  budget_inside_ps  limit_outside_pct  top_setup_ps  top_hold_ps  flat_setup_ps  flat_hold_ps  no_slack_because
=================  =========  ============  =================  ================  =================  ============  ===========  =============  ============  =========================================================================================================================================
clk                input      clk (source)  none               none              none               none          none         none           none          source of clock clk
rst_n              input      clk           320.0              398.7             43.2               179.0         106.9        179.0          106.9
scan_en            input      clk           320.0              398.7             43.2               none          none         1968.0         218.6         constant under case analysis, 0 in func; the port clock check times data pins in func alone
scan_in[15:0]      input      clk           320.0              398.7             43.2               none          none         3176.3         79.6          setup false in func; the port clock check times data pins in func alone
scan_out[15:0]     output     clk           518.7              200.0             70.02              none          none         3081.7         113.0         setup false in func; the port clock check times data pins in func alone
sv_rd_data[255:0]  input      clk           320.0              398.7             43.2               251.0         34.7         251.0          34.7
sv_rd_last[1:0]    input      clk           320.0              398.7             43.2               331.5         47.4         331.5          47.4
sv_rd_scale[7:0]   input      clk           320.0              398.7             43.2               314.8         53.3         314.8          53.3
sv_rd_valid[1:0]   input      clk           320.0              398.7             43.2               306.1         58.4         306.1          58.4
sv_wb_data[255:0]  output     clk           518.7              200.0             70.02              242.4         72.5         242.4          72.5
sv_wb_last[1:0]    output     clk           518.7              200.0             70.02              none          none         none           none          no path in func at the top; no endpoint in every flat run
sv_wb_ready[1:0]   input      clk           320.0              398.7             43.2               206.9         65.9         206.9          65.9
sv_wb_valid[1:0]   output     clk           518.7              200.0             70.02              222.9         87.2         222.9          87.2
test_mode          input      clk           320.0              398.7             43.2               none          none         none           none          constant under case analysis, 0 in func and 1 in shift; the port clock check times data pins in func alone; no endpoint in every flat run
=================  =========  ============  =================  ================  =================  ============  ===========  =============  ============  =========================================================================================================================================

``fec_window``:

========================  =========  ============  =================  ================  =================  ============  ===========  =============  ============  =========================================================================================================================================
port                      direction  clock         budget_outside_ps  budget_inside_ps  limit_outside_pct  top_setup_ps  top_hold_ps  flat_setup_ps  flat_hold_ps  no_slack_because
========================  =========  ============  =================  ================  =================  ============  ===========  =============  ============  =========================================================================================================================================
clk                       input      clk (source)  none               none              none               none          none         none           none          source of clock clk
egr_data[31:0]            output     clk           518.7              200.0             70.02              325.4         83.4         325.4          83.4
egr_first                 output     clk           518.7              200.0             70.02              315.1         93.9         315.1          93.9
egr_valid                 output     clk           518.7              200.0             70.02              314.1         72.4         314.1          72.4
ing_data[127:0]           input      clk           320.0              398.7             43.2               321.1         78.5         321.1          78.5
ing_first                 input      clk           320.0              398.7             43.2               194.3         95.0         194.3          95.0
ing_valid                 input      clk           320.0              398.7             43.2               187.3         95.6         187.3          95.6
pass_done[7:0]            output     clk           518.7              200.0             70.02              261.7         93.6         261.7          93.6
pass_mode                 input      clk           320.0              398.7             43.2               268.8         101.1        268.8          101.1
pass_port[2:0]            input      clk           320.0              398.7             43.2               122.1         140.0        122.1          140.0
pass_row[3:0]             input      clk           320.0              398.7             43.2               212.9         111.8        212.9          111.8
pass_scale[3:0]           input      clk           320.0              398.7             43.2               208.7         105.4        208.7          105.4
pass_slot[2:0]            input      clk           320.0              398.7             43.2               171.3         100.4        171.3          100.4
pass_start[7:0]           output     clk           518.7              200.0             70.02              198.9         85.0         198.9          85.0
pass_valid                input      clk           320.0              398.7             43.2               134.5         134.7        134.5          134.7
rst_n                     input      clk           200.0              518.7             27                 117.6         85.3         117.6          85.3
scan_en                   input      clk           320.0              398.7             43.2               none          none         2596.6         196.8         constant under case analysis, 0 in func; the port clock check times data pins in func alone
scan_in[11:0]             input      clk           320.0              398.7             43.2               none          none         3434.1         85.1          setup false in func; the port clock check times data pins in func alone
scan_out[11:0]            output     clk           518.7              200.0             70.02              none          none         3298.3         153.5         setup false in func; the port clock check times data pins in func alone
status_late_writes[12:0]  output     clk           518.7              200.0             70.02              302.3         90.4         302.3          90.4
status_turnaround[7:0]    output     clk           518.7              200.0             70.02              309.0         91.0         309.0          91.0
sv_rd_data[1023:0]        output     clk           518.7              200.0             70.02              251.0         34.7         251.0          34.7
sv_rd_last[7:0]           output     clk           518.7              200.0             70.02              331.5         47.4         331.5          47.4
sv_rd_scale[31:0]         output     clk           518.7              200.0             70.02              314.8         53.3         314.8          53.3
sv_rd_valid[7:0]          output     clk           518.7              200.0             70.02              306.1         58.4         306.1          58.4
sv_wb_data[1023:0]        input      clk           320.0              398.7             43.2               242.4         72.5         242.4          72.5
sv_wb_last[7:0]           input      clk           320.0              398.7             43.2               none          none         none           none          no path in func at the top; no endpoint in every flat run
sv_wb_ready[7:0]          output     clk           518.7              200.0             70.02              206.9         65.9         206.9          65.9
sv_wb_valid[7:0]          input      clk           320.0              398.7             43.2               222.9         87.2         222.9          87.2
test_mode                 input      clk           320.0              398.7             43.2               none          none         none           none          constant under case analysis, 0 in func and 1 in shift; the port clock check times data pins in func alone; no endpoint in every flat run
========================  =========  ============  =================  ================  =================  ============  ===========  =============  ============  =========================================================================================================================================

Hand-off views
--------------

``make handoff`` collects release 1.7's views into ``build/handoff/LEVEL/``. Each holds the
GDS, the abstract LEF, Liberty at SS, TT and FF, the final netlist, the SPEF, and the SDC of
both modes (``sdc/func.sdc`` and ``sdc/shift.sdc``). The target also writes a manifest of the
files, which names the commit and the release, and a table of each partition's port
budgets. On the release build, after its ``make signoff``, ``make handoff`` wrote 38 files
and the manifest of release 1.7 and commit d1bf874, with no file marked ``dirty``. The
partitions' Liberty views are
abstracts of their routed layouts, so timing of the top against them is an estimate, and
flat timing is the figure that counts. The sensor's LEF and Liberty are the project's own
views, written from its stated figures.

The SDC files are not the flow's constraints. The flow's constraints compute the port
budgets' reference from the layout with a helper of the sign-off installation
(``at_mean_arrival``), so the timer writes each mode out from the final database with the
clock tree propagated, in a session of its own (``make sdc-LEVEL``). Every value is then
resolved: each input and output delay names the register clock pin that stands for the
mean arrival (``-reference_pin``), and no file sources another. A fresh session reads each
file back on the same database, and the check fails if the file holds a ``source``, a path
into the sign-off installation or ``at_mean_arrival``, or if the worst slack differs by more
than 0.05 ps. In ``make ci`` on a clean clone of commit d1bf874 (release 1.7), whose final
netlists and DEFs are byte for byte those of the release build, every file read back to
the same worst slack, and ``make handoff`` on the release build wrote the same figures:

================  ======  ===================  ===================
Level             Mode    Setup WNS (ps)       Hold WNS (ps)
================  ======  ===================  ===================
``fec_decoder``   func    15.6896              10.0005
``fec_decoder``   shift   2,461.9705           10.0005
``fec_window``    func    7.4876               6.0499
``fec_window``    shift   2,610.5623           6.0499
``fec_pool``      func    20.0952              6.2952
``fec_pool``      shift   2,720.7451           6.2952
================  ======  ===================  ===================

On a flow build of commit 5c6207c the check failed, as it must, on the flow's own
``clocks.sdc`` and ``ports.sdc`` of the decoder joined into one file (a ``source``, the
installation's path and ``at_mean_arrival``) and on a copy of the decoder's written
``func.sdc`` without its ``set_propagated_clock`` line, which read back to 39.7 ps setup and
5.7 ps hold. On that build OpenSTA 3.1.0, outside the flow, read the window's ``func.sdc``
with its netlist and SS parasitics without a warning on the constraints (setup WNS 7.4 ps at
SS alone).

Spare cells
-----------

Every level holds spare gates for metal-only changes: 104 clusters in each decoder
partition, 60 in the window and 20 at the top, each of two NAND2, two NOR2, two inverters,
a buffer and an AO22 with a tie cell that holds their inputs low. The cells are named
``spare_N_0`` to ``spare_N_7`` and ``spare_N_tie``, are fixed and dont_touch, and the
placement stage lists them with their places in ``build/flow/LEVEL/place/spares.tsv``. The
specification (section Spare cells) gives the grid and how to take one into a change.

The top also holds 48 spare scan flops (SDFHx1) in six clusters of eight over the status
logic of the egress, named ``spare_flop_N_0`` to ``spare_flop_N_7`` with the tie cell
``spare_flop_N_tie``. Their D pins are tied low, their clock pins are on the core clock's
tree and they stand in the scan chains, so they count in the chain lengths below and in
the tester's patterns. An ECO gives one a function by moving its D to the new logic and
adding loads to its QN (specification, section Spare flops at the top).

Open items
----------

Release 1.7 is not signed off (README, section Status): every level's whole run ends
OPEN with only its power goal open, as signoff/pending lists. The pool draws 148.44 mW at the workload (top's whole run, est.), of which each decoder partition draws 22.27 mW, the window 50.98 mW and the top's own cells 7.34 mW, and the top's run is OPEN on that goal and on the two levels items that follow from the partitions'. Release 1.3
(commit 6c189f5) is signed off and is rebuilt from its own commit.

The chain reports are not among the hand-off views.

The sensor's timing views repeat its stated figures at every corner, so every path through
the macro is an estimate until the analog team's views replace them.
