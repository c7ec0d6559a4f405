Partitions: static drop beside the banks
========================================

The decoder's whole sign-off run failed its drop check, with the worst points on the buffers
that clock the banks::

  fail drop/VDD: 1.727 % (at most 1), 12.1 mV at bank_clock_buffer_0 (73.98, 80.19)
  fail drop/VSS: 2.162 % (at most 1), 15.1 mV at bank_clock_buffer_2 (197.532, 80.46)

The voltage map had no wide low area. The drop sat on one spot per decoder, at the west end of
the row segment just east of the bank pair, where both bank buffers of a decoder
(``bank_clock_buffer_0`` and 1, each a ``BUFx12f`` switching two 25 fF clock pins) stood side
by side, 3 um of M1 and M2 rail from the first M5 strap. A row that ends at a bank's halo is fed
from one side only.

Cause
-----

``flow/bank_clocks.tcl`` put each bank's buffer just outside its pin edge. It chose the edge by
comparing the clock pin's x with the bank's west edge plus 1, in database units, so a pin
12 nm inside the edge counted as the east side. Every bank in R0 or MX got its buffer on the
wrong side, which for the decoder's R0 bank is the 2.16 um gap between the two banks, where
there are no rows. Legal placement then moved it to the nearest free site, at the row end beside
the other bank's buffer. The same script also left the new buffers' supply pins unconnected
in the database.

Fix
---

The pin edge is now found within 1 um, and the buffer is centered on the first VDD strap of M5
beyond the halo on the pin side, so that its rail is fed from both sides. Its supply pins are
joined to VDD and VSS when it is made. The window's banks use the same script.

Result
------

``make FLOW_BUILD=build/layout/flow2 final-fec_decoder``, then ``signoff run`` with
``--only electrical,slack,power,ir`` (power on the top bench's workload, the banks at 1.1 mW):

=================================  ==============================  ==============================
Item                               Before (whole run, 18:15)       After
=================================  ==============================  ==============================
drop/VDD                           1.727 %, 12.1 mV                0.475 %, 3.3 mV
drop/VSS                           2.162 %, 15.1 mV                0.348 %, 2.4 mV
bank buffers (decoder 0)           both at x = 73.5 um             49.1 um (west), 76.7 um (east)
clock pin slew at TT (flow)        48.0 ps at a bank ``rclk``      35.2 ps
power                              21.8 mW                         23.2 mW
setup and hold, sign-off (SS, FF)  13.2 ps, 11.4 ps                36.8 ps, 10.8 ps
=================================  ==============================  ==============================

The after build also has the scan enable repair of the window electrical record. Its
electrical check passed. The other checks were not run on it.

Window
------

The window, checked the same way on the build with the corrected bank buffers, still missed::

  fail drop/VDD: 1.2541 % (at most 1), 8.78 mV at clkbuf_leaf_13_clk (177.714, 12.15)
  fail drop/VSS: 1.0621 % (at most 1), 7.43 mV at clkbuf_leaf_13_clk (177.714, 12.42)

Its map showed the low spots in the 11 um channels between the two bank columns of each
group, where the crossbar and arbiter logic of those banks and their clock buffers sit, at
52 mW for the whole partition. The rows in a channel are about 7 um long between the halos,
and at a 5.4 um pitch they met one pair of M5 straps or none. The window's M5 straps now
stand every 2.7 um (the decoder keeps 5.4 um), with the M6 straps and pins unchanged.

============================  ========================  =========================
Window item                   M5 every 5.4 um           M5 every 2.7 um
============================  ========================  =========================
drop/VDD                      1.254 %, 8.78 mV          0.391 %, 2.73 mV
drop/VSS                      1.062 %, 7.43 mV          0.383 %, 2.68 mV
global route overflow         112                       213
router violations             0                         0
setup, hold (sign-off)        39.5 ps, 8.0 ps           16.6 ps, 8.7 ps
flow's final setup            23.6 ps                   7.0 ps
============================  ========================  =========================

The denser straps take M5 tracks from the crossbar, which shows in the global route and in
the setup slack, but detailed routing still finishes without a violation.
