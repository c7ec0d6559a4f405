Top level: setup timing at placement
====================================

The top (``fec_pool``) read a setup WNS of -53.1 ps at placement, with four failing
endpoints and -99.1 ps of TNS. That is beyond the -37 ps (5% of the 740.7 ps period) that
the specification allows a placed level, while every stage from the clock tree on met.
These runs take the routed partitions and their views as built, without a rebuild, so the
partitions are the same in every column below. The commands were
``make THREADS=8 place-fec_pool``, then ``make THREADS=8 final-fec_pool flat-timing``.

Failing paths at placement
--------------------------

=========================================  ==========  ===================================================
Endpoint                                   Slack (ps)  Path
=========================================  ==========  ===================================================
``out_data[11]``                           -53.1       egress pin register to its port
``u_egress.out_data[16]`` (D)              -23.8       ``rst_n`` through the reset bypass into the egress
``u_dispatcher.u_tracker.oldest[6][4]``    -14.4       inside the dispatcher
``u_egress.out_data[13]`` (D)              -7.8        as ``out_data[16]``
=========================================  ==========  ===================================================

The worst path is the egress pin register, not the reset. The ``out_data`` registers were
placed at x = 328 to 370 um, in the top band just above the window, where their logic cone
meets the window's egress pins, and their ports lie on the east edge at x = 516 um. That
leaves about 190 um of wire, which design repair had buffered for slew with ``BUFx2``
cells of 80 ps each. The output budget of 296 ps leaves 422.7 ps, and the path took
475.8 ps:

::

     2   75.1   75.1 v u_egress.out_data[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1   80.8  229.5 ^ load_slew2888/Y (BUFx2_ASAP7_75t_R)
     1   80.0  309.5 ^ load_slew2889/Y (BUFx2_ASAP7_75t_R)
     1   86.7  396.1 ^ rebuffer1692/Y (BUFx4_ASAP7_75t_R)
          0.3  475.8 ^ out_data[11] (out)
               -53.1   slack (VIOLATED)

The reset path enters at the west edge (y = 218 um), reaches ``u_reset.u_core_sync`` at
x = 144 um after 156 ps, and crosses another 190 um to the egress logic, where a dozen
cells follow because synthesis put the port reset near the head of the cone. It runs through
the ``rst_n`` input of the bypass mux, which synthesis merged into an ``OA222``. With
``test_mode`` low that input is masked (the cell reduces to the second stage's output),
but the timer doesn't resolve the reconvergence. The path still stands for a real one,
since the assertion through the second stage's clear arc (which the timer doesn't
propagate) has the same wires. The synchronizer already sits on the straight line from the
pin to the egress logic, so moving it would not shorten the path, and the pin's edge is
fixed by the floorplan check.

Not an artefact of ideal clocks
-------------------------------

We ran the clock tree stage on the old placement and read timing after the tree, before
its repair. It was worse, not better: -79.9 ps with 36 failing endpoints. The egress pin
registers sit behind the clock gate ``u_egress.u_out_gate`` and get 423 ps of latency, while
the output delay counts from the register at the mean arrival (366 ps), and pessimism
removal gives back only 34 ps. The reset path read -20.1 ps, about as at placement,
since its bound ignores clock latency. Only the setup repair after the tree brought these
paths to +33.3 ps, so the placement figure was that of an unrepaired netlist, and an ideal
clock estimate is, if anything, optimistic for the egress pins.

Fix
---

The top now runs the same setup repair at placement as after the tree
(``repair_timing -setup -setup_margin 0`` after the first legal placement, then legal
placement again). It resized 3,983 cells (1,331 up, 764 down, 1,888 threshold swaps),
swapped pins on 19, rebuilt 41 cones and added no buffer. Cell area rose by 35 um2. The
partitions skip it and keep the flow they were signed off with. We ran both
partitions' placement again with the changed script, and both DEFs came out identical.

Results
-------

==========================================  ====================  ==================
Figure                                      Before                After
==========================================  ====================  ==================
Setup WNS at placement                      -53.1 ps (4 failing)  +41.4 ps (0)
``out_data[11]`` at placement               -53.1 ps              +79.2 ps
Worst path from ``rst_n`` at placement      -23.8 ps              +86.7 ps
After the tree, before its repair           -79.9 ps (36)         +13.8 ps (0)
Clock tree stage, setup / hold              33.3 / 10.1 ps        32.4 / 10.1 ps
Global route, setup / hold (overflow)       18.4 / 10.9 ps (2)    52.0 / 11.0 ps (1)
Detailed route, setup / hold (router DRC)   21.7 / 12.3 ps (0)    66.2 / 12.1 ps (0)
Flat timing, func setup at SS / hold at FF  7.5 / 10.1 ps         7.5 / 10.1 ps
Cell area at placement                      106,826 um2           106,861 um2
SLVT share of the top's cells               7.9%                  11.3%
Placement run time                          4.2 s                 9.2 s
==========================================  ====================  ==================

The flat figures are set inside the partitions and did not move. On the routed top after
the change, sign-off's slack and electrical checks pass (``--only slack,electrical``, setup
+74.5 ps and hold +11.8 ps), as do its early checks on the placed DEF (lock, placement,
exceptions, constrained, sdc), and the equivalence to the RTL holds
(``make equiv-fec_pool``, 4.8 s).

Open
----

The port clock check (``make check-port-clocks``) fails before and after, on the stream
ports between decoders and window, whose outside share runs past its 320 ps: 17 misses
before and 22 after, the worst at 368.9 and 365.3 ps. The new tree reaches the partition
clock pins about 12 ps earlier at the slow corner, which moves ports across the limit in
both directions. A whole sign-off of the top was not run, and no sign-off ran on the old
layout for comparison. The partitions' own placed WNS (-7.5 and -18.6 ps) would likely gain
from the same repair, but they were not rebuilt with it.
