Whole sign-off runs: worst paths
================================

This record names the worst setup and hold path of each level in the whole sign-off runs
(Whole sign-off runs) and what limits it. All three levels meet timing in both modes at SS,
TT and FF, so nothing here is a failure. The paths are where the next picoseconds would
come from if the clock or the corners moved.

The top's paths are read from the timing reports of its run on the layout with the rows cut
clear of the sensor keep-out (``fec_pool.rec``, size, placement, power and timing with
``--record``, on the sources of commit b58a3e8; the release run ``fec_pool.full`` on
6a6b07b reads the same layout). The partitions' first whole runs (decoder on 1359e59,
window on c2fdb4b) had their report folders replaced by a repeat of the same runs on the
same GDS, so their paths are read from the repeat's timing step. Its worst slacks equal the
recorded ones (36.8 and 10.8 ps for the decoder, 16.6 and 8.7 ps for the window), so the
paths are the same.

=============  =====  ======  ========================================================  ==========
Level          Check  Corner  Worst path                                                Slack (ps)
=============  =====  ======  ========================================================  ==========
fec_decoder    setup  SS      ``g_decoder[0].u_chase.u_patterns.stage1_inverse[21]``    36.8
                              to ``u_patterns.stage2_k[20]``
fec_decoder    hold   FF      ``g_decoder[0].u_chase.u_output.wb_data[88]`` to          10.8
                              ``u_output.wb_data[19]`` (scan input)
fec_window     setup  SS      ``g_port[6].u_sequencer.write_later_pairs[6]`` to         16.6
                              ``g_port[0].u_sequencer.write_words[3]``
fec_window     hold   FF      ``g_port[6].u_write_buffer.g_entry[2].beat_q[3]`` to      8.7
                              ``g_entry[3].beat_q[79]`` (scan input)
fec_pool       setup  SS      ``u_dispatcher.beat_count[2]`` to                         21.9
                              ``u_dispatcher.u_tracker.in_flight[2][3]``
fec_pool       hold   FF      ``u_egress.held[27]`` to ``u_egress.chunk[11]``           10.1
                              (scan input)
=============  =====  ======  ========================================================  ==========

The shift mode adds nothing new. Its setup slack is over 3 ns at every level, and its hold
paths are the same as in ``func``.

Setup paths
-----------

**Decoder.** The path is the Galois-field step of the Chase pattern stage, eight cells with
two full adders (101 ps and 78 ps). What limits it is the launch flop more than the logic:
an RVT scan flop of drive 1 drives nine loads, so its output slews at 113 ps and takes
131 ps. The two flops also sit behind different clock gates (``u_gate_stage1`` and
``u_gate_stage2``), and the capture clock arrives 43 ps before the launch clock, of which
reconvergence gives back 15 ps::

  0.2791 ^ g_decoder[0].u_chase.u_patterns.stage1_inverse[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.4105 ^ g_decoder[0].u_chase.u_patterns.stage1_inverse[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  0.9764 ^ g_decoder[0].u_chase.u_patterns.stage2_k[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.0368   slack (MET)

**Window.** The path runs from one port sequencer's record of pending write-back pairs into
another port's choice of write words, 16 cells deep. It carries two wide nets (fanout 16 on
an ``AO21x2`` and 21 on a rebuffered inverter), which cost about 87 ps together. This is the
lane logic shared across the eight ports, so the path crosses the hub.

**Top.** The path runs from the dispatcher's beat counter into the tracker's in-flight
record of a port, the same search for the oldest pass that limited the previous layout
(``in_flight[7][3]`` to ``oldest[4][6]``, 16.1 ps). Its cells were not broken down for
this layout. With the rows cut clear of the sensor keep-out, placement gave the top's
logic slightly different spots, and the worst setup slack rose to 21.9 ps.

Hold paths
----------

All three worst hold paths are scan hops: the inverted output of one flop straight into the
scan input of its neighbour in the chain, with no cell between. They are timed in ``func``
too, because the scan multiplexer is inside the flop. The margin is the clock-to-output of
the launching flop (27 to 42 ps at FF) less the hold time and the 8 ps uncertainty, with
the skew between the two clock pins. In the window the two flops sit in different
write-buffer entries, each behind its own clock gate. In the decoder both hang on the same
leaf buffer, so the 10.8 ps is close to the floor of such a hop.

What would be tried next
------------------------

======================  ===========================================================================
Level, check            Next step
======================  ===========================================================================
Decoder, setup          Let repair upsize or swap the launching flop to LVT, or split its nine
                        loads, and bring the two gated clock branches of the pattern stage to the
                        same insertion.
Window, setup           Duplicate the fanout-21 term once for each group of ports, so that each
                        copy stays near its sequencers, before touching the RTL.
Top, setup              Balance the two leaves of the dispatcher's tree, or let repair use SLVT on
                        the tracker's compare chain (the top's SLVT share is 18.3% of 32%).
Every level, hold       Raise the hold margin of the flow's repair by a few picoseconds, which puts
                        a delay cell on the shortest scan hops only.
======================  ===========================================================================

None of these was tried. The paths into and out of the banks are estimates (typical-only
bank model derated by 10%), and none of the six paths above touches a bank or the sensor.
The top's paths are timed against the partitions' abstracts. Flat timing across both levels
(func setup 7.4 ps at SS, hold 10.0 ps at FF, flow build of commit f49fcb8) was not broken
down path by path here.
