Tevelar-FEC integration notes
=============================

The pool is handed over as one hard block, ``fec_pool``, of 516.24 x 325.35 um in ASAP7. It
contains four decoder partitions (``fec_decoder``), one window partition (``fec_window``),
32 register-file banks inside the partitions and the thermal sensor macro at the top. It
runs ``clk`` at 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C. This page gives what the chip
needs to place, power, clock, reset and test it. The behaviour at the ports is specified in
the interface document (Tevelar-FEC interface), and the derivation of the floorplan and
budgets in the specification (Tevelar-FEC specification).

This page describes release 1.2 (commit ab287a3), which is release 1.1 with the top's
status word 0 fixed by a functional ECO (run records, Release 1.2). Every figure below names
its run. "Whole run" means the whole ``signoff run`` of a level under the release bars
(``--release``), summarized in the run records (Whole sign-off runs), made by ``make
signoff`` at commit ab287a3 from an empty build folder, and "release build" the build that
it made. The top's whole run is release 1.2's (``signoff/fec_pool_eco.toml``). The
floorplan check lines come from ``make floorplan-checks`` on that build.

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
``clk``           the chip's core clock, north center    740.7 ps    10 ns       401.9 / 259.4
``sensor_clk``    the chip clock generator, 50 MHz,      20 ns       10 ns       89.6 / 61.0
                  asynchronous to ``clk``, west edge
================  =====================================  ==========  ==========  ================

Both clocks are constrained with 22 ps setup and 8 ps hold uncertainty and 5% on-chip
variation on cells and wires. The insertion column is the mean arrival at the registers from
the clock pin in the top's whole run. Its skew over all ``clk`` registers is 40.2 ps, and
the 166 port registers of ``clk`` lie within 11.7 ps of their mean at SS and 15.9 ps at FF
(limit 37.0 ps).
The chip's tree ends at the ``clk`` pin, and the chip must count the block's own insertion
when it balances the pool against other blocks.

The two clocks meet only in the sensor handshake, whose crossings are described under
Sensor below. No path between them is timed for hold, and each is bounded to one core
period.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage
``reset_sync`` in each clock domain. Their pins are timed only by a bound of one core
period (740.7 ps) from the pin, with no hold or removal check, so the chip may drive them
from any glitch-free source.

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
``clk``. What each reset does to traffic in flight is given in the interface document
(section Resets). In test mode (``test_mode`` high) the synchronizers are bypassed and the
pins reset the flops directly, so the tester controls reset during capture.

Port timing
-----------

The ingress and egress budgets are the specification's and are constrained in ``func``
only. Scan and control ports take 60% of their clock's period on the outside.

=================================  ============================  ==============================
Ports                              Outside budget                Measured, top's whole run
=================================  ============================  ==============================
``in_*``                           333 ps input delay            met at SS, TT and FF
``out_*``                          296 ps output delay           met at SS, TT and FF
``scan_in``, ``scan_en``,          6,000 ps (60% of 10 ns)       met in shift at SS, TT and FF
``test_mode``, ``scan_out``                                      (setup slack over 2.5 ns)
``rst_n``, ``sensor_rst_n``        bound of 740.7 ps from the    met at SS, TT and FF
                                   pin
=================================  ============================  ==============================

Note that the budgets count from the mean clock arrival at the port registers (about
401.9 ps after the ``clk`` pin at SS), not from the pin. The whole run reports the worst
slack over all paths (setup +15.6 ps at SS, hold +7.2 ps at FF), and over the output paths
setup +113.0 ps and hold +186.3 ps at SS. Ingress is registered at the pins
and egress leaves from registers beside them. A driver of ``BUFx4_ASAP7_75t_R`` and a
load of 4 fF are assumed at every pin.

Scan
----

Scan is full at every level. The top has 81 chains, none crossing a clock domain or a
partition boundary, and shifts them at 10 ns on both clocks with ``scan_en`` and
``test_mode`` held high.

=============  ===================================  ======  ==================  ==========
Scan ports     Chains in                            Chains  Flops a chain       Inverting
=============  ===================================  ======  ==================  ==========
0 to 15        ``u_decoder_0``                      16      848                 none
16 to 31       ``u_decoder_1``                      16      848                 none
32 to 47       ``u_decoder_2``                      16      848                 none
48 to 63       ``u_decoder_3``                      16      848                 none
64 to 75       ``u_window``                         12      1,077 or 1,078      64 and 70
76 to 79       the top, ``clk``                     4       736 or 737          77 and 79
80             the top, ``sensor_clk``              1       28                  none
=============  ===================================  ======  ==================  ==========

Chains 64, 70, 77 and 79 deliver the complement of what was shifted in, because an odd number
of their hops run from an inverting output. The tester must allow for it. The chains are
stitched by location after placement, so their order is that of the final netlist. The
flow's chain report (``chains.txt`` of each level's placement stage) lists every flop in
order, and it is not yet among the hand-off views.

The scan shift simulation (``make own-checks``) shifts a pseudo-random pattern through
every chain of the final netlists, the top with its partitions' netlists, with every other
input held at 0::

  chain 79: length 737 inverted 1, 597 bits checked, 0 wrong, 0 unknown, arrives after 737
  chain 80: length 28 inverted 0, 1306 bits checked, 0 wrong, 0 unknown, arrives after 28
  SCAN SHIFT PASS: 81 chains, 70180 flops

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
``VDD``             3% in all   top 1.041% (7.29 mV, at a clock buffer beside the window),
                                decoder 0.471%, window 0.352%, so 1.51% across the levels
``VSS``             2% top,     top 1.265% (8.86 mV at the window's pins), each partition
                    1% each     under 0.48% (the figure recorded for its worse net)
                    partition
``VDD_SENSOR``      2%          0.275% (1.92 mV at the sensor)
==================  ==========  ==========================================================

The drop above the bumps (package and bump resistance) belongs to the chip. Of the
specification's limits the levels use 1.51 of 3% on ``VDD`` and 0.28 of 2% on
``VDD_SENSOR``, so up to 1.49% and 1.72% are left for the chip's share. These figures are
estimates, because the banks' and the sensor's power are the stated figures, not models.

The pool draws 155.6 mW at the workload at TT (top's whole run), of which each decoder
partition draws 23.6 mW and the window 52.0 mW (their whole runs).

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
The port registers stand on the sites nearest their pins, the top's nets between facing
partition pins carry no buffers, and the window's clock pin trails the decoders' by their
difference in insertion (about 95 ps at SS). The project's port check (``make
check-port-clocks``) fails on the release build at one input: ``u_window/pass_scale[0]``
takes 328.1 ps of its 320 ps outside at SS, from ``u_dispatcher.command_scale[0]``, with
112 ps of slack on the path (pending list). Every other input stays within 320 ps,
outputs need up to 414.9 ps of their 518.7 ps, each partition's clock pin lies within
17.9 ps of the latency that its budgets assume (limit 37.0 ps) and the port registers of a
partition within 36.8 ps of each other. Release 1.1's top as rebuilt on the same build
misses at the same input by the same 8.1 ps, while the build of a11b535 that release 1.1
signed used up to 267.5 ps. Flat timing of the top with both
partitions' netlists and parasitics (``make flat-timing``) meets every path across the
boundaries:

=======  ======  ================  ===============
Mode     Corner  Setup WNS (ps)    Hold WNS (ps)
=======  ======  ================  ===============
func     SS      6.1               22.5
func     FF      168.7             8.5
shift    SS      2,695.3           22.5
shift    FF      3,346.1           8.5
=======  ======  ================  ===============

These figures come from release 1.2 on the release build. Paths into and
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

The figures come from ``make eco-handoff`` on the release build, run from commit 61899bf,
whose changes after ab287a3 touch no input of the build, and its flat timing matches the
table above.

``fec_decoder``:

=====================  ===  =====================  =====================  ======================  ==========================================================================
Port                   Dir  Outside / inside (ps)  Top setup / hold (ps)  Flat setup / hold (ps)  No slack because
=====================  ===  =====================  =====================  ======================  ==========================================================================
``clk``                in   -- / --                -- / --                -- / --                 clock pin
``rst_n``              in   320.0 / 398.7          123.2 / 90.3           123.2 / 90.3
``scan_en``            in   320.0 / 398.7          -- / --                -- / --                 held by case analysis (0 in func, 1 in shift)
``scan_in[15:0]``      in   320.0 / 398.7          -- / --                2841.6 / 60.5           top: setup is false in func, and the port clock check takes data pins only
``scan_out[15:0]``     out  518.7 / 200.0          -- / --                2695.3 / 134.3          top: as ``scan_in``
``sv_rd_data[255:0]``  in   320.0 / 398.7          160.7 / 58.3           160.7 / 58.3
``sv_rd_last[1:0]``    in   320.0 / 398.7          272.6 / 76.0           272.6 / 76.0
``sv_rd_scale[7:0]``   in   320.0 / 398.7          168.8 / 72.7           168.8 / 72.7
``sv_rd_valid[1:0]``   in   320.0 / 398.7          249.8 / 78.0           249.8 / 78.0
``sv_wb_data[255:0]``  out  518.7 / 200.0          252.4 / 66.2           252.4 / 66.2
``sv_wb_last[1:0]``    out  518.7 / 200.0          -- / --                -- / --                 the window reads no bit of it, so no path ends beyond the pin
``sv_wb_ready[1:0]``   in   320.0 / 398.7          139.4 / 81.7           139.4 / 81.7
``sv_wb_valid[1:0]``   out  518.7 / 200.0          287.9 / 70.9           287.9 / 70.9
``test_mode``          in   320.0 / 398.7          -- / --                -- / --                 held by case analysis, and no cell inside reads it
=====================  ===  =====================  =====================  ======================  ==========================================================================

``fec_window``:

============================  ===  =====================  =====================  ======================  ==========================================================================
Port                          Dir  Outside / inside (ps)  Top setup / hold (ps)  Flat setup / hold (ps)  No slack because
============================  ===  =====================  =====================  ======================  ==========================================================================
``clk``                       in   -- / --                -- / --                -- / --                 clock pin
``egr_data[31:0]``            out  518.7 / 200.0          385.2 / 56.3           385.2 / 56.3
``egr_first``                 out  518.7 / 200.0          389.5 / 68.8           389.5 / 68.8
``egr_valid``                 out  518.7 / 200.0          305.9 / 90.2           305.9 / 90.2
``ing_data[127:0]``           in   320.0 / 398.7          405.3 / 46.4           405.3 / 46.4
``ing_first``                 in   320.0 / 398.7          243.2 / 91.9           243.2 / 91.9
``ing_valid``                 in   320.0 / 398.7          261.7 / 104.0          261.7 / 104.0
``pass_done[7:0]``            out  518.7 / 200.0          115.2 / 85.6           115.2 / 85.6
``pass_mode``                 in   320.0 / 398.7          163.2 / 175.0          163.2 / 175.0
``pass_port[2:0]``            in   320.0 / 398.7          134.3 / 143.0          134.3 / 143.0
``pass_row[3:0]``             in   320.0 / 398.7          96.6 / 152.0           96.6 / 152.0
``pass_scale[3:0]``           in   320.0 / 398.7          112.0 / 141.2          112.0 / 141.2
``pass_slot[2:0]``            in   320.0 / 398.7          103.0 / 186.0          103.0 / 186.0
``pass_start[7:0]``           out  518.7 / 200.0          218.8 / 73.6           218.8 / 73.6
``pass_valid``                in   320.0 / 398.7          190.1 / 135.4          190.1 / 135.4
``rst_n``                     in   200.0 / 518.7          143.1 / 92.5           143.1 / 92.5
``scan_en``                   in   320.0 / 398.7          -- / --                -- / --                 held by case analysis (0 in func, 1 in shift)
``scan_in[11:0]``             in   320.0 / 398.7          -- / --                3457.2 / 53.0           top: setup is false in func, and the port clock check takes data pins only
``scan_out[11:0]``            out  518.7 / 200.0          -- / --                3263.2 / 124.2          top: as ``scan_in``
``status_late_writes[12:0]``  out  518.7 / 200.0          370.8 / 60.8           370.8 / 60.8
``status_turnaround[7:0]``    out  518.7 / 200.0          373.4 / 64.8           373.4 / 64.8
``sv_rd_data[1023:0]``        out  518.7 / 200.0          160.7 / 58.3           160.7 / 58.3
``sv_rd_last[7:0]``           out  518.7 / 200.0          272.6 / 76.0           272.6 / 76.0
``sv_rd_scale[31:0]``         out  518.7 / 200.0          168.8 / 72.7           168.8 / 72.7
``sv_rd_valid[7:0]``          out  518.7 / 200.0          249.8 / 78.0           249.8 / 78.0
``sv_wb_data[1023:0]``        in   320.0 / 398.7          252.4 / 66.2           252.4 / 66.2
``sv_wb_last[7:0]``           in   320.0 / 398.7          -- / --                -- / --                 the window reads no bit of it, so no path ends beyond the pin
``sv_wb_ready[7:0]``          out  518.7 / 200.0          139.4 / 81.7           139.4 / 81.7
``sv_wb_valid[7:0]``          in   320.0 / 398.7          287.9 / 70.9           287.9 / 70.9
``test_mode``                 in   320.0 / 398.7          -- / --                -- / --                 held by case analysis, and no cell inside reads it
============================  ===  =====================  =====================  ======================  ==========================================================================

Hand-off views
--------------

``make eco-handoff`` collects release 1.2's views into ``build/eco/handoff/LEVEL/``, the
top's from the ECO and the partitions' from the same build, and ``make handoff`` collects
release 1.1's into ``build/handoff/LEVEL/``. Each holds the
GDS, the abstract LEF, Liberty at SS, TT and FF, the final netlist, the SPEF, and the SDC of
both modes (``sdc/func.sdc`` and ``sdc/shift.sdc``). The target also writes a manifest of the
files, which names the commit and the release, and a table of each partition's port
budgets. On the release build ``make eco-handoff`` wrote 38 files and the manifest of
release 1.2. The partitions' Liberty views are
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
than 0.05 ps. On a flow build of commit 5c6207c every file read back to the
same slack at SS and FF:

================  ======  ===================  ===================
Level             Mode    Setup WNS (ps)       Hold WNS (ps)
================  ======  ===================  ===================
``fec_decoder``   func    31.1301              11.6456
``fec_decoder``   shift   3,556.2004           11.6456
``fec_window``    func    7.0162               10.0643
``fec_window``    shift   3,571.6648           10.0643
``fec_pool``      func    13.4411              10.4609
``fec_pool``      shift   2,904.2454           10.4609
================  ======  ===================  ===================

The check failed, as it must, on the flow's own ``clocks.sdc`` and ``ports.sdc`` of the
decoder joined into one file (a ``source``, the installation's path and ``at_mean_arrival``)
and on a copy of the decoder's written ``func.sdc`` without its ``set_propagated_clock``
line, which read back to 39.7 ps setup and 5.7 ps hold. OpenSTA 3.1.0, outside the flow,
read the window's ``func.sdc`` with its netlist and SS parasitics without a warning on the
constraints (setup WNS 7.4 ps at SS alone). ``make handoff`` on that build wrote 38 files
and the manifest.

Spare cells
-----------

Every level holds spare gates for metal-only changes: 104 clusters in each decoder
partition, 60 in the window and 20 at the top, each of two NAND2, two NOR2, two inverters,
a buffer and an AO22 with a tie cell that holds their inputs low. There are no spare flops.
The cells are named ``spare_N_0`` to ``spare_N_7`` and ``spare_N_tie``, are fixed and
dont_touch, and the placement stage lists them with their places in
``build/flow/LEVEL/place/spares.tsv``. The specification (section Spare cells) gives the
grid and how to take one into a change. Release 1.2's ECO used five inverters at the top
(``spare_16_4``, ``spare_16_5``, ``spare_4_4``, ``spare_4_5`` and ``spare_5_4``), which
now carry logic and are no longer spare, and added 44 scan flops and 88 gates as new cells.

Open items
----------

Release 1.2 gives SIGNOFF PASS under the release bars at every level (the partitions with
release 1.1's figures), its netlists are proved equal to their RTL, and every one of the
project's own checks passes but the port budget check, which misses by 8.1 ps at
``u_window/pass_scale[0]`` (Partitions and budgets) and stands in the pending list. So
release 1.2 is not signed off. Release 1.1 stays signed off at commit 5ddf2e9 on the build
of a11b535. The disagreement on 4- and 5-beat blocks that release 1.1 listed as a known
miss was fixed in release 1.2 as an ECO, and from release 1.3 the RTL carries the fix.

The chain reports are not among the hand-off views.

The sensor's timing views repeat its stated figures at every corner, so every path through
the macro is an estimate until the analog team's views replace them.
