Window partition: first synthesis and placement
================================================

The window partition (``fec_window``) was synthesized at the slow corner and placed with
the same stages and timing settings as the decoder (``make place-fec_window``, 8 threads).
Its outline keeps the plan's height of 77.76 um, with the 16 banks upright in two rows of
four mirrored pairs whose pin edges face a vertical channel, and its width follows from the
cell area at 56%.

The first run showed that the window RTL of that time did not fit the plan: 76,071 cells
gave a window 440 um wide, where the middle row has room for about 285 um, and 25,773
flops needed at least 18 chains where the window has 12 scan ports::

  floorplan: cells 14796.9 um2, banks 3745.3 um2, die 440.208 x 77.760 um
  FAIL chains: 12 of 12 chains stitched, lengths 2147 2148 ... , at most 1500

Both were reported for the window RTL and the specification. The second run is on the reworked RTL,
with nothing changed in the flow.

Results
-------

=============================  ==================  ==================  ==================
Figure                         Plan                Run 1               Run 2
=============================  ==================  ==================  ==================
Cells after synthesis          40,000 (estimate)   76,071              39,665
Flops                          about 12,000        25,773              12,694
SLVT share of cells            at most 32%         5.5%                (not counted)
Outline                        245 x 78 um         440.208 x 77.76 um  269.568 x 77.76 um
Utilization after placement    56%                 60.8%               60.0%
Chains of at most 1,500 flops  12                  12 of 2,148         12 of 1,057 or 1,058
Setup WNS at placement                             -283.5 ps           -158.0 ps
Setup TNS                                          -650,147 ps         -66,033 ps
Failing endpoints                                  6,362               1,323
=============================  ==================  ==================  ==================

Run 1 took 14.1 s for synthesis (0.9 GB), 3.3 s for the floorplan and 36.9 s for placement
(1.1 GB). The floorplan check passes all eight items on run 2.

Long paths for the RTL (run 2)
------------------------------

===============================  =========  =========  ========================================
Unit                             Endpoints  Worst      Worst path
===============================  =========  =========  ========================================
``g_port[*].u_sequencer``        739        -158.0 ps  from ``rst_n``, 10 cells
``u_ingress``                    43         -140.5 ps  from ``rst_n``, 12 cells
``u_status``                     29         -140.1 ps  ``status_turnaround[5]`` to ``[2]``, 25 cells
``g_bank[*].u_arbiter``          471        -106.4 ps  round-robin pointers
``u_egress``                     6          -82.6 ps   to ``egr_first``
outputs (``pass_done`` and more)  34        -47.2 ps   port registers to the pins
===============================  =========  =========  ========================================

``rst_n`` is a synchronous reset that reaches every register of the partition in one cycle
with the placeholder input budget of 60% (444 ps). It needs registered copies near the units
inside the window, or a small input budget from the top's last reset stage in the boundary
budgets of the specification. The largest-turnaround figure of ``u_status`` is 25 cells deep
and needs a pipeline stage; the arbiters' round-robin pointers miss by about 100 ps.

Plan outline and budgets
------------------------

Run 3 follows the floorplan that the specification now gives: the banks in four groups of
two columns (two groups at each end, each column with a bank at the north and one at the
south edge, the west column mirrored so that both pin edges face the 11 um group channel),
the hub between the groups under the decoders' pin fields, and the boundary budgets of
320 ps outside an input and 440 ps outside an output.

=============================  ==================  ==================
Figure                         Run 2               Run 3
=============================  ==================  ==================
Cells after synthesis          39,665              39,708
Flops                          12,694              12,702
SLVT share of cells            (not counted)       9.1%
Outline                        269.568 x 77.76 um  269.568 x 77.76 um
Utilization after placement    60.0%               59.7%
Setup WNS at placement         -158.0 ps           -131.9 ps
Setup TNS                      -66,033 ps          -1,008 ps
Failing endpoints              1,323               10
=============================  ==================  ==================

The paths from ``rst_n`` and the write-back inputs now meet. Eight of the ten failing
endpoints are the sequencers' turnaround counters (``done_record[1]`` to ``turnaround[0]``,
15 cells, -131.9 ps), and two are arbiter flags at -5.5 ps. Run 3 took 7.8 s for synthesis,
2.0 s for the floorplan and 10.9 s for placement (0.72 GB). The floorplan check passes.

Not checked: hold, the clock tree and routing.
