Decoder partition: first synthesis and placement
=================================================

The decoder partition (``fec_decoder``, two Chase decoders) was synthesized at the slow
corner and taken through floorplan, scan swap, global placement, scan stitching, port buffers,
design repair and legal placement (``make place-fec_decoder``, 8 threads). Timing is at the
slow corner with ideal clocks, the 5% derates, 10% on the banks, 22 ps setup uncertainty and
the partition ports at the placeholder budget of 60% of the period. The RTL changed between
the runs below, so their logic figures differ.

Results
-------

=============================  ===============  ===============  ===============
Figure                         Run 1            Run 2            Run 3
=============================  ===============  ===============  ===============
Cells after synthesis          82,972           85,283           84,323
Flops (all scan after swap)    12,164           11,758           11,496
SLVT share of cells            24.2%            (not counted)    17.8%
Die                            223.776 x 95.58  223.776 x 94.50  223.776 x 93.42
Utilization after placement    67%              66.3%            66%
Setup WNS at placement         -123.9 ps        -125.9 ps        -92.5 ps
Setup TNS                      -30,872 ps       -30,315 ps       -27,554 ps
Failing endpoints              803              870              840
Chains                         not stitched     16 of 734, 735   16 of 718, 719
Worst path to an output        -78.4 ps         +29.3 ps         +27.6 ps
=============================  ===============  ===============  ===============

Run 3 took 15.1 s for synthesis (0.85 GB), 1.3 s for the floorplan and 12.2 s for
placement (1.0 GB), on 8 threads.

Scan outputs
------------

Once the chains were stitched (run 2), the last flop of each chain drove its ``scan_out``
pin across the partition, and the functional mode timed that at 740.7 ps with a 60%
budget::

  worst to_outputs: -78.4 ps at scan_out[14]

The scan ports only carry data in shift, where ``shift.sdc`` times them at 10 ns. The
functional constraints now drop the setup check from ``scan_in`` and to ``scan_out`` (hold
stays), and the worst output path became a write-back data bit at +29.3 ps.

Long paths for the RTL
----------------------

Failing endpoints of run 3 by unit, with the worst slack of each. Between runs 2 and 3 the
decoder RTL split the output stage's weighted sum, which was the worst path of
run 2 (``current[279]`` to ``sum_weight[98]``, 17 cells, -125.9 ps).

=========================  =========  =========  ==============================================
Unit                       Endpoints  Worst      Worst path
=========================  =========  =========  ==============================================
``u_input``                156        -92.5 ps   ``sort1_key[9]`` to ``sort2_key[11]``, 13 cells
``u_patterns``             348        -90.6 ps   to ``pattern_rank[59]`` and slot metrics
``u_buffer_*`` (``ren_in``)  4        -84.3 ps   from ``sv_wb_ready[0]``, 12 cells
``u_output``               299        -75.8 ps   to ``read_slot[1]``
``u_select``               33         -43.8 ps   to ``order_weight[1]``
=========================  =========  =========  ==============================================

The sort network of the input stage and the pattern ranking each need a shorter stage.
``sv_wb_ready`` reaches the bank read enables and the output stage in the same cycle, so its
budget matters: the decoder's own unit timing assumed 150 ps of input delay on it, where the
placeholder gave 444 ps. Run 4 below takes the specification's boundary budgets.

Boundary budgets of the plan
----------------------------

Run 4 takes the boundary budgets that the specification now gives (every partition port
registered next to its pin; 320 ps outside an input and 440 ps outside an output, in place
of 444 ps for both) and its outline column of 235.872 um. The decoder RTL changed again
between runs 3 and 4, so part of the gain is the RTL's.

=============================  ===============  ===============
Figure                         Run 3            Run 4
=============================  ===============  ===============
Cells after synthesis          84,323           79,395
Flops                          11,496           13,020
SLVT share of cells            17.8%            10.1%
Die                            223.776 x 93.42  235.872 x 86.94
Utilization after placement    66%              66.3%
Setup WNS at placement         -92.5 ps         -5.7 ps
Setup TNS                      -27,554 ps       -15.1 ps
Failing endpoints              840              3
Worst path from an input       -84.3 ps         +37.6 ps
=============================  ===============  ===============

The three endpoints left are inside the output stage (``hit[459]``, -5.7 ps). Run 4 took
11.2 s for synthesis (0.8 GB), 1.1 s for the floorplan and 12.5 s for placement (0.96 GB).

Checks
------

``make check-floorplan-fec_decoder`` passes all eight checks on runs 2 to 4 (routing
layers, pin layers, bank orientations, utilization 66% against 64%, every pin on the south
edge, all flops scan flops, 16 chains under 1,500 flops).

``signoff run --early`` on the placed DEF ends SIGNOFF PARTIAL with ``lock``,
``placement``, ``exceptions``, ``constrained`` and ``sdc`` passed, when the configuration
gives the partition ports a ``[[timing.port]]`` entry (60% of the period, BUFx4 driver,
4 fF). Without that entry ``sdc`` fails on the missing port limits only; the first early
run also showed that an early ``-cell_check`` derate on the banks helps hold, so the banks
now get their 10% on cell delays alone. Nothing after placement (clock tree, routing, hold)
was run.
