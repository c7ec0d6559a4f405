Top level: first floorplan and placement
=========================================

The top (``fec_pool``) was synthesized with the partitions as black boxes that carry the
timing views of their own placements, then floorplanned and placed (``make place-fec_pool``,
8 threads). The four decoder copies stand in R0, MY, MX and R180 and the window in R0 in the
middle row. Runs 1 and 2 used the first outline (470 um wide, window at
x = 180 um, the sensor centered in the middle row); run 3 uses the floorplan of the
specification, described below. The sensor always stands at a third of the width with its
6 um keep-out. The partitions' timing views come from placed designs
with ideal clocks, so every figure across a partition boundary is an estimate.

The first attempt could not start: the window RTL of that time gave a window 440 um wide
(see its run record), and the floorplan stopped on the check that the window fits the middle
row. A trial on a scratch copy of the flow with the window twice as tall (155.52 um) gave a
die of 469.6 x 378.3 um (1.24:1) and showed the first long top paths. The runs below use the
committed flow after the window RTL was reworked.

Results
-------

=============================  ==================  ==================  ==================
Figure                         Trial (scratch)     Run 1               Run 2
=============================  ==================  ==================  ==================
Top cells after synthesis      11,898              11,866              11,770
Top flops                      2,750               2,750               2,750
SLVT share of top cells        5.5%                (not counted)       (not counted)
Die                            469.6 x 378.3 um    469.6 x 298.6 um    469.6 x 287.8 um
Aspect ratio                   1.24:1              1.57:1              1.63:1
Setup WNS at placement         -475.1 ps           -233.0 ps           -193.3 ps
Setup TNS                      -156,524 ps         -18,768 ps          -6,117 ps
Failing endpoints              842                 249                 100
Chains                         4 of 678, 679; 28   4 of 678, 679; 28   (as run 1)
=============================  ==================  ==================  ==================

Run 2 took 5.1 s for synthesis, 9.2 s for the floorplan (2.1 GB, most of it in the two
passes of the power grid) and 8.1 s for placement (0.74 GB).

The die height follows from the partitions: with the decoder RTL of run 2 the outline
returned to the plan's 1.6:1.

Long paths for the RTL (run 2)
------------------------------

=============================  =========  =========  ==========================================
Unit                           Endpoints  Worst      Worst path
=============================  =========  =========  ==========================================
``u_dispatcher.u_check``       1          -193.3 ps  ``head_codeword[0]`` to ``head_conflict``
``u_dispatcher``               23         -132.3 ps  to ``withheld_count[11]``
``u_egress``                   26         -132.3 ps  to ``out_data[20]``
``u_dispatcher.u_tracker``     49         -123.0 ps  to ``port_passes[12]``
=============================  =========  =========  ==========================================

In run 1 the reset register ``u_reset.core_rst_n`` reached the egress stage on the east
edge in one cycle (18 cells, mostly buffers over 300 um, -233 ps); that path is gone in run 2.
The dispatcher's word-conflict check is 17 cells deep and needs another stage. A later run
on newer top RTL (11,852 cells) read -371.4 ps at ``u_dispatcher.u_tracker.oldest[1][0]``
with 704 failing endpoints, so the dispatcher's tracker is where the top stands now.

Plan outline
------------

Run 3 follows the floorplan that the specification now gives: a 493.776 um die, decoder
columns 235.872 um wide, the window centered on the center channel (so its hub lies under
the four pin fields), a 41 um top band between the window and the north decoders, and the
sensor at a third of the width in that band, because the window now takes the middle third
of the middle row. The die is 493.776 x 314.550 um (1.57:1): the decoders came out 86.94 um
tall against the plan's 82.

The top's RTL changed again: 11,828 cells, 2,750 flops, WNS -447.6 ps, TNS -32,586 ps and
172 failing endpoints. The worst path runs from ``u_ingress.beat_valid`` through 32 cells to
``u_dispatcher.record_count[4]``, and 136 of the failing endpoints are in the dispatcher.
Run 3 took 3.4 s for synthesis, 11.7 s for the floorplan (3.6 GB, the two passes of the
power grid) and 5.7 s for placement (0.75 GB).

Run 4, on the top RTL of 09:30 (11,947 cells) with the same flow, meets setup at placement:
WNS +27.5 ps at ``u_dispatcher.withheld_count[10]``, no failing endpoint, die 493.776 x
313.470 um (1.58:1). Its floorplan took 35.1 s and 4.0 GB, placement 7.0 s.

Checks
------

``make check-floorplan-fec_pool`` passes all fourteen checks: pins on their edges with the
core clock at the north center, every channel between partitions under 12 um (11.89 to
11.94; the top band of run 3 is a row of top logic, not a channel), no cell within 6 um of the sensor, placement and M1 to M5 routing blockages over the
keep-out, every partition pin on the top's M3 and M5 tracks, all 2,120 decoder-to-window
stream nets straight across their channel, and five chains (four on ``clk``, one on
``sensor_clk``). The self-test (``make check-floorplan-selftest-fec_pool``) shows the check
failing on a turned macro, a pin on the wrong edge, a cell in the keep-out and a window moved
off the tracks. The power grid keeps ``VDD_SENSOR`` on its own M7 straps over the sensor, and
the core M6 and M7 straps stop at the keep-out.

Not checked: the top's grid has no supply pins yet (the bumps are sign-off's
``power.sources``), so ``check_power_grid`` could not run on it; hold, the clock tree and
routing were not run.
