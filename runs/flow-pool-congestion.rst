Top level: global route overflow around the sensor
==================================================

The top's global route ends with about 4,450 tracks over capacity, against 169 in the
build before the pin fields lost their rows (see the top static drop record). The detailed
router clears all of it, so this is a warning about the band around the sensor rather
than a failure, but it hides any real congestion that a later change might add.

The top's horizontal wires have few ways across the die. The partitions block M1 to M6, so
a wire between the top's logic west of the window and the logic over the window's middle
runs either through the top band (41 um between the window and the north decoders), through
the 12 um south channel, or round the die's edge. The sensor's keep-out (x = 154.1 to
190.1 um, y = 198.1 to 234.1 um) blocks M1 to M5 across 36 um of the band's 41 um. Over it
only M6 runs east to west, and M2, M4 and M6 are left only in a strip of 2.4 um south of it
and one of 2.4 um north of it.

Where the overflow lies
-----------------------

The router's own figures (``GRT-0096`` of ``groute.log``) for the build of the previous
commit, ``make final-fec_pool`` in ``build/flow``::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             1754933         39299            2.24%             3 /  0 / 314
  M4             1635808         82922            5.07%             3 /  0 / 336
  M6             1003380         78271            7.80%             3 /  0 / 2920
  M7             1578384         46270            2.93%             0 /  1 / 6
  Total          9668112        456202            4.72%             9 /  2 / 3577
  [INFO GRT-9011] Tightest area (160.7, 222.3) (163.0, 224.6) um: 133% of what detailed routing can fill

The integrator's build of the commit before it (same grid, same netlist) read 4,445 tracks
in the same table (3,655 on M6, 405 on M4, 378 on M2), and 4,453 on the last iteration's
line. The gcells of the router's congestion report, summed by region with
``scripts/congestion_regions.py``:

=================================  ========  ================  ==================
Region                             Edges     Tracks over       Share
=================================  ========  ================  ==================
over the sensor (M6 only)          997       1,072             30.0%
keep-out ring round it (M6 only)   1,310     1,649             46.1%
band strip south of the keep-out   215       412               11.5%
band strip north of the keep-out   178       439               12.3%
rest of the top band               4         5                 0.1%
pin fields, channel, elsewhere     0         0                 0
=================================  ========  ================  ==================

So 3,572 of the 3,577 tracks lie in the 36 um of the band that the keep-out spans, all but
six on horizontal edges. The pin fields show none, and the M7 pairs over the window's
supply pins cost nothing that shows: M7 has 6 tracks over in the whole die. Over the
keep-out a gcell edge (0.57 um) holds 8.9 M6 tracks, and the report gives it a capacity of
6 after the global route's cut of 25%. The route guides of the same run show 582 nets that
cross x = 172 um inside the band, 419 of them on M6 over the keep-out, 102 on M2 and 92 on M4
in the two strips.

.. figure:: flow-pool-congestion.png

   Fill of the fuller gcell edge of the same global route, written by
   ``scripts/congestion_map.py --top-layer M7`` from ``groute.guide`` and ``groute.def``,
   with the partitions' and the sensor's LEFs and the cut of 25% on M2 to M7. Red is 100%
   and over, grey a macro. The map counts guides, not the router's usage, and knows no
   power grid, so it reads high beside the partitions' edges, and the router's report
   above is the figure to quote.

Cause
-----

The overflow came with the floorplan change that took the rows off the four pin fields,
not with the denser mesh: the 169 tracks of the top static drop record were measured on
the dense mesh already. To check it, the previous commit was built again to global route
with the rows over the pin fields put back and nothing else changed (``build/try_rows``).
Its global route ended with 1 track over, and 0 in the final table on every layer. The
placed cells of both runs, counted by region with the same script:

=============================  ====================  ====================
Region (at global route)       Rows over the fields  No rows there (now)
=============================  ====================  ====================
top band, pin fields and hub   11,304                2,963
top band west of the keep-out  93                    1,972
top band, east of it to field  2,382                 4,632
middle row west of the window  1,320                 2,192
south channel                  344                   3,053
global route wire length       239,986 um            291,320 um
global route overflow          1 track               3,577 tracks
=============================  ====================  ====================

With the fields closed the placer spreads the top's logic to both sides of the sensor,
about 2,000 cells west of the keep-out and 4,600 east of it, plus the south channel. Most
of the 582 nets across the keep-out join those two groups (about 870 of their pins lie in
the band west of x = 172 um and 810 east of it). Their only short way is M6 over the
keep-out.

Fix tried: the sensor west of the window
----------------------------------------

The keep-out need not sit on the way from the west to the window's middle. Placed with its
center on the VDD bump column at x = 91.08 um (keep-out x = 73.1 to 109.1 um), the sensor
stands west of the window, where the middle row below it is open, so the top's wires pass
south of it. Its own bump moves to (91.08, 211.08) um and the VDD bump at (171.08, 203.08)
um comes back. The change is a separate commit, because it moves the sensor of the frozen
outline, and is built here as ``build/try_west`` (``make final-fec_pool`` steps on the
same netlist and partitions). Before is ``build/flow`` of the previous commit.

=============================  ============================  ============================
Item                           Sensor at x = 172 um          Sensor at x = 91 um
=============================  ============================  ============================
global route, first routes     19,450 tracks                 5,112 tracks
global route, last iteration   3,577 tracks                  1 track (0 in the table)
after repair (incremental)     4,222 tracks                  none
global route wire length       291,320 um                    253,663 um
detailed route wire length     286,534 um                    245,220 um
router violations              0, 0 uncounted                0, 0 uncounted
flow setup, hold (route)       13.4 ps, 10.2 ps              22.1 ps, 10.4 ps
flow setup, hold (final)       13.4 ps, 10.5 ps              22.1 ps, 10.4 ps
func TT setup, hold            154.0 ps, 17.0 ps             159.4 ps, 18.3 ps
floorplan check                14 of 14                      14 of 14
=============================  ============================  ============================

The static drop of the moved layout is measured with ``signoff run --only power,ir`` on a
copy of the top's configuration that points at ``build/try_west`` and takes the new bump
points, and is given with the commit that moves the sensor.

Not checked: DRC and LVS of the moved layout, sign-off timing, and flat timing. The sensor's
own supply straps and bump follow it in the grid script unchanged, and its crossings keep
their synchronizers, but the sensor clock's wires from the west edge are now shorter, which
only the sign-off timing run can confirm.
