Tevelar-FEC specification
=========================

Tevelar-FEC is one of the twelve soft-decision decoder pools of the metro coherent DSP. It
takes the 128-bit soft-value stream from the equalizer, decodes it with iterative passes of
an extended BCH(256,239) component code arranged as a staircase or an OFEC code, and sends
the hard decisions of the information bits to the deframer. It is built in ASAP7 for
1.35 GHz (740.7 ps) at the slow corner, as a top level (``fec_pool``) with four decoder
partitions (``fec_decoder``), one window partition (``fec_window``), 32 SRAMs
(``fakeregfile_64x64``) and the thermal sensor macro.

Everything seen at the ports and registers is specified in the interface document
(Tevelar-FEC interface). This page explains the design and derives its sizes and margins.

Rates and sizing
----------------

A block is 2,048 soft values, sent as 64 beats of 32, so at 1.35 GHz the pool takes 43.2
Gb/s coded. Each block brings 16 new codewords, so the pool must start 0.25 codewords a
cycle. A pass streams the 256 values of one codeword through a decoder in 8 beats, so one
decoder makes a pass every 8 cycles and the eight decoders of the planned sizing make one a
cycle. Three passes a codeword need 0.75 passes a cycle, a decoder load of 75%.

==============================  ================================  ================================
Figure                          ``DECODERS_PER_PARTITION`` = 2    ``DECODERS_PER_PARTITION`` = 1
==============================  ================================  ================================
Decoders (window ports used)    8                                 4
Passes a codeword               3 (``MAX_PASSES``)                2
Decoder load at full rate       75%                               100%
Cells (estimate)                340,000                           about 210,000
==============================  ================================  ================================

The window always has 8 ports, and decoder partition k sits on ports 2k and 2k+1. At one
decoder a partition only ports 0, 2, 4 and 6 are connected, the write-back inputs of the
others are tied low, and the dispatcher uses only the connected ports. A port's write-back
buffer holds 6 beats at two decoders a partition and 10 at one (``WRITE_BACK_ENTRIES``). At
full load a decoder has no spare cycle, so there a lost write grant can fill the buffer and
stall the decoder's output. The port's credit forecast therefore counts a pass as leaving,
at one decoder a partition, only while the buffer can take all the beats that the pass
still returns without a write grant; beat 0 of the next pass then always finds a free credit
and no pass is read twice. The buffer is the 6 beats of the write path at one beat a cycle
plus the 4 beats that the forecast may have to hold.

Data flow
---------

Ingress beats enter at the west edge and are registered at the pins. Configuration beats go
to the configuration decoder, and soft-value beats travel through two register stages to
the window, which writes block n into slot ``n mod 8``. For each step of four ingress beats
the dispatcher issues three passes from a fixed schedule. A port sequencer of the window
reads the codeword's 16 words (two a beat, one bank pair a cycle), streams them to its
decoder, and writes the returned soft values back to the same words. When a block leaves,
the egress reader takes the sign bits of its words, one beat ahead of the ingress writer
that fills the slot, and the egress stage at the top packs the 1,776 information bits into
56 beats and adds 8 status words.

================  ==============================================================================
Level             Units
================  ==============================================================================
``fec_pool``      pin registers, configuration decoder, dispatcher, sensor interface (core and
                  sensor sides), egress stage, status counters, bus register stages, reset
                  synchronizers, ``thermal_sensor``
``fec_window``    16 banks (``ram_64x64_2p``), 16 read and 16 write arbiters, 8 port sequencers,
                  read and write crossbars, ingress writer, egress reader, slot valid and
                  generation bits, turnaround and late write-back counters
``fec_decoder``   ``DECODERS_PER_PARTITION`` ``chase_decoder`` units, each with a 2-RAM
                  soft-value buffer
================  ==============================================================================

Codes, mappings and schedules
-----------------------------

The word-to-bank mapping, both codeword mappings and both pass schedules are given as
tables in the interface document (sections Word-to-bank mapping, Codeword mappings and Pass
schedules), and as functions in ``rtl/fec_map_pkg.sv`` and ``model/mapping.py``, which agree
on every value.

The bank of a block word is simply its low four bits, so a row lies in one half of the banks
and its codeword's older words lie in the other half. Every access, whether by ingress,
egress or a pass beat, is to one bank pair, and a pass visits the eight pairs in cyclic
order. This gives the lanes of the next section.

Each codeword takes its older words from only two rows of the older block (``r xor 1`` and
``r xor 3``), which keeps the rows it shares words with close to its own row in time. The
schedules then keep any two passes on codewords that share a word 13 or more steps (52
cycles) apart, longer than an uncontended pass needs from command to ``pass_done`` (49
cycles). A wider spread of older rows (eight rows, as in a bit-interleaved staircase) puts
such passes as close as 33 cycles, and the conflict rule would stall the dispatcher at
every block boundary.

In OFEC mode a codeword reaches two blocks back. We first tried to split its older words
between blocks ``n-1`` and ``n-2``, as in the usual OFEC, but no pass timing then keeps
three passes of every codeword clear of the passes on both neighbours and still finishes
before block ``n-2`` leaves the window: with neighbours one and two blocks away, any two
passes of a codeword must be about 2.8 block intervals apart, and three passes then need
more than the six intervals that block ``n-2`` stays. Taking all older words from block
``n-2`` lets passes 1 and 2 run one interval apart and pass 3 three intervals after pass 2.
The search that showed this is not kept in the repository.

Codewords share whole words. Three errors in one shared word defeat both codewords that
hold it, where a bit-interleaved code would need three errors in each of the two codewords.
The bank and decoder interfaces move whole words, so there is no cheaper way to share bits
at this bandwidth.

Window operation
----------------

Lanes
~~~~~

A lane is a fixed offset between the cycle and the bank pair, modulo 8. A port that reads
a pass without a stall stays in one lane for its 8 beats, and its write-backs, 33 cycles
later (1 modulo 8), fall in the lane one lower. Egress reads in one read lane. Ingress
writes one beat later in the next lower lane, the same write lane that the egress read lane
maps to. One lane is lost to ingress and egress together, and seven remain for the eight
ports, against the six needed on average.

The arbiters give continuing beats (1 to 7) priority over the first beat of a pass, so a
pass only starts in a lane that no other pass holds. From then on its reads and
write-backs never lose at full rate. Gaps in ingress move the ingress and egress lanes onto
lanes that passes hold. A beat that loses moves its pass one lane lower, where it can meet
another pass, and a beat 0 that ranked below every continuing beat could then wait for as
long as the lanes stayed taken. So a beat 0 joins the continuing beats once it has waited:
a write-back after one lost cycle and a read after four. At full rate a beat 0 read waits
at most 3 cycles and a beat 0 write-back never waits, so the lanes stay fixed there. The
bounds that this gives are derived under `Throughput study`_.

The 33-cycle read-to-write distance is a design figure. The decoder takes 16 cycles from
its last input beat to its first output beat at its ports, and the window's write path is
7 cycles (input register, two pipeline registers, request, grant, crossbar register, bank
write). With a 5-cycle write path (31 cycles, 7 modulo 8) the study loses about 5% of the
passes, so the two pipeline registers stay. Distances of 33 to 35 cycles all work.

Decoder credits
~~~~~~~~~~~~~~~

A decoder holds at most four passes, from its first input beat to its last accepted output
beat, which is 31 cycles for one pass without stalls, so a port can run passes back to
back. The port keeps no read-ahead store: read data goes from the bank register through the
crossbar straight into the ``sv_rd_`` register. So the port decides when it takes a command,
5 cycles before beat 0 reaches the decoder, whether a credit will be free by then. It counts
a pass as gone 2 cycles after its fourth write-back beat is accepted, because the other four
follow within 4 cycles unless the window stalls them. If the forecast fails, the port drops
beat 0 in the cycle before it would leave and reads the pass again, so the decoder never
sees a fifth pass. At one decoder a partition the decoder has no spare cycle to make up a
reread, so there the forecast also asks for room in the write-back buffer (see Rates and sizing)
and never fails. The rule is given in the interface document (section Pass commands).

The throughput study below follows this port, the forecast and the reread included. The
window's own unit bench gives 0.750 passes a cycle in both modes in its schedule run with
no skipped pass (and 0.701 with skipped passes when three credits are counted), and the
top-level workload run shows 75% occupancy on every decoder and no skipped pass.

Conflicts, cutoff and late write-backs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The conflict rule, the cutoff of 32 beats and the late write-back guard are specified in the
interface document (sections Conflict rule and Skip cutoff and late write-backs). Egress
reads the first word that a pass touches in its oldest block at least 116 beats after the
pass's step in staircase and 100 beats in OFEC (``model/mapping.py``), and that read is
where the guard draws the line. The block that takes the oldest block's slot begins
earlier, at least 68 beats after the step in staircase (entry 3 of step 15) and 52 beats
in OFEC (entry 3 of step 3). That does not matter, because ingress writes beat k of the new
block in the cycle after egress has read beat k of the leaving one, so until then the
leaving block's word is still in the bank and a write-back into it is in time. At full rate
every write-back could be granted 71 cycles later in staircase and 55 in OFEC and still be
kept (column Margin under `Throughput study`_).

Those margins assume whole blocks. A run of short blocks can reuse a slot a few beats after
a step was judged, and with one-beat blocks every 8 cycles. So we check the blocks twice
more. The dispatcher keeps, for each slot, the beats since it took its block, and skips a
pass whose slot or older slot is younger than the pass's step. The dispatcher's check
covers every block taken up to the cycle before the command leaves, which the window sees
one cycle before the command arrives. From there each window port counts the blocks that a
pass's two slots take, up to two, and the bank arbiters apply the guard's rules to every
write-back word. The counts reach an arbiter up to three cycles after a slot changes, and a
slot takes at most one block in that time, so the arbiter compares the slot's generation
bit with the one recorded at the command to tell whether the latest block is counted.

Throughput study
----------------

``python3 -m model.schedule_study`` runs the schedules through the dispatcher's issue stages
and the eight window ports as built, cycle by cycle. It follows the port queues, the credit
forecast with its reread of beat 0, the read and write requests in their two classes, the
round robin of every bank pair, the write-back buffer with its registered ready, and a
decoder output stage that stalls on ready as the RTL does. Gaps and configuration packets
are both idle cycles at the window, so the study draws them alike. It was compared with
runs of the pool testbench on eleven gap patterns of 40 to 48 blocks, seven in staircase
and four in OFEC. Every beat 0 read grant and every write-back grant fell in the same cycle
and on the same port, and the late write-back counts were equal.

Each run has 48 blocks of three passes. A row of several runs gives the lowest rate, the
sums of skipped passes and late write-backs (with the number of runs that had any), and
the worst of the other figures. Turnaround runs from the first bank read to the last bank
write, and command to done from the command at the window to the last bank write. Margin
is the least number of cycles by which a write-back grant could have come later and still
be kept, that is before egress reads the word in the block leaving that slot, so a negative
margin is a late write-back. Write wait and read wait are the longest waits, in cycles, of
a write-back beat and of a beat 0 read, and rereads are beat 0 reads dropped by the credit
check. The study fails when a run other than a capacity run skips a pass, drops a late
write-back or has a turnaround over 65 cycles. The last run ended ``STUDY PASS``.

=================================  ====  =======  =======  =======  ==========  =======  ======  =====  =====  =======
Case                               Runs  Passes   Skipped  Late     Turnaround  Command  Margin  Write  Read   Rereads
                                         a cycle                                to done          wait   wait
=================================  ====  =======  =======  =======  ==========  =======  ======  =====  =====  =======
Staircase, full rate               1     0.750    0        0        40 to 40    46       71      0      3      0
OFEC, full rate                    1     0.750    0        0        40 to 40    46       55      0      3      0
Mode change every 6 blocks         1     0.561    0        0        40 to 40    46       55      0      3      0
Staircase, idle before beat 32k+j  32    0.727    0        0        40 to 48    52       71      5      3      0
Staircase, idle every 9 to 65      6     0.675    0        0        40 to 50    54       70      6      3      0
Staircase, 2% gaps and packets     10    0.733    0        0        40 to 54    60       61      7      6      5
Staircase, 5% gaps and packets     10    0.706    0        0        40 to 57    61       66      7      5      7
Staircase, 10% gaps, 2% packets    1     0.663    0        0        40 to 51    58       77      6      4      0
OFEC, idle before beat 32k+j       32    0.727    0        0        40 to 48    52       55      5      3      0
OFEC, idle every 9 to 65           6     0.675    0        0        40 to 54    63       49      6      7      5
OFEC, 2% gaps and packets          10    0.733    0        0        40 to 52    61       45      6      6      7
OFEC, 5% gaps and packets          10    0.706    0        0        40 to 54    58       51      6      5      1
OFEC, 10% gaps, 2% packets         1     0.663    0        0        40 to 51    58       59      6      4      0
Staircase, capacity                1     0.772    0        0        40 to 56    n/a      n/a     7      7      181
OFEC, capacity                     1     0.771    0        0        40 to 55    n/a      n/a     8      8      192
=================================  ====  =======  =======  =======  ==========  =======  ======  =====  =====  =======

The idle cycle before beat 32k+j is run for every j from 0 to 31, and the idle cycles every
9 to 65 beats at periods of 9, 12, 17, 25, 33 and 65 beats. The random rows draw gaps and
packets at half the rate each, with ten seeds.

Every request of a pass is granted within a bounded wait, wherever the gaps and packets
fall. A request of the higher class (beats 1 to 7, or a beat 0 that has waited) is granted
within 9 cycles. The round-robin pointer moves past each port that wins, so a port that
has won cannot win again on that pair before a waiting port of the same class, and at
most 7 ports stand ahead. The ingress writer or the egress reader takes a given pair once
in 8 beats while blocks are whole, so at most twice in those 9 cycles. A beat 0 write-back
spends at most 1 cycle in the lower class and a beat 0 read at most 4, so they are granted
within 10 and 13 cycles. The longest waits in the table are 8 cycles. The bound is per
request. The losses of one pass add up, and a write-back that waits fills the port's
buffer of six beats and stalls the decoder, so the largest turnaround is a measured
figure, 57 cycles against the limit of 65.

Every run keeps a margin of at least 45 cycles (OFEC with 2% gaps and packets), so a pass
there could lose that many more cycles before one of its write-backs came late.

At full rate both bank ports carry 0.75 passes a cycle in both modes, every port gets the
same share (192 passes in 2,048 cycles), and each pass is issued 5 to 7 cycles after its
step begins. The rate in the mode change case is lower only because codewords across a
change are withheld (524 passes). With every pass eligible and no conflict rule, the ports
carry 0.77 passes a cycle, so the full-rate schedule has 3% headroom, and the credit check
rereads beat 0 of about one pass in eleven there.

Turnaround
----------

========================================================================================================  ======
Segment                                                                                                   Cycles
========================================================================================================  ======
Grant to bank read, read crossbar register, window output register                                        3
Remaining 7 input beats                                                                                   7
Decoder, last input beat to first output beat at its ports                                                16
Remaining 7 output beats                                                                                  7
Window input register, two pipeline registers, write request, grant, write crossbar register, bank write  7
Total                                                                                                     40
========================================================================================================  ======

The limit is 44, which leaves 4 cycles for a register stage on a detour. The window
measures every pass (first bank read to last bank write) and reports the largest figure in
status word 4, which the testbench prints from its uncontended run. Every whole sign-off
run measures 40 cycles there, against the sign-off goal of at most 44.

Clocks and resets
-----------------

``clk`` runs at 740.7 ps in ``func`` and 10 ns in ``shift``, and ``sensor_clk`` at 20 ns
(``func``, asynchronous) and 10 ns (``shift``). Each reset is asynchronous at its pin and
released by a ``reset_sync`` after two edges of its own clock. The core reset reaches the
top's logic and the partitions through two registered stages, so every core register acts
from the fifth rising ``clk`` edge after ``rst_n`` rises, and the ingress port accepts its
first beat there. The stages delay the reset's start as well, by two edges. Counting the
first rising edge at which ``rst_n`` is sampled low as edge 1, every core register loads
its reset value at edge 3, so egress is zero from edge 3 on and a beat loaded at edge 1 or
2 still leaves whole.

The ingress pin registers and the egress output registers take the reset from the stages
like every other core register, never from the pin or the synchronizer's output, which
falls with the pin. A reset edge at the data input of a register that drives a pin could
resolve differently in each bit, and the deframer would then see a torn beat. So each pin
reset reaches only the flops of its two ``reset_sync`` cells, whose outputs are sampled by
registered stages alone.

With ``test_mode`` high the synchronizers pass their pins through, so the stages alone set
the timing. Egress is then zero from edge 3 of a reset as in ``func``, and the ingress port
accepts its first beat at the third rising edge after ``rst_n`` rises.

Each domain takes the other's reset through a ``reset_sync`` and a ``sync_cell``, which
asserts it two edges of the receiving clock after the pin falls and clears the handshake
registers at the third. A reset must last until the other side is in reset, or the
resetting side could leave reset and talk to a side that has not yet cleared.

==================  ============================================  ====================================
Reset               What it must cover                            Minimum length
==================  ============================================  ====================================
``rst_n``           3 ``sensor_clk`` edges for the sensor side    4 ``sensor_clk`` cycles (80 ns, 108
                    to clear, one more for margin, and the 4      ``clk`` cycles)
                    ``clk`` edges of the core's own stages
``sensor_rst_n``    2 ``sensor_clk`` edges with ``enable`` low    4 ``sensor_clk`` cycles and 8
                    for the macro, 3 ``clk`` edges for the core   ``clk`` cycles
                    side, and the same margin
==================  ============================================  ====================================

The effect of each reset on traffic in flight is given in the interface document (section
Resets).

Floorplan
---------

The die is 516.24 x 325.35 um (1.59:1), with the data flowing west to east through the
middle. The four decoder partitions fill the corners, the window sits in the middle row
between the south decoders and a top band of 40.9 um, and the band holds the thermal
sensor at one third of the width and part of the top's logic. The outline was frozen from
the first full layout of every level and has not moved since. From here the RTL is frozen:
a later change needs a reason from a report, a review or a failing test.

================  ======  ======================  ===================  ===============================
Instance          Orient  Lower left (um)         Size (um)            Notes
================  ======  ======================  ===================  ===============================
die                       (0, 0)                  516.240 x 325.350    core inset 1.08 um
``u_decoder_0``   R0      (5.040, 236.520)        247.104 x 83.700     pin field at its east end,
                                                                       south edge
``u_decoder_1``   MY      (264.078, 236.520)      247.104 x 83.700     pin field at its west end,
                                                                       south edge
``u_decoder_2``   MX      (5.040, 5.040)          247.104 x 83.700     pin field at its east end,
                                                                       north edge
``u_decoder_3``   R180    (264.078, 5.040)        247.104 x 83.700     pin field at its west end,
                                                                       north edge
``u_window``      R0      (147.456, 100.608)      221.184 x 95.040     hub under the pin fields
``u_sensor``      R0      (160.128, 204.096)      24 x 24              keep-out 36 x 36, top band
================  ======  ======================  ===================  ===============================

Each partition's size comes from the area that synthesis measures, scan flops swapped in,
at the planned utilization, as the floorplan log of each partition prints it. The decoder
partition holds 11,834 um2 of cells and 936 um2 of banks, which at 64% on a core 244.9 um
wide gives 83.7 um of height. The window holds 7,633 um2 of cells and 3,745 um2 of banks,
which at 56% on a core 92.9 um high gives 221.2 um of width. The die follows from two
decoder columns, the window's row, the top band and the 12 um channels.

The origins are snapped so that partition pins fall on the top's tracks on every pin layer
(x on a multiple of 0.144 um, y on a multiple of 0.192 um). So the channels are 11.93 um
between the decoder columns and 11.87 um between the window and the south decoders, the
nearest steps of the pin grid to 12 um. The floorplan check of the placed top (``make
floorplan-checks`` on the flow build of commit a11b535, the release build) reads::

  PASS channels: 5 partitions, channels u_decoder_0-u_decoder_1 11.93, u_decoder_2-u_decoder_3 11.93, u_decoder_2-u_window 11.87, u_decoder_3-u_window 11.87, over 12.0 um: 0
  PASS straight_crossings: 2120 decoder-window nets cross straight, 0 do not

The plan's first outline was 494 x 305 um with a window of 215 x 78 um. The window's first
global route, at 77.76 um, found about 2,000 nets against 1,540 tracks beside the bank
columns (as commit ef6fa2f, which raised the row, records), so its row became 95.04 um
high, and the decoder columns became wider and lower to keep the outline near 1.6:1. The
congestion maps of both heights are kept with the run records.

Why the sensor left the middle row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are ``fakeregfile_64x64``, 8.36 um wide and 28 um high, with all pins on the
west long edge on M4 and an obstruction on M1 to M4. A FinFET kit allows only R0, MX, MY
and R180, so a bank always stands upright and its pin edge always faces west (R0, MX) or
east (MY, R180). Two banks therefore stack in a column of the window, and the rows between
them are the only place where bank nets can run across the column on M2 and M4. Each bank
needs 142 nets (two 64-bit data buses, two 6-bit addresses and two enables).

If all 16 banks lay on one side of the crossbar hub, one cut would carry 2,272 bank nets.
With 8 banks on each side it carries 1,136. The hub must sit under the decoders' pin
fields, which lie on both sides of the center channel, so the window spans about 110 um
each side of the die's center and covers more than a third of the width. The sensor
therefore moved from the middle row to the top band, which also holds top logic. The north
decoders' buses cross the band straight, beside the sensor's keep-out, on M3 and M5.

Top logic
~~~~~~~~~

The top's logic is placed by its data flow. The ingress with its bus stage, the
configuration decoder, the reset synchronizers and the sensor interface are fenced into
the middle row west of the window and the band west of the keep-out, where their ports and
the window's ingress pins lie. The dispatcher and the egress stage are left free. The
dispatcher then settles east of the keep-out by the hub, so only the ingress,
configuration and pass-command nets cross the band beside the sensor (189 nets, 93 of them
on M6 over it), and the top's global route ends with no overflow. Left unfenced, the
dispatcher was split round the keep-out and 583 nets crossed there. The fence holds for
global placement only, because the tree builder keeps its buffers out of it (run record
Top level: global route overflow around the sensor).

Window
~~~~~~

The window is 221.184 x 95.04 um. From west to east it holds two bank groups, the hub and
two more bank groups. A group is two columns with an 11 um channel between them, each
column with one bank against the north edge and one against the south edge, which leaves
36.9 um of bank-free rows between them. The west column is mirrored (MY) so that both pin
edges face the channel, and a group is 29.72 um wide with its 1 um halos. The hub (100.1 um,
x = 208.0 to 308.1 um on the die) holds the crossbars, arbiters, port sequencers, ingress
writer and egress reader, and lies under the four pin fields (209.3 to 250.0 um and 266.2
to 306.9 um).

The cuts below were counted from the floorplan and are estimates. Tracks are those of M2,
M4 and M6 in the free rows and of M6 over the banks, or of M3 and M5 for vertical cuts.

================================================================  ==========  =======  ====
Cut                                                               Nets        Tracks   Use
================================================================  ==========  =======  ====
Hub edge, across the inner column of the inner group (8 banks)    1,136       3,244    35%
Across the outer column of the inner group (4 banks)              568         3,244    18%
Vertically in a group channel (nets that reach the free rows)     about 320   534      60%
North edge pins (two fields of 40.7 um)                           1,061       3,957    27%
South edge pins (two fields of 40.7 um)                           1,086       3,957    27%
================================================================  ==========  =======  ====

M6 also carries the partition's power straps, so the hub edge is the cut to watch. The
window's global route ends with 213 tracks over capacity and detailed routing with no
violation (run table, flow build of commit f49fcb8; 1 track on the release build). The arbiters sit in the hub next to
the crossbars. Each grant register is built twice: one copy in the group channel drives
the bank's enable and address, and one in the hub drives the crossbar selects, so neither
copy fans out across the window.

Partitions and pin fields
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of every instance (cells, taps and macros) over the core area, as
the floorplan check counts it. The outline is sized at the target from the synthesized
area. Placement adds repair buffers, for which the check allows 1 point below to 5 above
the target, and routing adds hold and slew repair.

=================  =========  ======  =========  ==========  =============  ==========  ==========
Partition          Cells      Banks   Cells and  Outline     At outline     Placed      Routed
                   (synth.)           banks      (um)        (target)
                                      (um2)
=================  =========  ======  =========  ==========  =============  ==========  ==========
``fec_decoder``    77,517     4       12,770     247.104 x   64% (64%)      66.8%       69%
                                                 83.7
``fec_window``     40,156     16      11,378     221.184 x   56% (56%)      60.2%       64%
                                                 95.04
=================  =========  ======  =========  ==========  =============  ==========  ==========

The cell counts are those of each partition's whole run, the areas those of the floorplan
logs, the placed figures those of the floorplan check and the routed ones those of the run table
(both on the release build, flow build of commit a11b535, spare gates included).

The outlines have been frozen since then. In release 1.6 the floorplan check reads 66.1%
for the decoder partition and 60.2% for the window on the release build. Placement keeps
no buffers of its own timing-driven passes in the window and at the top, which had
buffered thousands of nets at high overflow and congested both global routes, and the
window's output registers, which sit at their pins, take no port buffer (run record
Release 1.6).

A decoder partition has 566 signal pins, 530 of them stream pins (two ports of ``sv_rd_``
and ``sv_wb_``) and the rest clock, reset and scan. All lie on its window-facing edge in the
40.7 um next to the center channel, on M3 and M5. The window's pins sit at the same x, so
the buses cross the channel, or the top band, straight. The window has 2,365 signal pins:
1,061 on its north edge, 1,086 on its south edge, 163 on its west edge (ingress, pass
commands and reset) and 55 on its east edge (egress and status).

Timing budgets at the partition boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, next to the pin: an output comes
straight from a flip-flop, and an input goes straight into one. We split the 718.7 ps left
after the 22 ps setup uncertainty as follows.

===========================================  =======
Segment                                      ps
===========================================  =======
Source flip-flop to its output pin           200
Top-level route (channel or top band)        120
Input pin to the destination flip-flop       398.7
===========================================  =======

So a partition's inputs get an input delay of 320 ps (source and route) and its outputs an
output delay of 518.7 ps (route and destination), 43.2% and 70.0% of the period. The two
delays of one path add up to the period less the uncertainty plus the route, so neither
side can spend the other's share. The window's ``rst_n`` is the one exception: the top's
last reset stage drives that pin alone and stands beside it, so the outside gets the source
segment alone (200 ps) and the synchronous reset of about 1,400 flops inside gets 518.7 ps.
The clock arrives at the partitions' port registers with matched insertion delay, and the
flat timing run across both levels checks the whole path. The ``in_*`` and ``out_*``
budgets of the top (333 ps and 296 ps) are the requirements'.

The layout holds the partitions to this split by placing every port register on the free
site nearest its pin before global placement, and holding it there while the rest is placed
round it. A port register is found from the netlist: the flip-flop that drives an output pin
through buffers alone, or each flip-flop whose D an input reaches through at most two gates.
Inputs that load more than four flip-flops (the window's write-back data, ingress and pass
commands, which fan out to several banks or ports) keep their flip-flops where the placer
puts them, since the 398.7 ps inside covers the spread. The decoder's 528 port registers
stand a median 5.0 um from their pins and the window's 1,295 a median 2.5 um (farthest
12.5 um), in the flow's table of port registers (``port_registers.tsv`` beside the placed
database).

At the top, the 120 ps of route needs the nets between facing partition pins to run
straight across the band or the channel. The router's repair buffers nets into or over
blocks, and with no rows in the pin fields its buffers stood beside them, off the line
(eight buffers and 260 ps on one read-data net). The top therefore takes every buffer chain
between partition pins off again after each repair, and the decoders' output buffers and
the window's output registers, which take no port buffer, drive these nets alone. The clocks must also meet: the decoders' port registers lie about
313 ps (SS) below their clock pin and the window's, in its hub beside its pin, about 230 ps,
while the tree builder balances the partition pins by their views' mean insertion. After
the tree, the window's clock pin gets buffers until it trails the decoders' pins by 92 ps
at SS. A buffer's delay at FF is only about 55% of its delay at SS, so no trail meets both
corners, and the trail splits the mismatch: with the clock gates of release 1.4, 120 ps
left the window's port registers 36 ps late at SS and 7 ps late at FF, close to the 37 ps
limit below, and 92 ps leaves them about 8 ps late at SS and 8 ps early at FF. Each buffer
of the trail is the one of BUFx2, BUFx3 and BUFx4f that leaves the trail nearest its aim
(one BUFx2, 94.2 ps, on the release build).

The top repairs hold to 6 ps, where the partitions repair to 10 ps. Flat timing takes the
register nearest the mean clock arrival, which the ports' delays count from, among the
partitions' registers as well, about 25 ps later at SS than among the top's own, so hold
padding that the top's own session asks at FF on its ingress pin registers costs setup in
flat timing. With 10 ps, ``u_ingress.valid_q`` missed setup by 3.5 ps there.

The top's layout stages hold every partition pin to its budget. From placement to the ECO
stage they time each partition by a budget view, a copy of its SS or FF timing view in
which each budgeted input's setup time is raised to at least the period less the setup
uncertainty, the pin's outside budget and the insertion at the port registers, and each
budgeted output's late clock-to-output to at least the period less the uncertainty and the
budget, plus the early insertion. Both keep 30 ps in hand for the spread of the top's clock
at the pin and the partition's wire from its pin to the first cell. The insertion is the
mean clock arrival at the port registers, measured in a session of its own for each corner
(``flow/port_insertion.tcl``), and ``scripts/budget_view.py`` writes the copies. The budgets
stand in ``constraints/fec_pool/partition_budgets.tsv`` by interface, the same figures as the
partitions' own port constraints. Hold times and early delays stay the real view's, so
nothing in a budget view is looser than the real one. The final stage, the port check and
sign-off read the real views. Release 1.2's top, laid out on the real views alone, gave
``u_window/pass_scale[0]`` 328.1 ps of its 320 ps, because repair hung six buffers on a
path with 112 ps of slack (run record Port budgets in the top's layout).

The project's port check (``make check-port-clocks``) measures each port's share on the
flat top, each pin against its row of the same table. On the four-thread build of release
1.4 it passes: inputs use up to 226.7 ps of their 320 ps (the window's ``rst_n`` within
its 200 ps), outputs need up to 342.9 ps of their 518.7 ps, every partition's clock pin
lies within 16.6 ps of the latency that its budgets assume (limit 37.0 ps, 5% of the
period), and the port registers of one partition lie within 58.1 ps of each other, none
farther than 30.8 ps from their mean. The window's port registers spread more than in
release 1.3 (36.8 ps), since its new clock gates sit in the hub beside them. Flat timing
across both levels checks the whole paths:

=======  ======  ================  ===============
Mode     Corner  Setup WNS (ps)    Hold WNS (ps)
=======  ======  ================  ===============
func     SS      10.7              14.1
func     FF      144.2             7.6
shift    SS      2,780.8           14.1
shift    FF      3,399.8           7.6
=======  ======  ================  ===============

The table is ``make flat-timing`` on the same build. Paths through the banks rest on their
typical-only model, derated by 10% both ways, and are estimates.

Power
~~~~~

Partitions build their grid on M1 to M6 with pins on M6, with M5 straps every 5.4 um in the
decoder and every 2.7 um in the window, whose banks draw more current a square. The top
adds M7 straps and an M8 and M9 mesh fed from bumps on a 40 um pitch. The static drops add
across the levels, so VDD gets 1% in each partition and 2% at the top (3% in all).
``VDD_SENSOR`` has its own bump and straps and gets 2% at the top. Each bank counts 1.1 mW
and the sensor 1.05 mW. At the top each partition counts with the power of its own sign-off
run on the workload's activity, spread over its M6 supply pins.

The top's mesh is sized for the window, which draws 52.6 mW (75 mA at 0.7 V, its whole run)
in 221 x 95 um. The drop check takes a partition's current at the middle of each of its M6
pins, about 4.2 mA a pin for the window, and the top's 2% is 14 mV. A 0.288 um M6 pin has
1.3 ohm a micron, so the M7 straps must meet the pins right at that middle, and a 0.544 um
M7 strap has 0.74 ohm a micron, so the run up to M8 must stay short.

=========  ===============================================  ==========================================
Layer      Straps                                           Reason
=========  ===============================================  ==========================================
M7         VDD and VSS pairs of 0.544 um every 2.7 um       a pair on the window's middle, and within
                                                            0.15 um of each decoder's
M8, M9     2 um (the layers' widest), VDD and VSS           at most 4 um of M7 to an M8 strap of the
           alternating, 8 um pitch for each rail            same rail
Bumps      16 um pads on a 40 um checkerboard               every pad on a crossing of its own rail
=========  ===============================================  ==========================================

The 8 um pitch is the densest that keeps every bump on a crossing of its own rail. The VSS
sites stand 20 um from the VDD sites, so 40 um must be an odd number of pitches (five at
8 um, which puts the VSS sites two and a half pitches on, on VSS straps), and 2 um straps at
their 1 um spacing need a pitch of at least 6 um. M8 and M9 are blocked 0.5 um round the
sensor, since the grid keeps 1 um off a blockage with wide metal, and the VSS strap at
231.08 um still passes north of the macro within its keep-out for the sensor's VSS straps.
The final stage places 103 VDD bumps, 104 VSS bumps and the sensor's own bump at (171.08,
211.08) um.

The decoders' buses cross to the window on M3 and M5 over their pin fields, so the top lays
no M5 strap over each field between its decoder and the window. The M1 and M2 rails there
would run 43 um between straps, which drew 17 mV with the top's cells on them (run record
Top level: static drop at the window's supply pins), so the floorplan has no rows over
those fields and the top's cells are placed beside them.
The whole runs measure the static drop with ideal supplies at the bumps, at the workload's
activity. The bank and sensor powers are the stated figures, so these drops are estimates.

=================  ==================  ==================  ==================
Level              ``VDD``             ``VSS``             ``VDD_SENSOR``
=================  ==================  ==================  ==================
``fec_decoder``    0.463% (limit 1%)   0.335% (limit 1%)
``fec_window``     0.378% (limit 1%)   0.390% (limit 1%)
``fec_pool``       0.980% (limit 2%)   1.238% (limit 2%)   0.275% (limit 2%)
=================  ==================  ==================  ==================

These are release 1.7's whole runs, whose layouts are release 1.6's. Summed over the top and
its worse partition, ``VDD`` drops 1.44% of the 3% (the project's drop split check, ``make
own-checks``). Both worst points of the top lie in the middle of the window partition, which
draws a third of the pool's power under the centre of the mesh::

  drop/VDD 0.97986 % (at most 2), 6.86 mV at u_window (258.048, 148.485)
  drop/VSS 1.2381 % (at most 2), 8.67 mV at u_window (258.066, 148.101)
  drop/VDD_SENSOR 0.275 % (at most 2), 1.92 mV at u_sensor (172.128, 216.096)

Power budget
~~~~~~~~~~~~

The pool must draw at most 140.0 mW at the workload (the bench's ``+test=workload``, timed by
sign-off's power check at TT with that run's activity), a tenth below release 1.3's 155.6 mW.
The 32 banks (1.1 mW each) and the sensor (1.05 mW) are 36.25 mW of it, as their views
state, and no change in our logic reaches them. The rest is shared as below, and each share
is a goal of its level's sign-off configuration.

===============================  ======  ==========  =============  =============  =============
Share                            Copies  Budget mW   Release 1.3    Release 1.4    Release 1.7
===============================  ======  ==========  =============  =============  =============
``fec_decoder``                  4       21.0        23.57          22.25          22.27
``fec_window``                   1       46.5        52.00          51.07          50.98
top's own cells and the sensor   1       9.5         9.30           7.81           8.39
pool                                     140.0       155.6          147.9          148.4
===============================  ======  ==========  =============  =============  =============

Release 1.4 misses the budget (run record Release 1.4: power recovery), and so does release
1.7, whose figures come from its release runs and repeat release 1.6's, since its layouts
are release 1.6's. The top's own cells draw 7.34 mW in the top's power check, 0.58 mW more than in release 1.4, after release 1.5's repairs of the dispatcher. A sixth of the power
is the clock network and a third the registers, so the registers that load in only some
cycles sit behind a ``clock_gate`` whose enable is their load condition, taken from
registers or a gate or two of logic. A gate pays only where it stays closed in most cycles
over many bits, because the gate and the branch of the clock tree behind it toggle in every
cycle: at the workload an ``ICGx1`` draws about 1.7 uW and its branch a few more, as much as
one to three free-running flip-flops. Gates that were open in 46 to 84% of the workload's
cycles (the window's read and write request stages, its arbiters and ingress beat register)
cost more in clock buffers than their registers saved, and their registers stay on the
plain clock with hold multiplexers.

A gated register with a synchronous reset must still see the reset, so its gate also opens
while a registered copy of the reset is low. That copy is one cycle late, which the reset's
minimum length (108 ``clk`` cycles) covers many times over. Counters, pointers and valid
flags that take the late ``rst_n`` port directly stay ungated, since the port arrives too
late in the cycle for a gate's enable.

Threshold flavours
~~~~~~~~~~~~~~~~~~

Synthesis and repair may use RVT, LVT and SLVT cells. SLVT cells must be at most 32% of the
cells of every level and of the whole pool, counted as instances (fill, decap and tap cells
and macros left out), with the four decoder copies counted in the pool's share. The SLVT
check (``make own-checks``, on the release build of release 1.7) reads::

  PASS slvt: SLVT share of cells fec_decoder 9.0%, fec_window 9.1%, fec_pool 16.2%, whole 9.4% (limit 32%, worst fec_pool); by area whole 7.0%

Scan
~~~~

Scan is full at every level, with at most 1,500 flip-flops a chain and no chain across a
clock domain or partition boundary. The plan counted about 20,000 flops in a decoder
partition and 12,000 in the window and gave them 16 and 12 chains. The chains of the final
netlists, as the scan shift simulation (``make own-checks``) traces them:

============================  ==========  ======  ==================  ===========
Level                         Flip-flops  Chains  Flip-flops a chain  Scan ports
============================  ==========  ======  ==================  ===========
``fec_decoder``               13,568      16      848                 16
``fec_window``                13,111      12      1,092 or 1,093      12
``fec_pool``, ``clk``         3,121       4       780 or 781          4
``fec_pool``, ``sensor_clk``  28          1       28                  1
============================  ==========  ======  ==================  ===========

That gives the 81 scan ports of the top (4 x 16 + 12 + 4 + 1) and 70,532 scan flops in
all, on the release build of release 1.7. The simulation passes every chain with no wrong or unknown bit. The integration notes
(Tevelar-FEC integration notes, section Scan) give the port order and the chains that
invert.

Spare cells
~~~~~~~~~~~

Every level carries spare gates, so that a logic fix after release can be made in the metal
layers alone. The placement stage adds them right after the scan chains are stitched
(``flow/spares.tcl``), in clusters of nine R-flavour cells that abut in one row:

===================  =====  ======================================
Cell                 Count  Use in a change
===================  =====  ======================================
``NAND2x1``          2      any two-input function, with inverters
``NOR2x1``           2      any two-input function, with inverters
``INVx2``            2      inversion, or a small delay
``BUFx2``            1      a buffer on a long or slow net
``AO22x1``           1      a two-way select or an AND-OR term
``TIELOx1``          1      holds the cluster's inputs low
===================  =====  ======================================

The tie cell sits in the middle of the cluster and drives every input of the other eight
(15 pins). Their outputs are open, so the spares belong to no function, no scan chain and
no timing path. A cluster is 2.646 um wide and 0.714 um2 in area. The partitions spare no
flip-flop. The top spares 48 from release 1.3 (below).

The goal at each level is 1% of the logic cells that global placement has placed, in
clusters of eight gates. We spread the clusters on a regular grid over the core. The first
pitch is the square root of the row area over the cluster count. Each grid point takes the
nearest free stretch of row within a quarter of a step, clear of taps, macros and blockages.
A point over a macro, a partition, the sensor's keep-out or a pin field finds no row there
and is dropped, so the script tries pitches up to 20% finer and 40% coarser and keeps the
first that lands within 5% of the goal (or else the closest). At the top the clusters land
in the middle row west and east of the window, in the top band beside the keep-out and in
the channels. The placement logs give these counts:

=================  ===========  ========  ===========  ===================  ==========
Level              Logic cells  Clusters  Spare gates  Grid (steps, um)     Area (um2)
=================  ===========  ========  ===========  ===================  ==========
``fec_decoder``    82,035       104       832 (1.01%)  18 x 6, 13.6 x 13.6  74.3
``fec_window``     45,857       60        480 (1.05%)  14 x 6, 15.6 x 15.5  42.8
``fec_pool``       16,098       20        160 (0.99%)  7 x 5, 73.4 x 64.6   14.3
=================  ===========  ========  ===========  ===================  ==========

The spares are FIRM in the database (FIXED in the DEF), so every later legalization moves
other cells round them and never them. They and their tie nets are dont_touch, so repair
neither uses, resizes or removes them nor buffers a tie net. Cells and nets are named by
cluster: ``spare_N_0`` to ``spare_N_7`` in the order of the table above, ``spare_N_tie``
and the net ``spare_N_low``. An ECO script finds them with ``get_cells spare_*``, and
``build/flow/LEVEL/place/spares.tsv`` lists every one with its master and lower left
corner in um. To use a spare, an ECO clears its dont_touch first (a dont_touch instance
refuses a new connection), then moves its inputs from ``spare_N_low`` to the new nets
and connects its output.

The outlines are still sized from the synthesized area alone. The placed and routed
utilization figures (the floorplan check and the run table) count every instance, so in a
build with spares they include them. The spares are 0.37 points of a decoder partition's
core and 0.20 points of the window's, and the floorplan check read 66.7% and 59.9% at
placement, against 66.4% and 59.7% without them (run record Spare cells at every level).
The table above is the release build's (flow build of commit a11b535), whose floorplan
check reads 66.8% and 60.2% with the port registers placed at their pins as well.

Spare flops at the top
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was the first real use of the spares (run record Release 1.2). Its fix of
status word 0 needed 44 new registers, so it could not be metal-only. Of its 93 gates, 63
are inverters, and 38 of those drive nothing but the D pins of the new copy registers.
Those took spares where one lay within 80 um, which came to 5, and the other gates became
new cells beside their logic. A far spare on the copy's select path cost that path 200 ps
on a trial build.

From release 1.3 the top carries 48 spare scan flops (``flow/spare_flops.tcl``), enough for
the registers of a fix of that size. They stand in six clusters of eight SDFHx1 cells with a
TIELOx1 in the middle, over the status registers of the egress: the status registers are
sorted west to east and cut into six equal groups, and each cluster takes the free stretch
of row nearest its group's middle register. Each flop's D is tied low, its clock pin joins
the core clock's net before the tree is built, so the tree reaches it like any register, and
it is free of dont_touch, which the tree builder refuses on a sink. The flops are placed
before the chains are stitched, take ``scan_en`` on SE and stand in the chains like any
other flop. When an ECO gives one a function, it moves D to the new logic and adds loads to
QN, and the clock tree, the chains and their lengths stay as they are, so the tester's
patterns keep their shape. The tie cell and its net are dont_touch. Names follow the gates'
(``spare_flop_N_0`` to ``spare_flop_N_7``, ``spare_flop_N_tie``, the net
``spare_flop_N_low``), and ``spares.tsv`` lists them after the gates. The equivalence proof
and sign-off's structure check take them as registers that nothing reads (scan held off);
the scan shift check runs through them.

Sensor results
~~~~~~~~~~~~~~

The requirements ask for three results at the sensor. All three are met. The figures come
from the top's whole run under the release bars (at commit 5ddf2e9, release 1.1) and the
floorplan check of the placed top, both on the flow build of commit a11b535.

**Keep-out held in placement.** No cell lies within 6 um of the macro, and M1 to M5 are
blocked over the macro and its halo. The floorplan check reads::

  PASS keep_out_cells: 0 cells within 6 um of the sensor
  PASS keep_out_placement: a placement blockage covers the sensor and its halo
  PASS keep_out_routing: routing blockages over the sensor and its halo, missing on:

Its self-test moves one cell into the keep-out and the check fails
(``FAIL keep_out_cells: 1 cells within 6 um of the sensor _14443_``). The rows round
the keep-out stop 0.031 um short of it, so no rail ends inside the M2 end-of-line keep-out
at its corners, and the router reports no item there.

**Sensor timing closed against our views.** The sensor's Liberty views, written from its
stated figures, give 2 ns setup (and 20 ps hold) on ``enable`` and ``select`` and 1.2 ns
clock-to-out on ``code`` and ``valid``. They give the same figures at every corner, so the
constraints derate the macro's arcs by 10% both ways, as for a typical-only view, and the
1.2 ns becomes 1.32 ns at SS. Sign-off times ``sensor_clk`` at 20 ns.

======================================  ======  ============================================  ===========
Check                                   Corner  Worst path                                    Slack (ns)
======================================  ======  ============================================  ===========
Setup into the macro (2 ns)             SS      ``u_sensor_side.sensor_enable`` to            17.835
                                                ``u_sensor/enable``
Setup into the macro (2 ns)             FF      the same                                      17.911
Setup from the macro (1.32 ns out)      SS      ``u_sensor/valid`` to                         18.500
                                                ``u_sensor_side.reading_data[3]``
Setup from the macro (1.32 ns out)      FF      the same                                      18.575
Hold, ``sensor_clk``                    SS      ``u_reset.u_core_in_sensor_cell.stage1`` to   0.044
                                                ``u_reset.sensor_rst_q_n``
Hold, ``sensor_clk``                    FF      the same                                      0.016
======================================  ======  ============================================  ===========

The lines of the SS setup report that carry the macro's figures::

  0.2382 ^ u_sensor/enable (thermal_sensor)
  -2.0000   18.0730   library setup time
  1.3200    1.4193 v u_sensor/valid (thermal_sensor)

The slack is large because the sensor's 20 ns period is far longer than its arcs. Sign-off
marks every path through the macro as an estimate, because its views are typical only.

**Every crossing through synchronizers.** Sign-off's crossing check on the top passes with
111 crossings and none unlisted::

  PASS unlisted/func: 0 crossings with no [[crossing]] entry
  PASS synchroniser/u_sensor_core.request_toggle: 3 crossings
  PASS qualified/u_sensor_core.request_enable: 3 crossings
  PASS qualified/u_sensor_side.reading_data: 12 crossings
  PASS reset/rst_n: 4 crossings
  PASS reset/sensor_rst_n: 4 crossings
  PASS other/rst_n: 9 crossings

The three toggles of the handshake (request, acknowledge and reading) each enter a
two-stage ``sync_cell`` of the receiving clock. The enable, select and the 12 reading bits
are qualified data, held steady from their toggle's change until the other side has taken
them. Each pin reset reaches the other domain through that domain's ``reset_sync``. Two
groups are listed with a written reason, which the check does not verify. The first is the
asynchronous assertion of both resets at the flops that sample a synchronizer's output
(9 crossings): the first registered reset stage of each destination (``core_stage_n``,
``window_stage_n``, the four ``decoder_stage_n`` and ``sensor_rst_q_n``) and the first flop
of each foreign-reset ``sync_cell``. A pin reset reaching any other register fails the
check. The second is the scan inputs, which reach only scan flops that ``scan_en``
deselects in ``func`` (76 crossings). The check is structural only. The
bench's ``reset_transfer`` run covers each reset in each cycle of a transfer between the
clocks.

First synthesis
---------------

Every level was synthesized at the slow corner with the clock of 740.7 ps, scan flops not
yet swapped in, and the partitions as black boxes at the top (``make synth-LEVEL``). The
counts below are the synthesis log's own, from the RTL of release 1.6 (the one-decoder row
from a copy of it with ``DECODERS_PER_PARTITION`` set to 1, through ``RTL_ROOT``). The top's
area includes the five partitions and the sensor as macros.

=================  ==============  ========  ==========  ==========
Level              Decoders each   Cells     Flip-flops  Area (um2)
=================  ==============  ========  ==========  ==========
``fec_decoder``    2               76,583    13,568      11,632
``fec_window``     (8 ports)       41,968    13,111      10,609
``fec_pool``       (top only)      13,056    3,109       70,399
``fec_decoder``    1               37,642    6,784       5,770
=================  ==============  ========  ==========  ==========

The window keeps its 8 ports at both sizings. At one decoder a partition its synthesis
gives 51,218 cells (17,287 flip-flops, area 12,354 um2), since every port's write-back
buffer has 10 entries. With two decoders a partition the pool has
4 x 76,583 + 41,968 + 13,056 = 361,356 cells, 6.3% over the 340,000 of the requirements.
With one it would have about 215,000 (the top's own logic was not synthesized for that
case and is taken at about 13,000 cells), 37% under. We therefore keep
``DECODERS_PER_PARTITION`` at 2, which also gives the three passes of the throughput study.

Test plan
---------

The self-checking testbench compares egress word by word with the reference model's
expected output. It has 11 runs, which must take under 40 seconds together in the
simulator.

========================  ========================================================================
Run                       What it shows
========================  ========================================================================
``test=workload``         Full rate, three passes, noisy codewords corrected. Prints ``FIGURE
                          coded_gbps`` and each decoder's occupancy from status words 5 to 7, and
                          checks that the skipped and late counts stay 0. Gives the activity for
                          power.
``test=uncontended``      One pass in flight at a time. Prints ``FIGURE turnaround_cycles`` from
                          status word 4 (expected 40).
``test=modes``            Both modes, mode changes, pass counts 0 to 3 and scaling changes under
                          traffic, withheld counts, and three errors in one shared word, all
                          against the model.
``test=config_short``     Malformed and rejected packets, packets inside blocks, and framing
                          errors (missing beats, extra beats, beats before the first
                          ``in_first``), with exact status counts. Then blocks closed after 4
                          and 5 beats. The block leaving during each of them carries in status
                          word 0 the sample of the short block's first beat, also when one or
                          two more blocks arrive before its status is copied.
``test=sensor``           Readings with their sequence numbers across a select change and an
                          enable off and on.
``test=contention``       Ingress gaps and configuration bursts near full rate, which move the
                          ingress and egress lanes. Results equal the model's, with no skipped
                          pass and no late write-back.
``test=reset_core``       ``rst_n`` alone in mid-traffic, and a block starting in the first cycle
                          that accepts it. The sensor stays off until a packet enables it.
``test=reset_sensor``     ``sensor_rst_n`` alone in mid-traffic: egress unchanged, readings resume
                          with sample 0 and no configuration packet.
``test=reset_both``       Both resets together in mid-traffic.
``test=reset_min``        Each reset alone and both together at the minimum lengths, from a random
                          start state.
``test=reset_transfer``   Each reset in each cycle of a request and of a reading crossing between
                          the clocks, each core reset position a short epoch: no lost, repeated,
                          altered or stale reading, and no hung handshake afterwards.
========================  ========================================================================

What was run
------------

``python3 model/mapping.py`` checked the mapping rules (16 banks a codeword, each word in
two codewords, pairs a beat, 8 words a bank and block) and printed the schedule margins
(13 steps, 116 and 100 beats). The SystemVerilog package was compiled with the simulator
and its 800 function values matched ``model/mapping.py``, and the comparison failed on a
dump with one changed value. ``python3 -m model.schedule_study`` gave the table above.
The testbench's 11 runs pass in the simulator on the cases that ``python3 -m
model.make_cases`` writes, in 9.8 s together. The workload run gives ``coded_gbps`` 43.202
with 75% occupancy on every decoder, and the uncontended run a turnaround of 40 cycles. The
unit bench of the sensor crossing took the first reading 460 to 551 ns (23 to 27.5
``sensor_clk`` cycles) after the enable or the end of the reset, over 120 cases at each of
8 phases of ``sensor_clk``, against the bound of 29 cycles, and it fails when the bound is
set to 25.

The layout figures on this page name their runs. Most come from the whole sign-off runs
of every level under the release bars (all three at commit 5ddf2e9, release 1.1), the
floorplan check, ``make flat-timing`` and the run table, all on the layouts of the flow
build of commit a11b535. The cell counts of section Rates and sizing and the cuts of section
Window are estimates from the plan and the floorplan. Drops and power rest on the stated
bank and sensor powers, and paths through the banks and the sensor on views with typical
figures only, so these are estimates as well.
