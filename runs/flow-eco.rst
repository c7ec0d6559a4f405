ECO stage on the routed levels
==============================

Every level now passes through an ECO stage between detailed routing and the final stage
(``make eco-LEVEL``, ``flow/eco.tcl``). It reads the routed database, extracts its wires and
times it at the SS and FF corners in the functional mode, as the final stage does. It counts
the endpoints that miss setup or hold, the pins over their slew, load or fanout limit, and
the slew and load misses on the held scan nets with their case analysis lifted. Where any of
these is above zero, the fillers are taken out and the misses are repaired with small margins
(5% of the slew and load limits, 2 ps of setup and hold). The cells that the repair added,
resized or moved are then legalized with every other cell locked, the wires of the nets
they touch are destroyed, and these nets are routed again by incremental global routing and
detailed routing. The fillers go back in, and the stage writes the database, its DEF and its
timing. Where nothing misses, or the repair changes no cell, ``eco/eco.odb`` is a copy of the
routed database. The log gives the misses and the count of changes::

  eco misses before: setup 0 hold 0 slew 0 capacitance 0 fanout 0 held 0
  eco changes: 0 (0 added, 0 resized or moved, 0 removed)

Nothing to repair
-----------------

On the current layouts (commit 7a04652, rebuilt from its routed databases with the stage in
place, ``make partitions-routed top-routed gds-LEVEL`` with ``THREADS=4``) no level has a
miss, and the stage changes nothing:

================  ==================  ============  ====================================
Level             Misses              Changes       ECO stage, wall time
================  ==================  ============  ====================================
``fec_decoder``   0                   0             10.1 s
``fec_window``    0                   0             8.6 s
``fec_pool``      0                   0             5.2 s
================  ==================  ============  ====================================

The final stage's outputs of every level were compared with those of the same commit built
without the stage. ``final.def``, ``final.gds``, ``final.v``, ``final.spef``, ``final.odb``
and the timing reports of the final sessions are identical byte for byte, and so are the
partitions' abstracts (LEF and the three timing views). The build from the ECO stage on, with
the top's whole flow behind the partitions' abstracts, took 411 s, and a second make then
found nothing to do.

Injected misses
---------------

To see the stage act, it was run on the decoder's routed database in a scratch folder, each
time with one change to a scratch copy of the constraints:

* setup: the clock period cut from 740.7 ps to 705 ps;
* hold: the hold uncertainty raised from 8 ps to 21 ps;
* slew: ``set_max_transition 200`` on the design, against the library's 320 ps.

================  ==============================  ==============================  ===============  =========
Case              Before (SS, FF)                 After (SS, FF)                  Changes          Wall time
================  ==============================  ==============================  ===============  =========
setup             setup WNS -4.6 ps, 6 failing    setup WNS 2.1 ps, 0 failing     55 resized,      33 s
                                                                                  1 moved
hold              hold WNS -1.4 ps, 8 failing     hold WNS 1.9 ps, 0 failing      1,528 buffers,   34 s
                                                                                  44 resized
slew              14 pins over, 302 with the      0 pins over                     20 buffers,      35 s
                  scan nets free                                                  19 resized
================  ==============================  ==============================  ===============  =========

These runs used the committed script (``flow/eco.tcl`` of commit adef9ac). In each case the
misses counted after the repair were all zero, the detailed router ended with no violations
(its passes counted 40, 10, 8, 5, 1 and 0 in the setup case), and no net with two or more
connections was left without wires in the ECO's DEF. A comparison of the components of the
routed and ECO DEFs showed only the cells that the stage had counted as changed: the 55
resized cells and the one cell that setup repair had moved in the setup case, and no other
cell in a new place in any case. The final stage, run on the setup case's database, read
the same slack (setup WNS 2.1 ps, hold WNS 10.8 ps).

The hold case shows the cost of the margin: 8 endpoints failed, but 416 had less than the
2 ps margin, and repair padded all of them. Setup slack stayed at 31.0 ps.

Not checked
-----------

Sign-off was not run on any of the repaired scratch layouts, and none of the repair cases
was run on the window or the top. The stage times and repairs the functional mode alone,
while the final stage also times shift. The route checks (``make route-check``) still read
the routed stage's DEF and router reports, which are those of the final layout only while
the ECO stage changes nothing.
