Tevelar-FEC interface
=====================

This page gives everything that can be seen at the ports of ``fec_pool`` and at the
partition boundaries, in enough detail to verify the design from it. Cycles are ``clk``
cycles unless a ``sensor_clk`` cycle is named. A block is numbered by the order in which
its first beat is accepted after the core reset, starting at 0.

Top ports
---------

=====================  =====  =====  ==========  ==========================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ==========================================
``clk``                in     1                  core clock, 740.7 ps
``rst_n``              in     1      async       core reset, active low
``sensor_clk``         in     1                  sensor clock, 20 ns, asynchronous to ``clk``
``sensor_rst_n``       in     1      async       sensor domain reset, active low
``in_valid``           in     1      ``clk``     a beat is present
``in_first``           in     1      ``clk``     with ``in_valid``: first soft-value beat of a block
``in_config``          in     1      ``clk``     with ``in_valid``: the beat is a configuration packet
``in_data``            in     128    ``clk``     32 soft values, or a configuration packet
``out_valid``          out    1      ``clk``     an egress beat is present
``out_first``          out    1      ``clk``     with ``out_valid``: first beat of a block
``out_status``         out    1      ``clk``     with ``out_valid``: the beat is a status word
``out_data``           out    32     ``clk``     32 hard decisions, or a status word
``scan_en``            in     1                  scan shift enable
``test_mode``          in     1                  test mode
``scan_in``            in     81                 one bit per chain
``scan_out``           out    81                 one bit per chain
=====================  =====  =====  ==========  ==========================================

There is no backpressure in either direction. ``in_first`` and ``in_config`` are ignored
while ``in_valid`` is low. Whenever ``out_valid`` is low, ``out_first``, ``out_status`` and
``out_data`` are all zero.

Soft values, words and codewords
--------------------------------

A soft value is 4 bits: bit 3 is the sign (1 means a hard decision of one) and bits 2:0
the magnitude. Lane k of a soft-value beat is ``in_data[4k+3:4k]``. A block is 2,048 soft
values sent in 64 beats, and value ``32b + k`` of the block is lane k of its beat b.

The block is 128 words of 16 values. Word w holds values ``16w`` to ``16w+15`` (value i of
the word at bits ``[4i+3:4i]``), so beat b carries words ``2b`` (lanes 0 to 15) and
``2b+1``. Row r of the block is words ``8r`` to ``8r+7`` (values ``128r`` to ``128r+127``),
and column j of row r is word ``8r+j``.

Codeword (n, r) is the component codeword of row r of block n. Its 256 positions are 16
words: words 8 to 15 are columns 0 to 7 of its own row (positions 128 to 255, so value x of
the row is position ``128+x``), and words 0 to 7 are whole words of an older block, given by
the mode in `Codeword mappings`_. Positions 128 to 238 of every codeword are the 111
information bits of its row, and positions 239 to 255 its 17 parity bits.

Ingress
-------

Normal operation
~~~~~~~~~~~~~~~~

Soft-value beats are beats with ``in_valid`` high and ``in_config`` low. A block is 64
soft-value beats, and its first beat carries ``in_first``. Cycles with ``in_valid`` low
(gaps) and configuration beats may come anywhere, inside a block or between blocks. They
do not count as beats of the block and lengthen the interval in which the block arrives.
At full rate a block arrives every 64 cycles with no gap.

Every accepted soft-value beat is written to the block's slot in the window. Block n uses
slot ``n mod 8`` and replaces the block ``n-8`` that was there.

Framing errors
~~~~~~~~~~~~~~

The top counts the soft-value beats of each block. The table gives every departure from the
normal framing. Each of the first three rows adds one to the framing error count of status
word 2 for each event named. A configuration beat with ``in_first`` high counts as a
malformed packet only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Soft-value beat without ``in_first`` before the first ``in_first`` after reset
     - Dropped and counted, one count a beat.
   * - Beat 65 or later of a block (no ``in_first`` after 64 beats)
     - Dropped and counted, one count a beat. Nothing is written and no egress beat leaves.
   * - ``in_first`` before beat 64 of the current block (missing beats)
     - The current block is closed short and counted once. The beat with ``in_first``
       starts the next block. The missing beats are not written, so those words keep what
       the slot held before. The egress of the block leaving that slot stops after as many
       beats as the short block had. Schedule steps of the short block that were not
       reached are skipped and counted (see `Pass schedules`_).
   * - Configuration beat inside a block
     - Normal. The block continues and keeps the settings latched at its first beat.
   * - Configuration beat with ``in_first`` high
     - Malformed packet (see `Configuration packet`_). It does not start a block.

The short-block case is exact and needs no timing, so the reference model predicts it. A
framing error can make some passes miss the cutoff of `Skip cutoff and late write-backs`_,
and the skip and late counts after it are then not predicted exactly. The passes whose steps
begin from 100 beats before the closing ``in_first`` to 256 beats after it may then be
skipped or write back late, so the skipped and late counts and the words that those passes
touch are not predicted exactly.

Reset and the ingress port
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress port accepts no beat while the logic behind it is in reset. A beat present at
an edge at which ``rst_n`` is sampled low is ignored. Counting edge 1 as the first rising
edge of ``clk`` at which ``rst_n`` is sampled high, beats present at edges 1 to 4 are ignored
and not counted, and the beat present at edge 5 is the first that can be accepted. A reset
that starts in the middle of a block discards that block.

Configuration packet
--------------------

A configuration packet is one beat with ``in_valid`` and ``in_config`` high.

=============  ===============  ============================================================
Bits           Field            Meaning
=============  ===============  ============================================================
``[2:0]``      passes           passes per codeword, 0 to ``MAX_PASSES``
``[3]``        mode             0 staircase, 1 OFEC
``[7:4]``      scaling          S of the Chase decoder, 0 to 15 (8 is unity)
``[8]``        sensor enable    1 runs the thermal sensor
``[10:9]``     sensor select    sensor channel
``[119:11]``   reserved         must be zero
``[127:120]``  type             must be ``8'h5C``
=============  ===============  ============================================================

``MAX_PASSES`` is 3 at two decoders a partition and 2 at one (``fec_pkg::MAX_PASSES``).
The settings after a core reset are passes ``MAX_PASSES``, mode 0, scaling 8, sensor enable
0 and sensor select 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Packet
     - Outcome
   * - Type ``8'h5C``, reserved bits zero, ``in_first`` low, passes at most ``MAX_PASSES``
     - Accepted. Every field replaces the current setting.
   * - Type other than ``8'h5C``, a reserved bit set, or ``in_first`` high
     - Malformed. Discarded whole and counted in status word 2.
   * - Well formed but passes above ``MAX_PASSES``
     - Rejected. Discarded whole and counted in status word 2.

Mode, passes and scaling are latched for each block when its first beat is accepted. A
block takes the settings of the last packet accepted in an earlier cycle, so a packet never
changes a block that has already started. The sensor fields take effect at once: every
accepted packet copies them into the core's current sensor settings and raises a request
to the sensor domain (see `Thermal sensor interface`_).

Egress
------

Block layout
~~~~~~~~~~~~

Block n leaves while block ``n+8`` arrives, so the first eight blocks after a core reset
give no egress. Each leaving block is 64 beats with ``out_first`` on beat 0: 56 data beats
and 8 status beats. Egress beat e of the leaving block is caused by soft-value beat e of
the arriving block and leaves a fixed number of cycles after it. That lag is the same for
every beat and every block (the testbench measures it on the first beat and checks it on
the rest). Gaps and configuration beats on ingress appear as the same gaps on egress.

Data beats carry the 1,776 information bits of the block, 111 per row: information bit
``i = 111r + x`` is the hard decision (sign) of value x (0 to 110) of row r after all
passes. Data beat d carries bits ``32d`` to ``32d+31`` with bit ``32d+k`` on ``out_data[k]``.
Data beat 55 is half full: bits 1,760 to 1,775 on ``out_data[15:0]`` and zeros above.

=========================================  ====================================================
Egress beat e                              Content
=========================================  ====================================================
3, 7, 15, 23, 31, 39, 47, 55               status words 0 to 7 in that order (``out_status`` high)
every other beat                           data beats 0 to 55 in order
=========================================  ====================================================

Every status beat sits where no 32 new information bits are ready, so the data beats keep
the pace of the reads.

Status words
~~~~~~~~~~~~

All fields of the 8 status words of a block are sampled in one cycle, the cycle in which
the first beat of the arriving block that drives this egress block is accepted, and every
status beat of the leaving block carries that sample, also when the arriving block is
closed short. A pin event (packets, framing) counts if it happened at the pins in an earlier
cycle. Word 1 shows the readings that the core has taken up to the edge after the sampling
edge, so a reading appears in samples from the second ``clk`` edge after its capture. The
withheld and skipped counts likewise take only events of earlier cycles. A withheld pass is
an event of the cycle that accepts beat ``4s`` of its step. The skipped passes of the steps
that a short block never reached are events of the second cycle after the one that accepts
the ``in_first`` closing it, so they first appear in a sample taken three cycles after that
``in_first``. Counts saturate at their largest value unless marked "wraps". Bits
``[31:29]`` hold the word number.

====  =============  =========================================================================
Word  Bits           Field
====  =============  =========================================================================
0     ``[28:21]``    number of the leaving block, wraps at 256
0     ``[20]``       mode of the leaving block
0     ``[19:17]``    passes of the leaving block
0     ``[16:13]``    scaling of the leaving block
0     ``[12]``       current sensor enable
0     ``[11:10]``    current sensor select
0     ``[9:0]``      zero
1     ``[28]``       a reading has been delivered since the core reset
1     ``[27:20]``    sequence number of the newest delivered reading, wraps at 256 (first is 0)
1     ``[19:12]``    zero
1     ``[11:10]``    select that produced the reading
1     ``[9:0]``      code of the reading
2     ``[28:21]``    malformed configuration packets
2     ``[20:13]``    rejected configuration packets
2     ``[12:0]``     framing errors
3     ``[28:13]``    skipped passes
3     ``[12:0]``     late write-backs (beats dropped by the window)
4     ``[28:21]``    largest codeword turnaround since the core reset, in cycles
4     ``[20:5]``     withheld passes (codewords across a mode change)
4     ``[4:0]``      zero
5     ``[28]``       zero
5     ``[27:21]``,   passes sent to ports 0, 1, 2 and 3, each wraps at 128
      ``[20:14]``,
      ``[13:7]``,
      ``[6:0]``
6     as word 5      passes sent to ports 4, 5, 6 and 7
7     ``[28:0]``     ``E - 5`` for a sampling cycle at edge ``E``, edges counted as in `Reset
                     and the ingress port`_ (0 at the first edge that can accept a beat),
                     wraps at 2^29
====  =============  =========================================================================

Word 0, word 2, the skipped and withheld counts and word 7 follow from the inputs alone and
are predicted exactly. Word 1 depends on when readings cross from the sensor clock, so only
its sequence, codes and selects are predicted, not the block that first shows a reading.
Words 5 and 6, the largest turnaround and the late write-back count depend on arbitration
timing, which the reference model does not follow, so the model leaves them open. The
testbench derives each decoder's occupancy from words 5, 6 and 7 (8 cycles of bank reads
per pass), and expects the late write-back count to stay 0.

Window
------

Word-to-bank mapping
~~~~~~~~~~~~~~~~~~~~

The window has 16 banks of 64 words. Slot s owns addresses ``8s`` to ``8s+7`` of every
bank.

===========================  ===================================================
Item                         Rule
===========================  ===================================================
Bank of block word w         ``w mod 16`` (row parity and column: ``{r[0], j}``)
Address of block word w      ``8s + (w >> 4)`` for a block in slot s
===========================  ===================================================

So a block has 8 words in each bank, the two words of an ingress beat lie in banks ``2b mod
16`` and ``2b+1 mod 16`` (bank pair ``b mod 8``), and a row lies in one half of the banks
(banks 0 to 7 for even rows, 8 to 15 for odd rows). Banks ``2p`` and ``2p+1`` form bank pair
p. Every access in the window, by ingress, egress or a port, is to both banks of one pair
in the same cycle.

Codeword mappings
~~~~~~~~~~~~~~~~~

Word k (0 to 7) of codeword (n, r) is column k of row ``r'`` of block ``n-a``:

=========  ==========  ==========================  ========================
Mode       Age a       ``r'`` for k even           ``r'`` for k odd
=========  ==========  ==========================  ========================
staircase  1           ``r xor 1``                 ``r xor 3``
=========  ==========  ==========================  ========================

=========  ==========  ==========================  ========================
Mode       Age a       ``r'`` for k = 0 to 3       ``r'`` for k = 4 to 7
=========  ==========  ==========================  ========================
OFEC       2           ``r xor 1``                 ``r xor 3``
=========  ==========  ==========================  ========================

For example, staircase codeword (10, 5) holds words 0, 2, 4, 6 of its older half from row 4
of block 9 and words 1, 3, 5, 7 from row 6 of block 9, then row 5 of block 10. OFEC codeword
(10, 5) takes words 0 to 3 from row 4 of block 8 and words 4 to 7 from row 6 of block 8.

In both modes every word of a block lies in exactly two codewords: its own row's and one
codeword of block ``n+a``. Word k of codeword (n, r) lies in bank ``k xor 8(1 - r[0])``, so a
codeword's 16 words lie in 16 different banks, and beat b of its pass reads bank pair
``b xor 4(1 - r[0])``. A codeword shares words only with the four codewords ``(n-a, r xor 1)``,
``(n-a, r xor 3)``, ``(n+a, r xor 1)`` and ``(n+a, r xor 3)``, one or four words with each.

Two codewords that meet share a whole word of 16 values, where the usual bit-interleaved
codes share one bit, so three errors in one shared word defeat both codewords.

Slot valid bits
~~~~~~~~~~~~~~~

Each slot has a valid bit, cleared by the core reset and set when the first beat of a block
is written to the slot. A block never becomes invalid again except by reset, and an invalid
slot gives no egress. A codeword that touches an invalid slot gets no pass (see `Pass
schedules`_), so no pass reads one. As a guard, the window still returns 16 values of
magnitude zero and sign 0 for a read of a word in an invalid slot, and drops a write-back
to it without counting it.

Window timing
~~~~~~~~~~~~~

The bank access cycle is the cycle in which a bank's enable is high. These relations hold
exactly, and the lane design of `Arbitration`_ depends on them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Relation
     - Cycles
   * - ``ing_`` beat at the window port to its bank write
     - 3
   * - Egress read of beat b of the leaving block
     - 1 before the ingress write of beat b of the arriving block
   * - Bank read of a pass beat to ``sv_rd_`` at the port
     - 3
   * - Last ``sv_rd_`` beat to first ``sv_wb_`` beat, both at the decoder's ports, no stall
     - 16 (the decoder's input and output registers included)
   * - ``sv_wb_`` beat at the window port to its bank write
     - 7
   * - Bank read of pass beat b to its write-back, no stall
     - 33
   * - First bank read to last bank write (turnaround)
     - 40 without contention, at most 65 with it

A read and a write of one address in one cycle return the old word, so the egress read one
cycle ahead of the ingress write always sees the leaving block.

The 40 cycles are 7 read beats after the first, 3 to the port, 16 in the decoder, 7 write-
back beats after the first and 7 from the port to the bank. Contention adds every cycle in
which an access of the pass loses. A read or write-back of beats 1 to 7 waits at most 9
cycles: at most 7 ports stand ahead of it in the round robin, and the egress reader or
ingress writer, which takes a pair at most once in 8 cycles, can take it twice in that
time. Beat 0 ranks below them only for a limited time (see `Arbitration`_), so a write-back
of beat 0 waits at most 10 cycles and a read of beat 0 at most 13. These bounds hold for
any pattern of gaps and configuration beats. They bound each access and not a pass, whose
losses add up, and a write-back that waits can fill the port's buffer and hold up the
decoder. A pass must reach its last bank write within 68 cycles of its command (see
`Skip cutoff and late write-backs`_), and its first bank read comes at least 3 cycles after
the command reaches the window, so no turnaround may exceed 65 cycles. The requirement's 44
cycles apply to the uncontended case.

Arbitration
~~~~~~~~~~~

Each bank has an arbiter for its read port and one for its write port, with ten requesters
between them: the ingress writer, the egress reader and the eight ports. A request is
registered, the grant is registered one cycle later, and the grant drives the bank's
enable, address and crossbar selects in the cycle after that. A requester that loses keeps
its request and tries again in the next cycle.

===========  =============================================================================
Port         Priority, highest first
===========  =============================================================================
write        ingress writer, then write-backs of beats 1 to 7 and of a beat 0 that has lost
             once, then write-backs of beat 0
read         egress reader, then pass reads of beats 1 to 7 and of a beat 0 that has lost
             in four cycles, then pass reads of beat 0
===========  =============================================================================

Among ports of one class the first port at or after the arbiter's round-robin pointer
wins, and after every port grant the pointer moves to the port after the winner. Both
banks of a pair always see the same requests and hold the same pointer, so they grant
the same requester and a port always gets both words of a beat in one cycle. A beat 0
request that has lost the given number of cycles stays in the higher class until it is
granted.

The grant order is fixed, not free. Each bank port has its own pointer, which points at
port 0 after the core reset, moves after a grant of either class and stays where it is in a
cycle that the egress reader or ingress writer takes. For example, if ports 2, 5 and 6 ask
for beats 1 to 7 of one pair in the same cycle and port 1 for beat 0, with the pointer at
port 3, port 5 wins, then port 6, then port 2 (the pointer has wrapped past 7), and port 1
only in the cycle after, if no other request has come. That is the order for reads. A
write-back of beat 0 ranks with beats 1 to 7 from its second cycle on, so port 1 wins the
write port in the third cycle, ahead of port 2, because the pointer stands at port 7 then.
A port asks for its next beat in the cycle after a grant. Together with the dispatcher's
round robin of ports (`Pass commands`_), this makes the turnaround of every pass, and so
status word 4, a function of the inputs alone.

At full rate this gives fixed lanes. A port reading a pass visits bank pairs in cyclic
order, one a cycle, so it holds one lane (pair minus cycle, modulo 8) for 8 cycles. The
egress reader holds one read lane, and the ingress writer one write lane. Because a
write-back follows its read by 33 cycles (1 modulo 8) and egress reads one cycle ahead of
ingress, the read lane that egress blocks maps onto the write lane that ingress blocks, and
seven lanes remain for the eight ports. A pass that starts (beat 0) only wins a free
lane, and pass reads and write-backs of beats 1 to 7 never lose at full rate. At full rate a
read of beat 0 waits at most 3 cycles and a write-back of beat 0 never waits, so neither
reaches the higher class there.

Requests that meet on one address or bank port:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ingress write and egress read, same address
     - Cannot happen in one cycle (egress is one cycle ahead). The read sees the old block.
   * - Pass read and a write-back of the same word
     - Cannot happen: no two passes in flight share a word, and a pass writes a word 33 or
       more cycles after reading it.
   * - Write-back and ingress write, same address
     - The write-back is dropped by the late write-back guard before it reaches the bank.
   * - Write-back and egress read of the same word, same cycle
     - The read returns the old word. The write-back counts as late and is dropped.
   * - Two requesters on one bank port
     - Priority and round robin as above. The loser waits. Results do not change (order
       free).
   * - Port choice and grant order
     - Fixed by the rules above. Data results never depend on them, but the turnaround of
       status word 4 and the pass counts of words 5 and 6 do.

Dispatcher
----------

Pass commands
~~~~~~~~~~~~~

The dispatcher in the top issues passes to the window over ``pass_``. A command names the
port, the slot and row of the codeword's own block, the block's latched mode and its
latched scaling. The window finds the older slot (slot minus 1 in staircase, minus 2 in
OFEC) from the mode. The dispatcher sends a command to port p only while its own copy of
port p's one-deep queue is empty, and ``pass_start[p]`` empties it. At most one command is
sent a cycle. ``pass_done[p]`` reports that port p's oldest pass has had its last write-back
granted.

A pass is inside its decoder from its first ``sv_rd_`` beat to its last accepted ``sv_wb_``
beat, and a decoder never holds more than 4. A port takes its queued command
(``pass_start``) once the previous pass has requested its last read and fewer than 4 passes
are expected inside when beat 0 of the new pass reaches the decoder, 5 cycles later. For
this forecast a pass counts as gone once its 4th write-back beat was accepted 2 or more
cycles earlier, because its last 4 beats follow within 4 cycles unless the window stalls
them. At one decoder a partition it counts as gone only while ``sv_wb_ready`` is high and the
port's write-back buffer has room for every beat that the pass still returns, so that ready
stays high until the last one is accepted. The port then requests one bank pair a cycle in codeword order and repeats a beat
that loses. In the cycle before beat 0 would leave, the port counts the passes that are
still inside. If there are 4, it drops beat 0 and the beats behind it and reads the pass
again from beat 0 once a pass has left, so ``sv_rd_`` beat 0 is never sent with 4 passes
inside. At one decoder a partition the forecast holds, so the port never drops a beat.

The dispatcher sends each pass to the next port after the last one used, in round-robin
order, whose queue is empty. After the core reset the first pass goes to port 0. Port
choice never changes a data result.

Pass schedules
~~~~~~~~~~~~~~

The interval of block I is the time in which block I arrives. It is cut into 16 steps, and
step s begins in the cycle after ingress beat ``4s`` of block I is accepted. Each step has a
fixed list of pass entries. An entry names a block by its age (block ``I-a``), a row and a
pass number.

==================  ==========================  ==========================
Entry               Staircase, step s           OFEC, step s >= 4 (s < 4)
==================  ==========================  ==========================
1                   pass 1 of (I-1, s)          pass 1 of (I, s-4) ((I-1, s+12))
2                   pass 2 of (I-3, s)          pass 2 of (I-1, s-4) ((I-2, s+12))
3                   pass 3 of (I-5, s)          pass 3 of (I-4, s-4) ((I-5, s+12))
==================  ==========================  ==========================

In the staircase, codeword (n, r) gets its passes at step r of intervals ``n+1``, ``n+3`` and
``n+5``. In OFEC it gets them 4, 20 and 68 steps after step r of interval n. At each step
the dispatcher goes through staircase entry 1, OFEC entry 1, staircase entry 2, OFEC entry
2, staircase entry 3 and OFEC entry 3, in that order. An entry is a pass when:

- the named block is in the window (it arrived after the core reset),
- its latched mode is the entry's mode,
- the pass number is at most its latched pass count,
- the older block that the codeword touches (block ``n-1`` in the staircase, ``n-2`` in
  OFEC) is in the window, and
- that block has the same mode.

An entry that fails only the last test is a withheld pass and is counted in status word 4.
The other failing entries are not passes and are counted nowhere. The fourth test keeps the
first blocks after a reset from being decoded against 128 values of magnitude zero: the four
least reliable positions would all fall there, candidates that flip only those cost nothing,
and a wrong decision would write strong wrong values into the row and spoil the codewords
after it. Their words are decoded through the codewords of the next blocks instead. In
steady traffic of one mode exactly three entries a step are passes. The passes are issued in
this order, each when it is eligible, its port queue is free and the conflict rule allows
it. A pass that waits holds up those after it.

Conflict rule
~~~~~~~~~~~~~

A pass is issued only when no pass in flight shares a word with it. A pass is in flight from
its command until ``pass_done`` reports its last write-back granted. The dispatcher keeps a
busy bit for each codeword in the window (slot and row, 128 bits), set at the command and
cleared at ``pass_done``, and checks the codeword's own bit and the four bits of
`Codeword mappings`_. A read of a shared word therefore always sees the earlier pass's
write-back, and the reference model needs no cycle timing.

The schedules keep any two passes that share a word at least 13 steps (52 cycles) apart,
which is longer than an uncontended pass takes from command to ``pass_done``, so the rule
seldom stalls at full rate.

Skip cutoff and late write-backs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pass must finish before the egress reader reaches the first word that it touches in
its oldest block. From its step, a pass has at least 116 beats until then in the staircase
and at least 100 in OFEC. The dispatcher skips, and counts in status word 3, any pass that
has not been issued 32 beats after its step began, and any pass whose named or older block
has been replaced since its step began (after short blocks a slot can be reused within the
cutoff). It also skips every entry of a step that a short block never reached. Of those
entries, only the ones that pass all five tests of `Pass schedules`_ count as skipped, and
they are judged in the 16 cycles after the closing ``in_first`` against the window as it is
then. The window then holds the closing block in its slot, so the block it replaces is gone.
If another block starts within those 16 cycles, an entry whose named or older block it
replaces may count or not. The dispatcher holds the passes of at most 16 steps, and a step
that finds them full has its passes skipped and counted, which cannot happen while the
cutoff holds (at most 9 steps wait). A pass issued within the cutoff finishes in time if its
command-to-last-write time is at most 68 cycles, since a beat never takes less than a cycle.
The throughput study measured at most 46 cycles at full rate and at most 63 with gaps and
configuration packets.

The window backs this up without relying on timing. Each port records, as a command
arrives, the generation bit of each slot that the pass touches (it flips when a new block
starts in the slot), and from then on counts the blocks that each of them takes, up to
two. A write-back word is dropped, and its beat counted in the late write-back count, when:

- a slot of its pass took a block while the pass was queued or before its reads were all
  granted, since the reads may have seen the new block (every write-back of the pass is
  dropped),
- its slot has taken two blocks, or
- its slot has taken one block and egress has read that word of the leaving block, or the
  new block ended before reaching it.

Ingress overwrites a word only after egress has read it, so a write-back that is kept
lands in the block that its entry was judged against, and a late write-back can never land
in a reused slot. In normal traffic the skipped and late counts stay 0.

Window ports to the top
~~~~~~~~~~~~~~~~~~~~~~~

Besides the ports of the window partition interface, the window gives the top two status
fields.

==========================  =====  =====  ===========================================================
Port                        Dir    Width  Meaning
==========================  =====  =====  ===========================================================
``status_turnaround``       out    8      largest turnaround since reset (first bank read to last
                                          bank write of one pass, in cycles), saturates at 255
``status_late_writes``      out    13     write-back beats dropped by the late write-back guard,
                                          saturates at 8191
==========================  =====  =====  ===========================================================

Both are registered and cleared by ``rst_n``.

Thermal sensor interface
------------------------

Macro behaviour
~~~~~~~~~~~~~~~

The behavioural model of ``thermal_sensor`` acts on each rising edge of its ``clk``
(``sensor_clk``). While ``enable`` is low its conversion counter and sample count are
cleared and ``valid`` is low. While ``enable`` is high the counter counts 0 to 15 and wraps.
A conversion starts at each edge where the counter is 0, and ``select`` is sampled there.
At the edge where the counter is 15 the macro raises ``valid`` for one cycle with ``code =
{select sampled at the start, sample}`` and then increments ``sample`` (8 bits, first reading
0, wraps at 256). The first reading therefore comes 16 edges after ``enable`` is first seen
high.

Requests from the core
~~~~~~~~~~~~~~~~~~~~~~

The core holds the current sensor enable and select (from configuration packets). A request
carries both to the sensor domain by a toggle handshake: the core flips its request toggle
with the settings held stable beside it, the sensor domain sees the flip through a
``sync_cell``, loads the settings into the registers that drive the macro and flips its
acknowledge toggle, which returns through a ``sync_cell``. The core holds one request until
it is acknowledged. Packets that arrive meanwhile only update the current settings and mark
a new request, which is sent when the old one is acknowledged, so later requests collapse
into the newest. The sensor domain keeps a copy of the conversion counter and records the
select at each conversion start, so a select change takes effect at the next conversion and
every reading carries the select that produced it.

Readings to the core
~~~~~~~~~~~~~~~~~~~~

On ``valid`` the sensor domain captures the 12 bits ``{select of the conversion, code}`` in a
holding register and flips its reading toggle. The core sees the flip through a
``sync_cell`` and then takes the 12 bits as qualified data, increments its sequence number
and shows the reading in status word 1. Readings come every 16 ``sensor_clk`` cycles (432
``clk`` cycles) and a block interval is 64 cycles, so every reading appears in at least one
status block, and no reading needs an acknowledge.

Resets
~~~~~~

Each domain takes the other's reset through its own ``reset_sync`` followed by a
``sync_cell``, so both edges of the foreign reset are synchronous where it is used. Both
ends of each handshake (request, acknowledge and reading toggles, holding and synchronizer
registers, and the sensor domain's enable, select and counter copy) are cleared by either
reset. The core's current sensor settings, sequence number and last reading are cleared by
``rst_n`` only. When either reset ends, the core sends its current enable and select as a
new request, with no configuration packet.

==================  ========================================  ======================================
Reset               Minimum length                            Reason
==================  ========================================  ======================================
``rst_n``           4 ``sensor_clk`` cycles and 108 ``clk``   the sensor side must enter its reset
                    cycles (80 ns)                            (3 sensor edges) before the core
                                                              leaves its own
``sensor_rst_n``    4 ``sensor_clk`` cycles and 8 ``clk``     the macro must see ``enable`` low,
                    cycles                                    and the core side must enter its
                                                              reset (3 ``clk`` edges)
==================  ========================================  ======================================

=====================================  =========================================================
Event                                  Effect on traffic in flight
=====================================  =========================================================
``rst_n`` alone                        Everything in the core is lost: blocks in the window,
                                       passes, egress, counts and settings, which return
                                       to their reset values. The sensor side is reset too
                                       and the macro stops. After the reset the core re-sends its
                                       settings (enable 0), so the sensor stays off until a
                                       packet enables it. A reading in transfer is dropped
                                       or delivered whole, never twice or altered.
``sensor_rst_n`` alone                 Ingress, decoding and egress continue unchanged. The
                                       macro stops and its sample count clears. A reading in
                                       transfer is dropped or delivered whole. When the reset
                                       ends the core re-sends its enable and select, the macro
                                       restarts with sample 0, and the core's sequence number
                                       continues.
Both together                          As ``rst_n`` alone.
=====================================  =========================================================

A reading is in transfer from the ``sensor_clk`` edge at which the macro raises ``valid``
until the core takes it. No port accepts or shows a transfer while the logic behind it is in
reset. The egress registers take the core reset after its two registered stages, as the
logic that feeds them does. Counting edge 1 as the first rising edge of ``clk`` at which
``rst_n`` is sampled low, a beat loaded at edge 1 or 2 still leaves whole, and from edge 3
the egress outputs are all zero until the first block leaves after the reset. The same holds
with ``test_mode`` high. Because the pin is asynchronous, a fall just before an edge may be
sampled at the next edge instead. The ingress port ignores beats as given in `Reset and the
ingress port`_. The
macro pins hold ``enable`` low, and the request port of the sensor domain and the reading
port of the core keep their synchronizers clear.

Egress is zero whenever ``out_valid`` is low, in every cycle and not only in reset:
``out_first``, ``out_status`` and ``out_data`` load zero in the cycle after the last beat and
hold it until the next beat. With ``test_mode`` high and ``scan_en`` low the pool works as in
``func`` and egress follows the same rules. ``scan_out`` is zero in the RTL, because the
chains are stitched in layout. In the netlist it shows the last flop of each chain, so it
carries no functional value and is not checked by the testbench.

With ``test_mode`` high the four ``reset_sync`` cells pass their pin straight through, so scan
controls the resets. A pin reset then reaches the registered stages behind each synchronizer
at the next rising edge of their clock and ends there at the first edge after the pin rises,
and a pulse of either pin that holds no rising edge of ``clk`` or ``sensor_clk`` resets
nothing. In test mode the ingress port accepts its first beat at the third rising edge of
``clk`` after ``rst_n`` rises, and word 7 reads ``E - 3``. The pulse still clears the
synchronizer flops, which refill after two edges of their own clock. ``test_mode`` must
therefore stay high for three ``sensor_clk`` edges after the last such pulse, or its fall
starts a functional reset.

Latency
~~~~~~~

The table gives each step of the crossings. Edges are counted from the event before them,
the first edge after it being edge 1, and clk edges after a reset are counted as in `Reset
and the ingress port`_.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Edge
   * - Request sent for an accepted packet
     - clk edge 3 after the edge that accepts it, or, while a request is outstanding, clk
       edge 2 after the edge that first samples its acknowledge
   * - Settings re-sent after a reset
     - clk edge 7 after ``rst_n`` rises (with a packet accepted on edge 5 collapsed into
       it), clk edge 5 after ``sensor_rst_n`` rises
   * - Request taken (macro settings loaded, acknowledge flipped)
     - ``sensor_clk`` edge 3 after the request is sent, and no earlier than edge 7 after
       ``rst_n`` rises or edge 8 after ``sensor_rst_n`` rises
   * - First reading captured
     - ``sensor_clk`` edge 17 after the take, then every 16
   * - Reading taken by the core
     - clk edge 3 after the capture

So the core takes the first reading after the sensor is enabled more than 19 and at most
29 ``sensor_clk`` cycles after the later of two events: the clk edge that accepts the packet
that enables it, and the rising edge of the last ``rst_n`` or ``sensor_rst_n``. The longest
case, about 28.3 cycles, is a sensor reset with the sensor enabled, whose re-sent request is
still waiting for its acknowledge when packets disable and enable the sensor again. A
first reading that comes later is an error, not a late reading. The bounds apply to a packet
that enables a stopped macro. A disable and an enable that collapse into one request never
stop it, and its readings go on at their pace.
