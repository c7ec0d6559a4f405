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
