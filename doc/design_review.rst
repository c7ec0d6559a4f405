Design review
=============

The architecture plan was reviewed before design work, and a second review worked further
cases through the plan. Each row gives the failing case, how serious it is, what the
specification now does about it, and the test run (by its testbench name) or flow run that
covers it. The test runs are described in the specification, section Test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two codewords share a whole word of 16 values, so three errors in one shared word
       defeat both, where bit-interleaved codes share one bit.
     - high
     - None possible: the banks and decoders move whole words. Both codes are defined at
       word granularity and the cost is stated.
     - Model check that every pattern of up to two errors a codeword is corrected;
       ``test=modes`` (three errors in one shared word, outcome from the model).
   * - 2
     - Counting four passes a port from command to last write-back gives 0.64 to 0.84
       passes a cycle against 0.75.
     - high
     - Credits count only the decoder's occupancy (31 cycles a pass). The port takes a
       command when a credit is forecast to be free as beat 0 arrives, and drops and
       rereads beat 0 if four passes are still inside. Word conflicts are tracked by the
       dispatcher without a limit.
     - Throughput study (0.75 at full rate, for the earlier read-ahead port); window unit
       bench schedule run (0.750); ``test=workload`` (no skipped pass, 75% occupancy on
       every decoder).
   * - 3
     - After reset the first blocks read slots never written, so results are unknown in
       simulation and depend on old contents in silicon.
     - high
     - A valid bit per slot, and no pass for a codeword that touches an invalid slot,
       because 128 values of magnitude zero let the decoder pick a wrong codeword at no
       cost and spoil the blocks after it. An invalid slot gives no egress, and as a guard
       its reads return magnitude zero and its write-backs are dropped.
     - Model test of a noisy stream that runs on through a core reset and leaves clean
       (it fails with the passes allowed); ``test=reset_core``, ``test=reset_min``;
       gate-level runs from random starts.
   * - 4
     - A mode, scaling or pass count change reaches passes in flight at points set by
       contention, so results depend on timing; too many passes overload the pool.
     - high
     - Settings latched per block at its first beat, scaling carried by each pass,
       codewords across a mode change withheld and counted, pass counts above
       ``MAX_PASSES`` rejected.
     - ``test=modes``, ``test=config``.
   * - 5
     - At full rate no egress beat is free, so status and sensor words never leave.
     - high
     - Egress sends 56 data beats a block and 8 status words at fixed positions.
     - ``test=workload`` (status words received while ``coded_gbps`` is at least 43.2).
   * - 6
     - A reset of one domain alone gives a spurious, stale or mislabelled reading and an
       unrequested select load.
     - high
     - Both ends of each handshake cleared by either reset; each reading carries the select
       of its own conversion; one request held until acknowledged, later ones collapse. The
       first reading comes within 29 ``sensor_clk`` cycles of the enable or the reset, so a
       lost reading can be told from a late one.
     - ``test=sensor``, ``test=reset_sensor``, ``test=reset_transfer``; the sensor unit
       bench (first-reading latency at several phases).
   * - 7
     - Banks two to a column in a 78 um window overload the crossbar cut.
     - high
     - Replaced by the fix of the second review's case 3 (four bank groups around a central
       hub, at most 1,136 bank nets on 2,031 tracks).
     - Window global route with no overflow, congestion map in its run record.
   * - 8
     - The turnaround table left out the write request, grant and bank write.
     - medium
     - Table redone: 40 cycles with the decoder's 16 cycles at its ports and a 7-cycle
       write path, 4 cycles under the limit.
     - ``test=uncontended`` (``FIGURE turnaround_cycles``, expected 40).
   * - 9
     - 522 stream pins in 49 um on M5 alone are too dense, and unsnapped origins put pins
       off the top's tracks.
     - medium
     - 530 pins in 40 um on M3 and M5 (27%); every partition origin snapped to the track
       grid.
     - Top-level placement and routing with straight crossings; the pin-side check.
   * - 10
     - About 20,000 and 12,000 flip-flops do not fit eight chains of 1,500.
     - medium
     - 16 chains a decoder partition, 12 in the window, 4 and 1 at the top (81 ports).
     - Scan shift simulation through every chain, with chain lengths.
   * - 11
     - The kit's bank view charges its own clock power on top of the stated 1.1 mW, about
       8.4 mW a bank.
     - medium
     - Sign-off reads a bank view with the kit's internal and leakage power removed; the
       sensor view carries no power of its own.
     - Power run with 1.1 mW a bank and 1.05 mW for the sensor in its per-instance report.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Held?
     - What the specification now does
     - Covered by
   * - 1
     - Eight ports choosing banks freely reach only about 2.3 passes a codeword.
     - Held for the plan, which did not control bank order.
     - Every access is to a bank pair, passes visit pairs in cyclic order, and continuing
       beats outrank first beats, so passes keep fixed lanes. The schedules start passes
       so that seven lanes carry them. The study gives 0.75 passes a cycle in both modes
       with no skip, and 0.82 to 0.84 with every pass eligible.
     - Throughput study; ``test=workload``; ``test=contention``.
   * - 2
     - A write-back delayed by contention lands in a slot already reused by a new block,
       and nothing is counted.
     - Held.
     - A pass not issued 32 beats after its step is skipped and counted. Passes have at
       least 100 beats to their deadline and take at most 49 cycles at full rate (68
       allowed). The window drops and counts any write-back whose word egress has read or
       whose slot has taken two blocks since its command, so a late write never lands.
     - Throughput study (no late write, also with 10% gaps); ``test=contention`` and
       ``test=workload`` (skipped and late counts 0); ``test=config`` (exact skips after a
       short block).
   * - 3
     - The banks lie at 90 degrees to fit the window, which a FinFET process forbids.
     - Held.
     - Banks stand upright (R0 and MY only) in four groups of two columns, each pair of
       columns facing its own channel, around a central hub under the pin fields. The
       window is 221 x 95 um, and the sensor moved to a top band between the north
       decoders and the window (die 516 x 325 um).
     - Floorplan check of macro orientation; window global route.
   * - 4
     - The top-level drop analysis draws no current for the five hardened partitions, so
       the 3% total is never checked.
     - Held.
     - Each partition counts at the top with the power of its own whole sign-off run on
       the same GDS, drawn at its M6 supply pins, and the top's supplies are its bumps.
       The top's mesh was reworked for the window's current (M7 pairs every 2.7 um, M8 and
       M9 straps every 8 um), and the top's cells were kept off the decoders' pin fields,
       where no M5 strap can stand. The top now drops 1.01% on VDD and 1.28% on VSS against
       its 2%.
     - Top-level static drop run (sign-off's ir check on the top), and the IR split
       check across the levels (``scripts/check_ir_split.py``).
   * - 5
     - A foreign reset asserted asynchronously reaches running registers of the other
       domain inside their setup window.
     - Held.
     - Each domain takes the other's reset through its own ``reset_sync`` followed by a
       ``sync_cell``. The minimum lengths (4 ``sensor_clk`` cycles for each reset) include
       those edges.
     - ``test=reset_transfer``, ``test=reset_min``; the clock-domain crossing check.
   * - 6
     - After a sensor-only reset the sensor stays off although the configuration says
       enabled.
     - Held.
     - The core sends its current enable and select again when either reset ends.
     - ``test=reset_sensor`` (readings resume with no configuration packet).

Changes not yet reviewed
------------------------

Writing the specification changed the architecture in four places, and these changes
have not been through a review yet: the OFEC mapping takes all older words from block
``n-2``, the decoder's 16 cycles are counted at its ports with two pipeline registers added
to the window's write path, the decoder credit is forecast when the port takes a command
and checked again at beat 0, and the floorplan moved the sensor to a top band and grew the
die to 494 x 305 um. Later work added two more: a codeword that touches a block not in the
window gets no pass, and the ingress and egress port registers take the core reset from
its registered stages, so egress is zero from the third edge of a core reset.
