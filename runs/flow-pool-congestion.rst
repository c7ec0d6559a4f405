Top level: global route overflow around the sensor
==================================================

The top's global route ended with 3,577 tracks over capacity (``make final-fec_pool`` on
commit bd4b64e), against 169 in the build before the pin fields lost their rows (see the
top static drop record). The detailed router cleared all of it, so this was a warning about
the band around the sensor rather than a failure, but it hid any real congestion that a
later change might add. With the west logic fenced by its data flow (commit 8220eee) the
same global route ends with none.

The top's horizontal wires have few ways across the die. The partitions block M1 to M6, so
a wire between the top's logic west of the window and the logic over the window's middle
runs either through the top band (41 um between the window and the north decoders), through
the 12 um south channel, or round the die's edge. The sensor's keep-out (x = 154.1 to
190.1 um, y = 198.1 to 234.1 um) blocks M1 to M5 across 36 um of the band's 41 um. Over it
only M6 runs east to west, and M2, M4 and M6 are left only in a strip of 2.4 um south of it
and one of 2.4 um north of it.

Where the overflow lies
-----------------------

The router's own figures (``GRT-0096`` of ``groute.log``) for the build of commit
bd4b64e, ``make final-fec_pool`` in ``build/flow``::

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

Why the logic split
-------------------

The top's registers keep their module's name in the flat netlist, so the placed cells can
be counted by module. In the build of bd4b64e the ingress, configuration and sensor
registers sit west of the window and the egress stage east of it, as the data flow asks.
The dispatcher's 1,733 registers and clock gates do not. They lie in the band west of the
keep-out (293), between the keep-out and decoder 0's field (265), in the center channel
over the hub (358) and north of it (176), in the south channel (270), in the middle row
west of the window (252) and elsewhere in the band (119). The dispatcher takes its beats
from the ingress registers and drives the window's pass pins, both at the window's
north-west corner, and it sends its counts (skipped, withheld and passes by port, about
100 nets) to the egress stage in the east. The placer
settles it between the two, and with the fields closed the nearest free rows lie on both
sides of the keep-out.

Fix: the west logic fenced
--------------------------

The floorplan now fences the logic that belongs west of the window into the middle row west
of the window and the band west of the keep-out. That is the ingress with its bus stage,
the configuration decoder, the reset synchronizers and both halves of the sensor interface.
The dispatcher and the egress stage stay free. Only registers, clock gates and
synchronizers keep their module's name, so each gate joins the side that reaches it first,
breadth first from the registers of the west logic, the dispatcher and the egress stage at
once. Nets of more than 32 pins (clock, resets, scan enable) are not followed. The floorplan
log reads::

  floorplan: fence west_logic holds 1386 cells; cells by side: west 1386, dispatcher 9094, egress 1764

Two behaviours of the placer shaped this. A fence keeps every other cell out of its boxes in
global placement, the gates that timing-driven placement adds or remaps included, so a
fence must hold its logic whole, and a fence round the dispatcher failed (below). The tree
builder keeps its buffers out of a fence as well. With the fence kept through the flow, the
leaf buffers of the west registers stood outside it, their clock pins reached 81 ps of slew
(``u_ingress.config_data[103]``, func TT) and route setup fell to 1.5 ps. So the placement
stage removes every region and group before it writes its database. That is one line added
to ``flow/place.tcl``, and the partitions have none, so it changes nothing there.

The dispatcher now settles east of the keep-out, by the hub and in the center and south
channels, and only the ingress, configuration and pass-command nets cross the band to it.

Result
------

``make final-fec_pool`` on commit 8220eee in ``build/flow``, against ``build/flow`` of
bd4b64e (rebuilt here to global route with the same figures as the run table, whose route
and final rows are quoted). Both use the same partitions and top netlist::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M6             1003380         65700            6.55%             1 /  0 /  0
  Total          9668176        501789            5.19%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (250.8, 101.5) (253.1, 103.7) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.
  [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

==================================  ==========================  ==========================
Item                                Before (bd4b64e)            After (8220eee)
==================================  ==========================  ==========================
global route, first routes          19,450 tracks               13,640 tracks
global route, last iteration        3,577 tracks                2 tracks
global route, final table           3,577 tracks (2,920 on M6)  0 tracks
after repair (incremental)          4,222 tracks                16 tracks
nets across x = 172 um in the band  583 (419 on M6)             189 (93 on M6)
global route wire length            291,320 um                  313,058 um
detailed route wire length          286,534 um                  314,536 um
placed cells at global route        21,107                      23,512
of them hold buffers                1,081                       2,126
router violations                   0                           0
flow setup (place)                  34.3 ps                     21.3 ps
flow setup, hold (global route)     -4.9 ps, 10.6 ps            10.1 ps, 10.5 ps
flow setup, hold (route)            13.4 ps, 10.2 ps            2.7 ps, 11.9 ps
flow setup, hold (final)            13.4 ps, 10.5 ps            2.7 ps, 11.9 ps
shift setup, hold (final)           2,904.2 ps, 10.5 ps         2,682.4 ps, 11.9 ps
func TT setup, hold                 154.0 ps, 17.0 ps           150.1 ps, 18.7 ps
floorplan check                     14 of 14                    14 of 14
==================================  ==========================  ==========================

The congestion report of the global route, summed by region with
``scripts/congestion_regions.py``, and the placed cells at global route. The report of the
new run lists 8 gcell edges over by one track each, where the last iteration counts 2
tracks and the final table none:

=================================  ============  ============  ============  ============
Region                             Tracks over   Tracks over   Cells         Cells
                                   before        after         before        after
=================================  ============  ============  ============  ============
over the sensor (M6 only)          1,072         1             0             0
keep-out ring round it (M6 only)   1,649         1             0             0
band strip south of the keep-out   412           5             208           275
band strip north of the keep-out   439           0             263           249
band west of the keep-out          0             0             1,972         568
band east of the keep-out          5             1             11,052        12,548
middle row west of the window      0             0             2,739         1,901
south channel                      0             0             2,504         3,691
middle row east of the window      0             0             1,009         422
elsewhere                          0             0             1,360         3,858
=================================  ============  ============  ============  ============

.. figure:: flow-pool-congestion-fenced.png

   The same map as above for the build of 8220eee. The red beside the keep-out's east edge
   and in the center channel north of the band is the guides of dense cells, which the
   router's report does not show as overflow.

The cost is about 2,400 more cells, 1,045 of them hold buffers (1,713 of the 2,126 now
stand between the west and east ends of the window, against 660), and 10% more wire. Route
setup is 10.7 ps below the build before. Its worst path is the dispatcher's conflict check
(``u_dispatcher.u_check.head_codeword[2]`` to ``head_conflict``), with the capture clock
38 ps earlier than the launch clock. Setup at route is therefore still met
but lower than before, and hold is better.

Static drop
-----------

``signoff run signoff/fec_pool.toml -j 4 --only power,ir`` on the build of 8220eee
(``build/signoff/pool.pw``, 27 minutes) counted no power in the partitions, since their own
runs here were ``--only power`` runs and not whole ones (23.158 mW a decoder and 52.623 mW
for the window, as in the release runs). So it gives the drop of the top's own cells
(9.03 mW, against 8.5 mW before) and the sensor's::

  drop/VDD: 0.73686 % (at most 2), 5.16 mV at clkbuf_10_11__f_clk (251.802, 230.85)
  drop/VSS: 0.64771 % (at most 2), 4.53 mV at load_slew14177 (251.289, 197.1)
  drop/VDD_SENSOR: 0.275 % (at most 2), 1.92 mV at u_sensor (172.128, 216.096)

With the partitions' powers given as ``power.macro_mw`` on a copy of the top's
configuration (``build/signoff/pool_macro.toml``, run into ``build/signoff/pool.pwm``,
25 minutes) the pool draws 155.33 mW, and every net stays within its limit::

  drop/VDD: 1.0264 % (at most 2), 7.18 mV at load_slew14177 (251.289, 197.37)
  drop/VSS: 1.282 % (at most 2), 8.97 mV at u_window (258.066, 148.101)
  drop/VDD_SENSOR: 0.275 % (at most 2), 1.92 mV at u_sensor (172.128, 216.096)

The release run read 1.012%, 1.279% and 0.275% (154.66 mW), with the worst points at the
window's supply pins.

Not run on this layout: the whole sign-off (sign-off timing, DRC, LVS, grid and routing
checks), flat timing, the equivalence proof of the new top netlist and the partitions'
whole runs. The fence's own guard (an error when no cell of the west logic is found) was
seen to stop the floorplan on a copy of the script whose pattern matched nothing.

Other tries
-----------

Each was built on the same netlist and partitions and judged at placement or global route.

=======================================  ============  ==================================
Try                                      Stage         Figure
=======================================  ============  ==================================
no rows in the band from the keep-out    placement     setup -70.8 ps, the dispatcher
to the east end of decoder 1's field                   split west and east of the window
no rows in the band from the keep-out    global route  0 tracks, setup -210.0 ps, the
to the window's east end                               dispatcher in the center channels
fences round the west logic with the     placement     setup -297.3 ps, the placer's own
dispatcher, and round the egress stage                 timing gates 200 um outside
the same, placed without timing drive    global route  stopped, 71% of the die over
                                                       capacity
the west fence kept through the flow     route         8 tracks (61 after repair), route
                                                       setup 1.5 ps
=======================================  ============  ==================================

Not taken: the sensor west of the window
----------------------------------------

The specification fixes the sensor at a third of the width in the band, so this try is
not taken. It is kept for its figures.

The keep-out need not sit on the way from the west to the window's middle. Placed with its
center on the VDD bump column at x = 91.08 um (keep-out x = 73.1 to 109.1 um), the sensor
stands west of the window, where the middle row below it is open, so the top's wires pass
south of it. Its own bump moves to (91.08, 211.08) um and the VDD bump at (171.08, 203.08)
um comes back. It was built as ``build/try_west`` (``make final-fec_pool`` steps on the
same netlist and partitions), against the build of bd4b64e.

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

Not checked: the static drop, DRC and LVS of the moved layout, sign-off timing, and flat
timing. The sensor's own supply straps and bump follow it in the grid script unchanged,
and its crossings keep their synchronizers, but the sensor clock's wires from the west edge
are now shorter, which only the sign-off timing run can confirm.
