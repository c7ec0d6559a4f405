Status word 0 after a 4- or 5-beat block
========================================

What was wrong
--------------

The interface specification (Egress, section Status words) gives every status
beat of a leaving block the sample taken in the cycle that accepts the first
beat of the arriving block that drives it, also when that block is closed short.
In release 1.1 the egress stage takes a new sample at every arriving first beat
and copies the sample for the leaving block when the leaving block's beat 0
reaches it, 6 cycles after the arriving block's first beat. When the arriving
block is closed after 4 or 5 beats, one or two later blocks arrive in those 6
cycles and replace the sample before the copy is taken. Status beat 3 of the
leaving block then carries word 0 of the later sample, whose leaving block number
is one or two too high. Later status words are not affected, because a leaving
block that reaches status beat 7 has at least 8 beats, so no block arrives
before its copy. The bench run ``short5`` shows the miss on status line 11.

The fix
-------

The egress stage keeps word 0 of the two samples before the latest one, taken
on the same gated clock as the samples, and a record of the arriving first beats
of the last 5 cycles. At the copy, word 0 comes from the latest sample when no
block arrived in the 5 cycles before, from the one before it after one arrival,
and from the one before that after two. More than two arrivals in 5 cycles
follow a block of 3 beats or fewer, whose leaving block has no status beat. The
two select bits are registered, counted a cycle ahead from the record, so that
the copy's select path starts at a register.

This changes only the top level (``top_egress``), with 44 new registers: 38 for
the two copies of word 0, whose bits 9 to 0 are constant zero, 4 for the record
of first beats and 2 for the select. The partitions and the interface specification are
unchanged.
