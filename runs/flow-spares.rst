Spare cells at every level
==========================

Spare gates now go into every level at placement (``flow/spares.tcl``, specification
section Spare cells). This record compares the flow build with spares against a build of
the commit before them (bd4b64e), both made in the same clone with ``make -j 2 THREADS=4
final-fec_decoder abstract-fec_decoder final-fec_window abstract-fec_window`` and then
``make THREADS=4 final-fec_pool``. The baseline took 6.2 minutes for the partitions and
4.1 for the top, and its run table equals the committed one line for line. The build with
spares reran placement and everything after it (4.8 and 4.0 minutes). Its
``flow/spares.tcl`` differed from the committed one (6350a88) in two comments only, and
placement of every level with the committed scripts, in a scratch folder from the same
floorplans and abstracts, gave the same DEF and spare table byte for byte.

Counts
------

The placement logs read::

  spares: 104 clusters of 8 gates (832 gates, 1.01% of 82068 logic cells), grid 18 x 6 at 13.6 x 13.6 um
  spares: 57 clusters of 8 gates (456 gates, 1.00% of 45393 logic cells), grid 13 x 5 at 16.8 x 18.6 um
  spares: 20 clusters of 8 gates (160 gates, 1.04% of 15347 logic cells), grid 7 x 5 at 73.4 x 64.6 um

With the tie cells that is 936, 513 and 180 instances. A scratch script compared each
level's ``place/spares.tsv`` with its ``final/final.def``: every spare stands there with
the same master and place, every tie net joins exactly its own cluster's 15 inputs and the
tie output, and no spare pin is on any other net. The same script flagged a copy of the
top's DEF in which one input had been moved to a neighbouring cluster's net. In a trial on
the placed databases, legalization moved the other cells by at most 1.2 um to make room
for the clusters.

Timing and utilization
----------------------

Setup and hold are the flow's own at the final stage (SS and FF together), utilization that
of the floorplan check at placement and the cell area that of the run table after routing.

=================  ====================  ====================  =================  =================
Level              Setup WNS (ps)        Hold WNS (ps)         Placed util.       Routed cell area
                   before / after        before / after        before / after     (um2), before /
                                                                                  after
=================  ====================  ====================  =================  =================
``fec_decoder``    31.1 / 27.5           11.6 / 10.0           66.4% / 66.7%      13,738 / 13,879
``fec_window``     7.0 / 16.1            10.1 / 9.4            59.7% / 59.9%      13,060 / 12,943
``fec_pool``       13.4 / 0.0            10.5 / 11.7           (no target)        107,430 / 107,476
=================  ====================  ====================  =================  =================

Every level still closes with no failing endpoint at the final stage, in shift at SS and
FF (setup WNS 3,496.9, 3,578.0 and 2,821.3 ps) and in func at TT. The detailed router
ends with no violation at every level. Global route overflow went from 1 to 7 tracks in the
decoder, from 213 to 199 in the window and from 3,577 to 2,565 at the top.

The top lost its margin. Its final worst path is ``u_dispatcher.u_check.head_conflict``
with 0.01 ps, where the baseline had 13.4 ps at ``u_dispatcher.u_tracker.in_flight[2][3]``.
The cause is not the top's own spares. The top's placement reads the partitions' timing
views, and those changed with the partitions' layouts. A placement of the top on the new
views with the spares line taken out of a scratch copy of ``flow/place.tcl`` gave nearly
the same result as the one with them:

=======================================  ==========================================
Top placement                            Setup at placement, worst endpoint
=======================================  ==========================================
baseline views, no spares (baseline)     +34.3 ps
new views, no spares (scratch run)       -49.9 ps at ``u_dispatcher.u_tracker.oldest[7][5]``
new views, spares (this build)           -54.3 ps at ``u_dispatcher.u_tracker.oldest[7][5]``
=======================================  ==========================================

We read this as timing-driven global placement weighting the dispatcher's nets differently
once the boundary arcs move. Repair after the tree and on the routed wires then only just
closes the dispatcher's longest paths. The next step would be the same as for any change of the
partitions: watch the top's slack in the next whole sign-off run.

Checks
------

=========================================  ==========================================================
Check                                      Result with spares
=========================================  ==========================================================
Equivalence, ``make equiv-LEVEL``          EQUIVALENT at every level (30, 15 and 5 s)
Scan shift, ``make check-scan-shift``      pass, 81 chains and 70,180 flops, 0 wrong or unknown bits
Four-state, ``make check-four-state``      pass on the RTL and on the three final netlists
Floorplan, ``make check-floorplan-LEVEL``  8, 8 and 14 passed, 0 failed (keep-out: 0 cells within
                                           6 um of the sensor)
Sign-off, ``--only design,sdc,``           design, sdc, constrained, electrical and placement pass
``constrained,electrical,placement``       at every level (SIGNOFF PARTIAL, as ``--only`` gives)
=========================================  ==========================================================

The sign-off runs were ``signoff run signoff/LEVEL.toml --only
design,sdc,constrained,electrical,placement --out build/signoff/LEVEL.sp`` (the decoder
with ``-j 4``, the window and the top with ``-j 2`` side by side). The decoder's took 22
minutes, the top's 19 and the window's 62, most of it in the audit of its constraints. The placement check reads ``check_placement: clean`` at every level,
and the electrical check finds no pin over its slew or load limit in either mode at any
corner. The timing reports of these runs give the worst func setup at SS and hold at FF as
+33.8 / +9.7 ps (decoder), +28.2 / +8.5 ps (window) and +4.2 / +10.5 ps (top, ``rst_n`` to
``u_egress.out_data[15]``). The top's setup is positive, but below the +16.1 ps of its
release run.

Not run
-------

No whole sign-off run was made with the spares, so the slack check's verdict, power, drop, DRC, LVS and the
structure check have not seen them. Flat timing, the port clock check and the SLVT check
were not run either. No ECO was tried on a spare.
