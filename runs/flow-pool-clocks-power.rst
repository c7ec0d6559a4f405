Top level: clock skew, scan enable and the partitions' power
============================================================

The top's own final timing reported a clock skew of 333 ps, between the partitions' clock pins
at about 80 ps and the top's registers at up to 420 ps::

  network latency u_decoder_1/clk                                 81.4
  network latency u_dispatcher.record_start[32]$_DFFE_PP_/CLK            417.7
                                                                336.3 skew

Clock skew
----------

The figure compares a partition's clock pin with the top's registers, and the partition's own
tree adds about 270 ps behind that pin, so it says nothing about the registers that talk
across a boundary. In the flat run across both levels (``make flat-timing``, the routed
netlists and parasitics of every level) the arrivals at the slow corner are:

=====================  ==========  =========  =========  =========
Registers (``clk``)    Count       Min (ps)   Mean (ps)  Max (ps)
=====================  ==========  =========  =========  =========
top                    2,950       390        412        418
``u_decoder_0`` to 3   13,568 each 384        398 to 404 415
``u_window``           12,934      371        385        409
window banks           16          331        344        365
=====================  ==========  =========  =========  =========

The top's
tree, entering at the north center, already balances its registers to the partitions'
internal latency, and the banks are one buffer early on purpose. Sign-off's clocks check
on the top passed all 13 items: clock skew 29.5 ps over the top's own registers, port
register skew 13.7 ps at SS (at most 37 ps), clock pin slew 33.5 ps at TT (at most 60). So
the tree was left as it is.

Pins and scan enable
--------------------

The routed top has ``clk`` on the north edge at x = 258.1 um (the center channel), all 81
``scan_in``, 81 ``scan_out``, ``scan_en`` and ``test_mode`` on the south edge between
x = 252.6 and 263.6 um, ingress and the resets on the west and egress on the east. The
scan enable tree at the top had the same blind spot as in the window (see the window
electrical record) and is repaired the same way; with the held ports free the final stage
reports 0 pins over their slew or load limit at every level, and sign-off's electrical
check on the top passed.

Partitions' power at the top's drop check
-----------------------------------------

The sign-off command counts each copy of a hardened partition with the power of that
partition's own sign-off run, when it finds one on the same GDS (under ``build/signoff/``,
beside the top's own output, or at the macro's ``report``) and the partition's Liberty view
has no internal power of its own, which holds for our views. That power is drawn at the
partition's supply pins, its M6 straps, where the top's M7 straps meet them, so the top's
drop check sees the partitions' current and the drop inside each partition is its own
check (1% each, 2% at the top). The top's configuration now gives the bumps as the supply
sources (``[power]`` of the top's sign-off file, written from the final stage's bump list).
Without a partition run on the same GDS the command notes that the partitions' power is
only what their views state, and the top's drop leaves them out. A run with ``--only`` that
reads no GDS (electrical, slack, power and ir, say) records no digest of it, so the top cannot
match such a run, and only a whole partition run counts. For the figures below we therefore
gave the top the partitions' measured power as ``power.macro_mw`` in a scratch copy of its
configuration (23.16 mW a decoder, 52.62 mW for the window, from their own power checks on
the same layouts). The committed configuration leaves it to the partitions' whole runs.

Top drop
--------

The top's drop check fails, and the partitions' current is most of the reason:

=================================  =================  =================  =================
Run (``--only power,ir``)          Power (mW)         drop/VDD           drop/VSS
=================================  =================  =================  =================
top cells only (flow2 build)       8.6                3.59 %             3.91 %
with the partitions (flow3 build)  153.8              5.66 %             6.02 %
=================================  =================  =================  =================

Without the partitions the worst point was a cluster of top cells at (229.6, 215.2) um, in
the top band over the stretch of decoder 0's pin field, where the grid lays no M5 strap (to
keep clear of the stream wires) and the rails run 20 um or more to the nearest one. With
them it is the window itself, 39.6 mV at its pins (52.6 mW in 221 x 95 um, about 2.5 W/mm2),
then the east decoders at 24 mV and the top band at 23 mV. The top's limit is 2%.

We tried the first cause in the floorplan stage: no cells and no taps over the stretches
without M5 straps (``build/layout/flow4``). That build routed with 0 router violations, but its
global route overflow rose from 2 to 2,697 before repair and sign-off's setup missed by
1.6 ps at SS on two top paths (``u_ingress.beat_index[1]`` to
``u_dispatcher.withheld_count[6]``), so the change was taken out again and the committed
floorplan is the one of ``build/layout/flow3``. The second needs a stronger top mesh over the window:
wider M8 and M9 straps, straps between the bumps, or bumps at a closer pitch. The current mesh
(1.6 um straps on a 40 um pitch) was sized without the partitions' current.

Not run here: the top's whole sign-off, its DRC and LVS.
