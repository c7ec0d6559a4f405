Tevelar-FEC integration notes
=============================

The pool is handed over as one hard block, ``fec_pool``, of 516.24 x 325.35 um in ASAP7. It
contains four decoder partitions (``fec_decoder``), one window partition (``fec_window``),
32 register-file banks inside the partitions and the thermal sensor macro at the top. It
runs ``clk`` at 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C. This page gives what the chip
needs to place, power, clock, reset and test it. The behaviour at the ports is specified in
the interface document (Tevelar-FEC interface), and the derivation of the floorplan and
budgets in the specification (Tevelar-FEC specification).

Every figure below names its run. "Whole run" means the whole ``signoff run`` of a level
under the release bars (``--release``), summarized in the run records (Whole sign-off
runs): the decoder's on the sources of commit 1f0d8c6, the window's on those of f3d5ca8 and
the top's on those of 6a6b07b, all three on the layouts of the flow build of commit
f49fcb8. The partitions' layouts are byte for byte those of the previous whole runs, so
their figures did not move. The floorplan check lines come from ``make floorplan-checks``
on that build.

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
``clk``           the chip's core clock, north center    740.7 ps    10 ns       361.6 / 237.4
``sensor_clk``    the chip clock generator, 50 MHz,      20 ns       10 ns       143.1 / 97.4
                  asynchronous to ``clk``, west edge
================  =====================================  ==========  ==========  ================

Both clocks are constrained with 22 ps setup and 8 ps hold uncertainty and 5% on-chip
variation on cells and wires. The insertion column is the mean arrival at the registers from
the clock pin in the top's whole run. Its skew over all ``clk`` registers is 44.1 ps, and
the 166 port registers of ``clk`` lie within 14.2 ps of their mean at SS (limit 37.0 ps).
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
``out_*``                          296 ps output delay           129.6 ps setup slack at SS
                                                                 (``out_data[11]``)
``scan_in``, ``scan_en``,          6,000 ps (60% of 10 ns)       3,125.5 ps setup slack at SS
``test_mode``, ``scan_out``                                      (``scan_out[12]`` in shift)
``rst_n``, ``sensor_rst_n``        bound of 740.7 ps from the    127.3 ps slack at SS (``rst_n``
                                   pin                           to ``u_egress.out_data[15]``)
=================================  ============================  ==============================

Note that the budgets count from the mean clock arrival at the port registers (about
361.6 ps after the ``clk`` pin at SS), not from the pin. Ingress is registered at the pins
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
``VDD``             3% in all   top 1.012% (7.09 mV at the window's pins), decoder 0.475%,
                                window 0.391%, so 1.49% across the levels
``VSS``             2% top,     top 1.279% (8.96 mV at the window's pins), each partition
                    1% each     under 0.48% (the figure recorded for its worse net)
                    partition
``VDD_SENSOR``      2%          0.275% (1.92 mV at the sensor)
==================  ==========  ==========================================================

The drop above the bumps (package and bump resistance) belongs to the chip. Of the
specification's limits the levels use 1.49 of 3% on ``VDD`` and 0.28 of 2% on
``VDD_SENSOR``, so up to 1.51% and 1.72% are left for the chip's share. These figures are
estimates, because the banks' and the sensor's power are the stated figures, not models.

The pool draws 154.8 mW at the workload at TT (top's whole run), of which each decoder
partition draws 23.2 mW and the window 52.6 mW (their whole runs).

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

=================  ===========================================  ==============  ==============
Partition          Ports                                        Input           Output
=================  ===========================================  ==============  ==============
``fec_decoder``    every port                                   320 ps (43.2%)  440 ps (59.4%)
``fec_window``     ``rst_n``                                    200 ps (27.0%)
``fec_window``     every other port                             320 ps (43.2%)  440 ps (59.4%)
=================  ===========================================  ==============  ==============

The specification's output budget is 518.7 ps (section Timing budgets at the partition
boundaries). Both partitions pass sign-off with the tighter 440 ps. Flat timing of the top
with both partitions' netlists and parasitics (``make flat-timing``) meets every path
across the boundaries:

=======  ======  ================  ===============
Mode     Corner  Setup WNS (ps)    Hold WNS (ps)
=======  ======  ================  ===============
func     SS      7.4               20.5
func     FF      147.1             10.0
shift    SS      2,901.4           20.5
shift    FF      3,451.4           10.0
=======  ======  ================  ===============

These figures come from the flow build of commit f49fcb8, whose GDS the release runs signed. Paths into and out
of the banks rest on the kit's typical-only bank model, derated by 10% both ways, and are
estimates.

Hand-off views
--------------

``make handoff`` builds every level and copies its views into ``build/handoff/LEVEL/``: the
GDS, the abstract LEF, Liberty at SS, TT and FF, the final netlist, the SPEF and the SDC of
both modes with the files they read. The target also writes a manifest of the files and a
table of each partition's port budgets. The partitions' Liberty views are abstracts of
their routed layouts, so timing of the top against them is an estimate, and flat timing is
the figure that counts. The sensor's LEF and Liberty are the project's own views, written
from its stated figures. ``make handoff`` on the build of commit 1222823 wrote 50 files
and the manifest.

Open items
----------

Every level gives SIGNOFF PASS under the release bars (release 1.0, tag ``v1.0``). The one
open item is the project's own port budget check, listed in the pending list of the
sign-off configuration:

- The partitions' outputs are constrained at 440 ps outside, where the specification gives
  518.7 ps. At the top, 127 partition inputs take more than their 320 ps share outside at
  SS (80 decoder inputs of the read port and write-back handshake and 47 window write-back
  data inputs, worst 418.4 ps at ``u_window/sv_wb_data[308]``, ``make check-port-clocks``
  on the flow build of commit f49fcb8), although flat timing across both levels is met.

The chain reports are not among the hand-off views. Every level's ``ports.sdc`` sources
the sign-off command's SDC helper (``at_mean_arrival``) from its installation, which the
hand-off does not hold, so a flow that reads these constraints elsewhere must provide it.

The sensor's timing views repeat its stated figures at every corner, so every path through
the macro is an estimate until the analog team's views replace them.
