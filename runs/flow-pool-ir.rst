Top level: static drop at the window's supply pins
==================================================

The top's drop check failed at the window, with the partitions' power counted::

  fail drop/VDD: 5.6624 % (at most 2), 39.6 mV at u_window (258.048, 148.485)
  fail drop/VSS: 6.0234 % (at most 2), 42.2 mV at u_window (258.066, 148.101)

The partitions' own sign-off runs are not in this build, so the figures here come from
``signoff run COPY.toml -j 4 --only power,ir`` on a copy of the top's configuration with
``power.macro_mw`` set to 23.16 mW a decoder and 52.62 mW for the window. These stand in for
the partitions' runs (their power checks on the same layouts), and the figures are
estimates until a whole run of each partition is there.

Cause
-----

The check takes a partition's current at the middle of each of its M6 pins, about 4.2 mA a
VDD pin for the window, and ``ir/VDD.current.csv`` shows where it goes. On the window's pin
at y = 129.585 um the segment from the middle (x = 258.048 um) east to the M7 strap at
261.28 um carries 3.86 mA, and that to the strap at 250.48 um carries 3.35 mA. The M6-M7
vias of those two straps take 3.3 mA each, and the other eighteen on that pin at most
0.41 mA. So the whole window hung on two M7 straps. The 3.2 um of 0.288 um M6 alone is
about 16 mV, and each M7 strap then ran up to 20 um to an M8 strap of its rail, since M8
had one strap a rail every 40 um. M9 carried nothing (at most 1.3 nA a
segment), because every crossing of a rail's M8 and M9 straps was a bump.

Fix
---

``flow/pdn_top.tcl`` now lays M7 pairs every 2.7 um, with one pair centered on the window's
middle, which puts the decoders' middles within 0.15 um of a pair as well. M8 and M9 have
2 um straps (the layers' widest) every 8 um for each rail, VDD and VSS alternating, so no
M7 strap runs more than 4 um to an M8 strap of its rail. The bumps keep their 40 um
checkerboard: 40 um is five mesh pitches, so both rails' sites lie on crossings of their own
straps, and ``flow/bumps.tcl`` now picks those sites out of the many crossings. The M8 and
M9 blockage round the sensor is 0.5 um instead of 1 um, because the grid keeps 1 um off a
blockage with wide metal and otherwise cut the VSS strap that the sensor's VSS straps run
to. The specification derives the mesh (section Power).

The first build with the new mesh (M7 pairs then every 5.4 um) left 31 router violations,
all M6 spacing at the west edge of ``u_decoder_3``::

  violation type: Metal Spacing
        srcs: net:VSS inst:u_decoder_3
        bbox = (264.0400, 7.2330) - (264.0780, 7.5210) on Layer M6

A core M6 strap in the channel ended on the V6 array of an M7 strap whose edge stood 38 nm
from the partition. The core grid now keeps 0.3 um off the west and east edges of every
partition on M6, and the route is clean again. The drop of that first build was not
measured, since its check was stopped for the next build.

Result
------

``make final-fec_pool`` on the integrator's routed partitions, before in ``build/flow`` and
after in ``build/try`` (which synthesized the top again from the same RTL), measured in
``build/signoff/fec_pool.ir.base`` and ``build/signoff/fec_pool.ir.m3`` (about 16 and
19 minutes each, most of it the drop solver):

==============================  ===========================  ===========================
Item                            Before                       After
==============================  ===========================  ===========================
drop/VDD                        5.66 %, 39.6 mV (window)     2.37 %, 16.6 mV (top band)
drop/VSS                        6.02 %, 42.2 mV (window)     2.48 %, 17.3 mV (top band)
window's VDD and VSS pins       39.6 mV, 42.2 mV             7.1 mV, 9.0 mV
drop/VDD_SENSOR                 0.30 %, 2.08 mV              0.28 %, 1.92 mV
power                           153.8 mW                     153.9 mW
router violations               0                            0
flow's setup, hold (SS, FF)     21.7 ps, 12.3 ps             46.4 ps, 12.4 ps
==============================  ===========================  ===========================

The worst point has moved off the window to the top's own cells in the top band at
(227.4, 221.7) um, over the stretch of decoder 0's pin field where the grid lays no M5
strap. The VDD map along y = 221.7 um reads 1.7 mV of drop at x = 204 um, the last M5
strap, and 16.6 mV at 226 um, so nearly all of it is the M1 and M2 rails reaching 20 um or
more to an M5 strap. The band's M5 tracks are full there (1,182 of the 1,250 tracks between
x = 200 and 260 um carry a route), so the mesh cannot help. That spot needs fewer or weaker
cells in the stretch, or rails fed some other way, which is a floorplan matter.

Sign-off with ``--only grid,lvs,routing`` on this layout (``build/signoff/fec_pool.grid.m3``,
39 minutes) passed all three: grid 9 of 9 (every net fed, nothing cut off, ``VDD_SENSOR``
too), LVS 7 of 7 (``gds/wires`` included, so the GDS has every via of the new arrays) and
routing 6 of 6 with 0 violations. DRC was not run, since it takes hours at the top, so the
new V7 and V8 arrays and the 2 um straps (M8's widest) are checked only by the router's
rules. The whole sign-off of the top waits for the partitions' whole runs.

Top band over the pin fields
----------------------------

With the denser mesh the worst points were the top's own cells in the top band::

  fail drop/VDD: 2.3747 % (at most 2), 16.6 mV at _23467_ (227.394, 221.67)
  fail drop/VSS: 2.4759 % (at most 2), 17.3 mV at clkbuf_leaf_3__05193_ (228.852, 222.48)

The grid lays no M5 strap over each decoder's pin field between the decoder and the window
(x = 208.3 to 251.0 um for decoder 0, 265.2 to 308.0 um for decoder 1, over the whole 41 um
of the band, and the same stretches of the south channel for decoders 2 and 3), because the
buses cross there on M5 and M3. The M1 and M2 rails therefore ran 43 um between the straps
on either side, and the placer had put 7,748 of the top's cells on decoder 0's stretch, the
dispatcher's check logic and the clock leaf buffers ``clkbuf_leaf_10_clk`` and
``clkbuf_leaf_3__05193_`` among them. They drew 2.2 mW in the power check, more than a
quarter of the top's own 7.6 mW. Decoder 1's stretch held 2,165 cells and read 11.8 mV and
13.4 mV, and the channel stretches 3.7 to 5.8 mV.

We now keep the top's cells off the four stretches. The floorplan splits the rows round
each pin field, as it already did round the sensor's keep-out, and the grid script takes
its M5 blockages from the same list of fields. A placement blockage alone was tried first,
but the tap step then put taps under it and placement's check failed. Without rows the
fields also lose their M1 and M2 rails, which carried nothing but the cells' current. We
did not feed the rails there instead. The decoder's M5 pins stand every 0.144 um, so every
free M5 track there lies next to a bus wire, and a strap end on it breaks end-of-line
spacing as before. An M4 strap along a rail helps only the rail under it, so each rail of
a field would need one, with vias coming down between the M3 bus wires, and that was not
tried.

``make final-fec_pool flat-timing`` on the same routed partitions, measured with
``--only power,ir`` as above in ``build/signoff/fec_pool.ir2-1`` (18 minutes). The drop and
power before are those of the run above (``fec_pool.ir.m3``), and the cell count and timing
before are those of a build of the previous commit. All three builds start from the same
top netlist:

=================================  ===========================  ===========================
Item                               Before                       After
=================================  ===========================  ===========================
drop/VDD                           2.37 %, 16.6 mV (top band)   1.01 %, 7.09 mV (window)
drop/VSS                           2.48 %, 17.3 mV (top band)   1.28 %, 8.95 mV (window)
worst top cell, VDD and VSS        16.6 mV, 17.3 mV             6.6 mV, 6.8 mV
drop/VDD_SENSOR                    0.28 %, 1.92 mV              0.28 %, 1.92 mV
power, of it the top's own cells   153.9 mW, 7.6 mW             154.8 mW, 8.5 mW
top cells (no fill or taps)        19,279                       21,516
global route overflow, tracks      169                          4,453
routed wire length                 206,015 um                   289,193 um
router violations                  0                            0
flow's setup, hold (SS, FF)        21.3 ps, 11.0 ps             11.0 ps, 10.9 ps
flat setup, hold (func, SS)        7.4 ps, 20.5 ps              7.5 ps, 20.5 ps
flat setup, hold (func, FF)        147.1 ps, 10.0 ps            147.0 ps, 10.1 ps
=================================  ===========================  ===========================

Both rails' worst points are back at the window's pins, where the mesh left them. The worst
top cells now sit at (265.0, 198.4) um, at the window's north edge just west of decoder 1's
field, and read under half the limit. The cost is in the logic that left the fields:
placement repair added about 2,200 cells (870 slew
buffers, 500 rebuffers and 420 hold buffers among them), the SLVT share went from 7.6% to
18.2% of the top's cells and from 6.2% to 6.8% of the pool's (``make check-slvt``, at most
32%), and the top's own power rose by about
0.9 mW (0.6% of the pool). The logic also spread further, about 2,400 cells into the south
channel and 1,500 west of the sensor. The wire length grew by 40%, and the global router
ended with 4,453 tracks over capacity, 3,655 of them on M6, with the tightest spot over the
sensor, where M1 to M5 are blocked (``GRT-9011``: (165.3, 221.2) um, 137% of what detailed
routing can fill). The detailed router cleared all of it, and its two uncounted M2 end-of-line items
are the same as before.

A narrower cut that kept 6 um of rows inside each field's edges, beside the straps, was
built as well. Its global route ended with only 9 tracks over, but setup failed by 59.2 ps
at routing (115.2 ps at placement) on the dispatcher's ``withheld_count`` registers, so it
was dropped without a drop check.

Sign-off with ``--only grid,lvs,routing`` on this layout (``build/signoff/fec_pool.ir2-grid``,
41 minutes) passed all three: grid 9 of 9, LVS 7 of 7 (0 of 24,026 nets open, no shorts, the
GDS holds every wire and via) and routing 6 of 6 with 0 violations. The floorplan check
(``scripts/check_floorplan.tcl`` on the placed top) passes 14 of 14 with every one of the 1,877
decoder-window nets still straight, and its self-test passes. DRC was not run, and the drop
figures again rest on the ``macro_mw`` stand-ins for the partitions' power, so the whole
sign-off of the top is still to come. The congestion over the sensor and the cells that the
fields cost are left open. Feeding the field rails through M4, so that some cells can stay,
is the next thing to try.
