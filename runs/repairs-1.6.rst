Release 1.6: one decoder a partition, the window's area and power, and sign-off
=============================================================================

Release 1.5 left three things. Passes were still skipped at one decoder a partition under
periodic ingress gaps, the window's repairs had grown it past its utilization target and
its power figure, and the window's and the top's sign-off was unfinished. Release 1.6 mends
the first in the RTL, the second in the window's RTL and the placement settings, and every
level is laid out again and signed off in one ``make signoff`` from an empty build.

One decoder a partition under periodic gaps
-------------------------------------------

At one decoder a partition every decoder is fully loaded. An idle cycle or a packet moves
the ingress write lane, and a port then loses a write-back grant now and then. With six
beats the port's write-back buffer is exactly as deep as the write path is long, so a
single lost grant dropped ``sv_wb_ready`` for a cycle and the decoder returned the last beat
of its oldest pass a cycle late. The port had already taken its next pass on its credit
forecast, so it dropped beat 0 and read the pass again. A trace of port 0 with an idle
cycle before every beat 33k+20 showed write-back beat 0 losing twice in a row, first as
beat 0 and then as a continuing beat, two cycles of stall and a drop that cost seven read
cycles. The losses added up until passes reached their cutoff.

The write-back buffer now holds 7 beats at one decoder a partition and 6 at two
(``fec_pkg::WRITE_BACK_ENTRIES``), so a lost grant waits in the buffer and the decoder
does not stall. At two decoders a partition the window's netlist is byte for byte the same.
Case ``one_decoder`` gained six epochs of 24 blocks after core resets: an idle cycle before
every beat 32k+1, 33k+5 and 17k+11, a select packet before every beat 33k+20 and 17k+2, and
select packets before 5% of the beats.

We first kept the six beats and mended the forecast and the drop instead: a pass counted as
gone in the cycle that its last beat is accepted, and beat 0 asked again at once after a
drop. Sweeps over every phase of each period, run in the simulator, show why that was not
enough:

===============================  ==================  ====================  ==============
Sweep, 24 blocks a phase         Release 1.5         Forecast and drop     Seven beats
===============================  ==================  ====================  ==============
Idle before 32k+j, every j       fails               passes                passes
Idle before 33k+j, every j       fails               phase 5 skips 1       passes
Idle before 17k+j, every j       fails               passes                passes
Packet before 33k+j, every j     fails               not run               passes
``one_decoder``, six new epochs  75 status errors    not run               passes
===============================  ==================  ====================  ==============

Window area and power
---------------------

The repairs of release 1.5 grew the window from 40,035 to 43,649 cells inside its frozen
outline, and its placed utilization reached 62.5% against 56% with 5 points for repair
buffers. Three changes bring it back, with the repairs kept whole.

- Placement no longer keeps the repairs of its timing-driven passes. At high overflow they
  had buffered 6,154 nets of the window (427 um2), and those buffers also congested its
  global route (632 tracks over capacity in the run table of release 1.5). The tree
  stage's repairs time the same paths with real wires. This alone gave 61.9% and a global
  route 119 tracks over.
- Both banks of a pair see the same requests and grant alike, so the odd bank now takes
  the even bank's round robins, grant registers and write-back flags. Synthesis kept those
  equal copies, and without them the window has 41,968 cells (area 10,609 um2, 248
  registers fewer).
- The window's output registers sit at their pins, so their port buffers (1,163 cells,
  102 um2) go.

The top keeps no placement repairs either. There they had added 19% to its area, and its
global route ended 463 tracks over capacity with an ECO stage that buffered nets between
partition pins past their budget. Without them the route ends 8 tracks over, the ECO stage
changes nothing and the budget-view setup there is met. The decoder
keeps its placement repairs, since without them it drew 22.34 mW against 22.27 mW.

Each attempt was laid out through the final stage and measured with sign-off's power check
(``--only power,electrical,slack``) on the workload's activity.

======================================================  ==========  ==========  ==========
Window layout                                           Placed      Power mW    Setup /
                                                                                hold ps
======================================================  ==========  ==========  ==========
Release 1.5                                             62.5%       53.68       +23.2 / +8.1
No kept placement repairs                               61.9%       53.51       +27.1 / +7.9
and clock gates on 12 sequencer register groups         62.1%       54.15       +19.4 / +7.7
Shared pair arbiters, no output buffers, margin 0       60.3%       51.26       +27.4 / +7.3
the same with a gate on the records' guard registers    60.4%       51.41       +21.0 / +7.9
the same with a setup margin of 5 ps                    60.3%       not run     -8.7 at the
                                                                                final stage
Shared pair arbiters, no output buffers, margin 10      60.2%       50.98       +8.8 / +3.9
======================================================  ==========  ==========  ==========

Placed utilization is the placement log's count, and the floorplan check's on the release
build for the last row. Setup and hold are sign-off's slack check at SS and FF. The clock
gates saved 0.95 mW in registers and cost 1.4 mW in the clock tree, which built a branch
behind every gate, as in release 1.4. The last row is release 1.6's window. Its global route
reads setup -117.6 ps on paths that the global router detoured, and detailed routing ends
at +5.2 ps with 0 violations (run table).

Sign-off
--------

The window's scan enable tree meets its slew limit in the new layout, which was the
electrical miss of release 1.5. Its mutants are caught to 26 of 30 (19 of 20 in control
logic) with three new epochs of ``contention`` (Bench cases): the turnaround probe now
hits port 7's fourth pass, a turnaround pair before it lets port 6 hold 41 while port 7
ends a pass at 40, and an OFEC epoch makes port 7's credit forecast fail and drop a beat 0.

The figures of release 1.6 come from ``make signoff`` from an empty build of commit f916215,
run with ``SIGNOFF_BARS=--record`` so that each level's run wrote its figures to the run
table of sign-off, and are given in the README.
