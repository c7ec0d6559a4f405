ECO stage on the routed levels
==============================

Every level passes through an ECO stage between detailed routing and the final stage
(``make eco-LEVEL``, ``flow/eco.tcl``). It reads the routed database, extracts its wires and
times it at the SS and FF corners in two passes, one a mode.

The shift pass reads the shift constraints and repairs hold alone. Shift setup has
microseconds to spare (3,556 ps on the decoder), so it needs no repair. The functional pass
then reads the func constraints, as the final stage does, and counts the endpoints that miss
setup or hold, the pins over their slew, load or fanout limit, and the slew and load misses
on the held scan nets with their case analysis lifted. The shift pass comes first because
the timer cannot go back to a mode: setting the second mode drops the first one's
constraints, and the corners then time the second. The functional pass therefore sees any
buffers that the shift pass added.

Where any count is above zero, the fillers are taken out and the misses are repaired with
small margins (5% of the slew and load limits, 2 ps of setup and hold). The cells that the
repairs added, resized or moved are then legalized with every other cell locked, the wires
of the nets they touch are destroyed, and these nets are routed again by incremental global
routing and detailed routing. The fillers go back in, and the stage writes the database, its
DEF, its DRC reports and its timing. Where nothing misses, or the repairs change no cell,
``eco/eco.odb`` is a copy of the routed database, and the routed DEF, DRC reports and router
log are copied beside it. The log gives the misses and the count of changes::

  eco shift hold misses before: 0
  eco misses before: setup 0 hold 0 slew 0 capacitance 0 fanout 0 held 0
  eco changes: 0 (0 added, 0 resized or moved, 0 removed)

The route checks (``make route-check``) judge the level as the ECO stage leaves it. They read
``eco/eco.def`` for unrouted nets, ``eco/timing.txt`` for slack, and the stage's own DRC
reports and log where it routed again, or the routed ones that it passed on.

Nothing to repair
-----------------

On a flow build of commit 5c6207c (``make -j 2 THREADS=4`` for the partitions, then the top,
with ``THREADS=4``) no level has a miss in either mode, and the stage changes nothing. The
decoder's ``eco.odb`` is identical to its ``route.odb`` byte for byte.

================  ===================  ======================  =======  ==================
Level             Shift, routed (ps)   Func, routed (ps)       Changes  ECO stage, wall
                  setup / hold         setup / hold                     time
================  ===================  ======================  =======  ==================
``fec_decoder``   3,556.2 / 11.6       31.1 / 11.6             0        23.7 s
``fec_window``    3,571.7 / 10.1       7.0 / 10.1              0        22.1 s
``fec_pool``      2,904.2 / 10.5       13.4 / 10.5             0        4.7 s
================  ===================  ======================  =======  ==================

The shift figures equal those of the final stage's shift session. The stage is slower on the
partitions than the 10.1 s and 8.6 s of the build of commit 7a04652, where it had one pass,
but in this build the two partitions ran side by side, and where the time goes was not
measured. ``make route-check`` on this build::

  PASS fec_decoder drc: 0 violations, 0 uncounted by the router (no ECO changes, the routed reports)
  PASS fec_decoder slack: setup 31.1 ps, hold 11.6 ps over eco, final, shift_ss_ff, func_tt
  PASS fec_window drc: 0 violations, 0 uncounted by the router (no ECO changes, the routed reports)
  PASS fec_pool drc: 0 violations, 0 uncounted by the router (no ECO changes, the routed reports)

Injected misses
---------------

To see the stage act, it was run on the decoder's routed database in a scratch folder, each
time with one change to a scratch copy of the constraints:

* setup: the clock period cut from 740.7 ps to 705 ps;
* hold: the hold uncertainty raised from 8 ps to 21 ps;
* slew: ``set_max_transition 200`` on the design, against the library's 320 ps;
* shift hold: the hold uncertainty raised from 8 ps to 21 ps in ``shift.sdc`` alone.

================  ==============================  ==============================  ===============  =========
Case              Before (SS, FF)                 After (SS, FF)                  Changes          Wall time
================  ==============================  ==============================  ===============  =========
setup             setup WNS -4.6 ps, 6 failing    setup WNS 2.1 ps, 0 failing     55 resized,      33 s
                                                                                  1 moved
hold              hold WNS -1.4 ps, 8 failing     hold WNS 1.9 ps, 0 failing      1,528 buffers,   34 s
                                                                                  44 resized
slew              14 pins over, 302 with the      0 pins over                     20 buffers,      35 s
                  scan nets free                                                  19 resized
shift hold        shift hold WNS -1.4 ps,         shift hold WNS 1.9 ps,          1,528 buffers,   36 s
                  8 failing; func met             0 failing; func setup 31.0 ps,  44 resized
                                                  hold 14.9 ps
================  ==============================  ==============================  ===============  =========

The first three runs used ``flow/eco.tcl`` of commit adef9ac, the shift hold run that of
commit 283d836 (two threads). In each case the misses counted after the repair were all
zero, the detailed router ended with no violations (its passes counted 40, 10, 8, 5, 1 and 0
in the setup case, and 76, 18, 24, 11, 3 and 0 in the shift hold case), and no net with two or
more connections was left without wires in the ECO's DEF. A comparison of the components of
the routed and ECO DEFs showed only the cells that the stage had counted as changed: the 55
resized cells and the one cell that setup repair had moved in the setup case, and no other
cell in a new place in any case. The final stage, run on the setup case's database, read
the same slack (setup WNS 2.1 ps, hold WNS 10.8 ps). In the shift hold case the shift figures
after the repair come from the final stage's shift session on the ECO's database, since the
stage itself times func last.

The hold case shows the cost of the margin: 8 endpoints failed, but 416 had less than the
2 ps margin, and repair padded all of them. Setup slack stayed at 31.0 ps. The shift hold
case gave the same counts, which suggests that shift times the same hold paths as func (the
flops' checks on D would then stay in force with the scan enable high), but the endpoints of
the two runs were not compared one by one.

The route check on the shift hold case's folder passed (``PASS fec_decoder drc: 0
violations, 0 uncounted by the router (routed again after 1572 ECO changes)``). With one
made-up short added to its ``drc_final.rpt`` it failed, first because the router's log
counted none (``can't be judged``), and then, with the log's count raised to one, on the short
itself (``FAIL fec_decoder drc: 1 violations ... Short/M3 (1)``).

Not checked
-----------

Sign-off was not run on any of the repaired scratch layouts, and none of the repair cases
was run on the window or the top. The stage repairs shift for hold alone and reports its
shift figures before the repair. The final stage's shift session is where a level's shift
timing after the ECO is read.
