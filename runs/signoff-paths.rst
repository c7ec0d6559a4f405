Whole sign-off runs: worst paths
================================

This record names the worst setup and hold path of each level in the release runs of
release 1.3 (Whole sign-off runs, all made by ``make signoff`` at commit 6c189f5 from an
empty build folder), read from each run's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` under ``build/signoff/LEVEL.full``). The partitions' runs read exactly the
figures of release 1.1's and 1.2's runs. All three levels meet timing in both
modes at SS, TT and FF, so nothing here is a failure.

=============  =====  ======  ======================================================================  ==========
Level          Check  Corner  Worst path                                                              Slack (ps)
=============  =====  ======  ======================================================================  ==========
fec_decoder    setup  SS      ``g_decoder[1].u_chase.u_output.hit[426]`` to ``sum_weight[54]``        29.3
fec_decoder    hold   FF      ``g_decoder[0].u_chase.u_output.current[17]`` to                        8.8
                              ``g_queue[2].stored[24]``
fec_window     setup  SS      ``g_port[2].u_sequencer.read_later_pairs[0]`` to                        27.8
                              ``g_port[1].u_sequencer.read_first_pairs[7]``
fec_window     hold   FF      ``g_port[3].u_write_buffer.g_entry[1].beat_q[18]`` to                   8.2
                              ``g_port[2].u_write_buffer.g_entry[4].beat_q[9]``
fec_pool       setup  SS      ``u_dispatcher.u_tracker.in_flight[2][2]`` to                          16.5
                              ``u_dispatcher.u_tracker.oldest[1][4]``
fec_pool       hold   FF      ``u_egress_stage.out_control`` to ``turnaround_q[2]``                  9.2
=============  =====  ======  ======================================================================  ==========

Shift mode's worst hold paths at FF are the same paths with the same slack at every level,
and its setup slack is over 2.5 ns. The partitions' worst setup paths are inside their
Chase decoders and sequencers, not at their ports: the flow's final stage read the decoder's
write-back outputs as its worst (+2.4 ps), with the port registers clocked 66 ps after the
partition's mean, and sign-off's extraction reads them better (run record Port registers at
the partition pins). At the top of release 1.3, laid out again from the RTL with the
status fix, the dispatcher's tracker sets the setup limit, as in release 1.1's runs
(+39.9 ps there), and the egress stage's control bit into the turnaround register sets the
hold limit. Release 1.2's ECO had set them at +15.6 ps (``u_ingress.beat_first`` to
``u_dispatcher.withheld_count[0]``) and +7.2 ps (along the scan chain through its new
registers).

Not read here: the paths behind each worst one, and the TT corner.
