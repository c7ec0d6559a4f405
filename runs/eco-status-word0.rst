Release 1.2: status word 0 fixed by a functional ECO
====================================================

The ECO's scripts, patches and sign-off configuration named below stand at release 1.2's
commit ab287a3. From release 1.3 the fix is in the RTL and they are no longer in the tree.

Release 1.1 gave the wrong status word 0 at beat 3 of a leaving block whose arriving
block was closed after 4 or 5 beats: the copy for the leaving block was taken 6 cycles
after the arriving block's first beat, when one or two later arrivals had already
replaced the sample. The fix and its reasons are in ``eco/short5/note.rst``. Only the
top level changes, so release 1.2 is release 1.1 with the top's final database patched
(``make eco-final``). The partitions are release 1.1's, reused from the same build.

How the ECO is made
-------------------

``scripts/eco_patch.py`` compares the netlist of the patched RTL, synthesised with the
released script, against release 1.1's. Registers keep their names in both. The registers
that the new netlist adds are the changed logic's new state (44: the two copies of the 19
live bits of word 0, the 4-bit record of first beats and the 2 select bits). A released
register whose next state reads an added register is reconnected (19: bits 28 to 10 of
``leaving_words``). The fan-in cones of those 63 registers are copied gate for gate from
the new netlist down to register outputs and ports, which the routed database holds under
the same names. Synthesis re-optimised the whole top, so 1,851 registers had a cone of a
different shape in the new netlist; their logic is the same, and only the 63 are touched.

``flow/eco_patch.tcl`` applies the table to release 1.1's final database:

- Every new cell is given the mean place of the released cells that its nets reach.
- A gate that drives nothing but D pins of added registers takes the nearest spare of its
  function within 80 um from the flow's spare table, with its dont_touch cleared and its
  inputs taken off the cluster's tie net. These are the inverters of the two copies of
  word 0, whose paths run from register to register on the status clock.
- Every other gate and every new register is a new cell. The new registers are scan
  flops (``SDFHx1``) that take the scan enable of the nearest released scan flop, and they
  are stitched as one stretch into the scan chain of the nearest released flop. Each joins
  the leaf of its clock's tree (the status gate's clock, or ``clk``) whose nearest sink is
  closest to it, among the leaves that have fewer sinks than the fullest leaf of that tree.
- The old fan-in cones of the reconnected registers are swept where nothing else reads
  them.
- The new cells are legalised with every other cell locked, the wires of every touched net
  are destroyed and routed again incrementally, and fill comes back.

The flow's own ECO stage then repairs slew and setup and hold in shift and func on the
extracted wires (``flow/eco.tcl``), and the final stage, the timing sessions and the GDS
follow as for any build. ``scripts/eco_except.py`` lists the released cells that the ECO
removed or moved for the [frozen] table of ``signoff/fec_pool_eco.toml``.

First tries
-----------

The first patch (43 registers, the select decoded from the 5-bit record in logic) was run
on the release build of 1.1 (flow build of commit a11b535) at eight threads:

- All 34 copies of word 0 went on the leaf whose driver was nearest. The largest clock pin
  slew at TT became 61.5 ps, over the 60 ps that sign-off allows in ASAP7. Leaves were then
  taken only while they had fewer sinks than the fullest leaf of the tree, which spread the
  copies over nine leaves and brought the slew down to 51.8 ps.
- With spares within 40 um, one spare was used. Within 80 um, nine were (eight inverters
  and a NOR2), and the flow's final setup slack fell from +31.1 ps to +11.3 ps.

The same patch on a build of the top at four threads, as CI builds it, missed setup by
88.1 ps after the repair::

  u_egress.recent_first[3]$_SDFF_PP0_/CLK   439.9  launch clock
  eco_short5_gate52/Y ... eco_short5_gate49/Y        select decoded in four gates
  spare_16_0/Y (NAND2x1)                     835.1  a spare on the select path
  eco_short5_gate68/Y (OA332x1)              989.9
  load_slew16273 ... load_slew16288          1161.7  three buffers on the way to a far spare
  spare_5_5/Y (INVx2)                        1196.1
  u_egress.leaving_words[16]$_DFF_P_/D       1197.5  required 1109.4, slack -88.1 ps

Three changes followed, all in this release's sources. The two select bits became
registers, counted a cycle ahead from a 4-bit record (44 registers in all), so that the
select path starts at a register. Spares are taken only by gates that drive added
registers alone. A new register joins the leaf with room whose nearest sink is closest to
it, rather than the leaf whose driver is nearest. On the four-thread build the ECO then
closed at +18.8 ps setup and +8.5 ps hold in the flow, with 54.0 ps of clock pin slew at
TT, and sign-off read +15.6 ps and +7.2 ps (``fec_pool_eco.rec``, the run that recorded
the top's figures in ``runs/signoff.csv``).

Release build
-------------

``make -j 3 signoff THREADS=4 SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10`` at commit ab287a3, from an
empty build folder, made the ECO on release 1.1's top as rebuilt there at four threads. Its
route stage and its ECO gave the same figures as the four-thread trial above. The patch
stage logged::

  ECO PATCH: 44 registers added, 19 reconnected, 93 gates copied (1 AND5x1, 1 AO32x1,
    62 INVx1, 1 INVx5, 1 MAJx2, 1 NAND2x1, 5 NOR2x1, 1 OA211x2, 19 OA332x1, 1 OR2x2)
  eco patch: 132 cells added, 5 spares used, 19 registers reconnected, 30 cells removed
  eco patch: new cells placed at most 72.6 um from their places
  eco patch: 219 nets routed again

The five spares are inverters of the copies (``spare_16_4``, ``spare_16_5``, ``spare_4_4``,
``spare_4_5`` and ``spare_5_4``). The 44 registers were stitched into chain 77 after
``u_egress.status_words[13]``, which grew from 737 to 781 flops, and they joined 11 leaves
of the two trees, at most 8 on one. The new cells stand between x = 207.7 and 327.9 um and
y = 99.1 and 199.3 um, in the channels south and north of the window, next to the egress
logic. The repair after it made 107 changes (93 buffers added, 14 cells resized or moved).

Sign-off's [frozen] check on the top, against release 1.1's final DEF of the same build,
counts 225 cells added (the ECO's 132 and the repair's 93), 30 removed, 1 resized, 2 moved
and 370 nets rerouted. A comparison of the two final DEFs finds 110 nets whose wires
changed, 230 new nets and 30 removed. The changed and new nets have wires on M1 to M7
(M1 340, M2 340, M3 329, M4 260, M5 161, M6 113, M7 39 nets), and the base layers changed
where cells were added, so the ECO is not metal-only. The README's layout picture shows no
change at its scale.

Before and after
~~~~~~~~~~~~~~~~

"Flow" is the flow's final stage at SS and FF, and "sign-off" the whole run under the
release bars. Release 1.1's top on this build was not signed off again. Its own release run
(flow build of commit a11b535, made at other thread counts) is given for comparison.

==================================  =====================  ================  =====================
Figure                              1.1, a11b535 build     1.1, this build   1.2 (ECO)
==================================  =====================  ================  =====================
Flow setup / hold, func (ps)        +31.6 / +12.7          +26.5 / +12.2     +18.8 / +8.5
Flow setup / hold, shift (ps)       +2,867.1 / +12.7       +2,696.2 / +12.2  +2,695.0 / +8.5
Largest clock pin slew, TT (ps)     34.5                   31.9              54.0 (sign-off 51.9)
Sign-off setup / hold (ps)          +39.9 / +12.4          not run           +15.6 / +7.2
Sign-off power (mW)                 155.4                  not run           155.6
Drop VDD / VSS / VDD_SENSOR (%)     1.001 / 1.265 / 0.275  not run           1.041 / 1.265 / 0.275
Router violations                   0                      0                 0
DRC and LVS                         pass                   not run           pass
Flat timing func SS / FF hold (ps)  +6.1 / +10.0           not run           +6.1 / +8.5
Mutants caught, all / control       27 / 17                not run           27 / 17
==================================  =====================  ================  =====================

The worst setup path of the top is now ``u_ingress.beat_first`` to
``u_dispatcher.withheld_count[0]`` (+15.6 ps), since ``beat_first`` also feeds the new record
of first beats. The worst hold path is the scan chain from ``u_egress.earlier_word0[23]`` to
``u_egress.two_arrivals`` at FF (+7.2 ps), where the new stretch of the chain passes from
the status gate's clock to ``clk``. Flat timing's worst paths are inside the partitions and
did not move.

At the boundaries the partitions are unchanged. The decoders' flow margin at their
write-back outputs is still +2.4 ps at the flow's final stage. The top's tree on this build
differs from the a11b535 build's, and the window's clock pin now lies 17.4 ps from the
latency that its budgets assume at SS and 12.1 ps at FF (limit 37.0 ps, so 19.6 ps to spare,
against 4.5 ps on the a11b535 build). The port check fails on one input on this build, in
release 1.1's rebuilt top and in release 1.2 alike: ``u_window/pass_scale[0]`` takes
328.1 ps of its 320 ps outside at SS, from ``u_dispatcher.command_scale[0]``. The path
itself has 112 ps of slack, and the top's flow holds the paths into the partitions to the
partitions' timing views, not to the budgets, so the flow did not repair it. It stands in
the pending list.

Not checked here: the floorplan check on the ECO's database, which ran for over ten minutes
on the routed DEF and was stopped (the placed floorplan of the same build passes, and
sign-off's [frozen] check finds ports, pins, pin order and outline unchanged).
