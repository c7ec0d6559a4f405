Decoder partition: long paths at placement
==========================================

The first placement of ``fec_decoder`` missed the 740.7 ps clock by 125.9 ps at the slow
corner (scan flops, clock gates, 5% derates and 22 ps uncertainty in, ideal clocks). Every
one of its worst endpoints was a lane weight of the output stage::

  g_decoder[1].u_chase.u_output.sum_weight[98]$_DFF_P_/D   685.77  811.63 -125.86 (VIOLATED)
  g_decoder[1].u_chase.u_output.sum_weight[149]$_DFF_P_/D  685.75  802.28 -116.53 (VIOLATED)

Behind those 318 endpoints the report showed most other stages of the Chase core failing as
well: the second and third sorting stages of the least reliable positions, the 15-input count
that ranked the patterns, the error elements of the pattern unit and their magnitude lookups,
the weights of the selection stage, and every path from ``sv_wb_ready``. The core is exactly
16 cycles long with no spare stage, so each fix below restructures the logic inside its own
cycle. The decoder's behaviour is unchanged, bit for bit and cycle for cycle.

Causes and fixes
----------------

Output stage. The weight of a lane compared 32 error elements (16 ranks, two each) against
the lane's element, picked the first rank that differs and then applied the special positions
through a chain of five muxes, all in one cycle after an error register that drove every
lane. The lane matches of a beat are now found in the cycle that issues the beat and kept in a
512-bit register. The special positions are settled from registers alone and replace the
rank's weight at the last gate.

``sv_wb_ready``. It stalled the issue logic, the bank read enable and three clock gates in the
cycle it arrived. A skid register behind the output register now takes the one beat that is on
its way when ready falls, and every stage before it stalls on that register's valid bit, so
``sv_wb_ready`` only reaches the output and skid registers and their two clock gates. The
beat and slot numbers of the input stage count registered beats, so ``sv_rd_valid`` and
``sv_rd_last`` reach only the input register and its clock gate.

Least reliable positions. The merges counted, for each item, the items of the other lists
ahead of it with adders. Every input list is sorted, so each of those counts reads off a
thermometer of comparisons, and the places are now decoded one-hot from the thermometers
(``chase_merge_lists``). The key registers have a second copy for the comparisons on their
own side. The running merge carries each candidate's element and its cube from position
tables, so the pattern unit takes the flips of S1 and S3 from registers.

Pattern unit. Stage 2 now keeps k and the matrix of the linear map k to X1 (s1 times the
columns of the root map), so stage 3 forms X1 with one level of AND and XOR instead of a full
multiplication, and matches X1 against each flip and each flip plus s1. The magnitude lookups
of stage 4 start from the low half of each error element, registered one-hot in two copies.
The two halves of the s1^-3 table read their own copies of the S1 register.

Ranking and selection. The 15-input count is gone. Each group of four patterns is merged into
a sorted list in the cycle after it is stored, the twelve held entries forming a thermometer,
so the list is complete one cycle after the last group, where the ranks used to be. The
selection logic reads the list in rank order and writes the record queue in the same cycle,
without its own registers. The difference M - M0 is saturated from its low half and its
overflow found side by side, the weights are scaled by a table of the 16 products that the
scaling fills early, and the weights of the special positions are scaled when a record starts.

Results
-------

The first column is the flow's first placement, which still had 60% of the period as the
budget of every port. The other two were run one after the other on the same flow and
constraints (320 ps outside the inputs, 440 ps outside the outputs), the original RTL from
its commit and the RTL of this change, each with ``make place-fec_decoder THREADS=4`` into a
build folder of its own (``FLOW_BUILD``), the original through ``RTL_ROOT``.

==================================  ===================  ===================  ===================
Figure                              First placement      Original RTL         This change
==================================  ===================  ===================  ===================
Setup WNS                           -125.9 ps            -65.3 ps             +3.8 ps
Setup TNS                           -30,315 ps           -4,338 ps            0 ps
Failing endpoints                   870                  404                  0
Worst path inside                   -125.9 ps            -65.3 ps             +3.8 ps
Worst path from an input            -83.2 ps             -28.4 ps             +38.4 ps
Worst path to an output             +29.3 ps             +31.2 ps             +25.1 ps
Cells after synthesis               85,949               84,143               77,521
Flops                               11,792               11,496               13,568
Cell area after synthesis (um2)     12,284               12,032               11,762
Die (um)                            223.8 x 93.4         235.9 x 88.6         235.9 x 88.0
==================================  ===================  ===================  ===================

The original RTL's worst endpoints on the current flow were the running merge of the sort
(``least_element``, -65.3 ps, 50 endpoints), the weights of the selection stage
(``order_weight``, -35.5 ps, 120 endpoints) and the lane weights (-26.9 ps, 320 endpoints).
After the change the closest groups are stage 3 of the pattern unit (+3.8 ps) and its s1^-3
table (+8.7 ps), and nine endpoints lie within 20 ps. Per decoder the cells fell from 42,100
to 38,800, while the flops grew by about 1,000 (lane matches 512, pattern matrices 256, the
one-hot lookup selects, key copies and the skid register, less the selection registers).

A synthesis, floorplan and placement took about 26 s on 4 threads. Nine placements were
made while the RTL changed; the same netlist always placed the same, but small RTL changes
moved single groups by 20 to 50 ps (this stage has no timing repair), so the last margins are
small. The flow's port budgets, pin order and design repair options also changed during the
series, which is why only the last two columns are compared directly.

What was run and what was not
-----------------------------

After every change the unit bench of ``tests/unit/decoder/`` passed unchanged in the four-state
simulator and in Verilator: three vector sets from the reference model, each with no gaps,
gaps, and ready at 70%, 50% and 30%, with the latency held at exactly 16 cycles where nothing
stalls. Eight more vector seeds passed in Verilator. The top-level testbench printed the same
lines in all 12 of its runs with the original and the changed decoder RTL, apart from the
simulator's run-time summary (six of its runs fail in both, outside the decoder). Clock trees,
routing, hold and the sign-off checks were not run on this RTL. ``signoff run
signoff/fec_decoder.toml --only design,bench`` passes ``design`` but its bench does not build,
because the configuration lacks the sensor's model.
