Release 1.7: one decoder a partition with interruptions anywhere
================================================================

Release 1.6 mended the periodic gaps of the one-decoder sizing with a seventh write-back
entry, but OFEC traffic and random idle cycles or packets still made passes skip there.
Release 1.7 mends the port's credit forecast at that sizing. The netlists of the planned
sizing (two decoders a partition) do not change, and ``make signoff`` runs the whole
sign-off of every level again from an empty build.

Cause
-----

At one decoder a partition each decoder is fully loaded, so it never idles long enough for
the write-back buffer to catch up. Each write grant that a port loses keeps one more beat
in its buffer until the decoder next idles. With two or more losses close together the
seven entries fill, ``sv_wb_ready`` falls, and the decoder returns the last beat of its
oldest pass later than the port's forecast had counted. The forecast counts a pass as gone
once its fourth beat is accepted, and the port takes its next pass on that count, so the
new pass's beat 0 met four passes inside the decoder, was dropped and was read again from
beat 0. A dropped beat 0 costs the decoder about five cycles for each cycle of stall, and
the losses added up until passes reached their 32-beat cutoff. A trace of 40 runs with
random interruptions at 1% to 12% counted 2,639 dropped beats 0.

Mend
----

At one decoder a partition the forecast now counts a pass as gone only while ready is high
and the buffer has room for every beat that the pass still has to return, counted without
any write grant. Ready then stays high until the last of those beats is accepted, at the
latest in the fourth cycle, so beat 0 always finds a free credit and no pass is read twice.
A lost grant now costs the decoder at most one cycle, taken as a later start of the next
pass. The buffer holds 10 beats at that sizing: the 6 that a stream of one beat a cycle
keeps on the write path, and the 4 that the forecast may have to hold. With 9 the forecast
waits on full-rate traffic and 8 of the 124 periodic runs below skipped passes. The
port's count of beats waiting for a write request now takes the buffer's count width, since
3 bits no longer hold every beat of a 10-entry buffer; at two decoders the width stays 3.

A first version counted the pass that leaves in the same cycle as still owing beats (its
count wrapped to 7), so the port waited a cycle for nothing, and 2 of the 239 sweep runs
skipped passes. The pass that leaves now counts as room.

At two decoders a partition the synthesized netlists of all three levels are byte for byte
those of release 1.6, and each level's new RTL proves equivalent to release 1.6's final
netlist (EQUIVALENT, exit 0, for ``fec_decoder``, ``fec_window`` and ``fec_pool``). The
layouts of the release build therefore repeat those of release 1.6.

Case ``one_decoder`` gained 14 epochs after core resets: OFEC with an idle cycle before
every beat 13k+2, 13k+3 and 17k+6, or a select packet before every beat 13k+4, 13k+7,
14k+4 and 17k (30 blocks each), six epochs of 40 blocks with random idle cycles or select
packets before 3% to 5% of the beats in both modes, and one of select packets before 5% of
the beats after a sensor reset. On release 1.6's RTL the seven random epochs fail with 57
status errors (skipped counts) when the bench runs without an error limit, and the seven
periodic epochs pass, so the periodic OFEC traffic in which release 1.6 was found to skip
passes did not reproduce a skip in this bench. Every epoch passes now.

Sweeps
------

Each run holds two or three epochs after core resets, at one decoder a partition, in the
simulator. "Fail" counts runs with any bench error, and drops are beats 0 dropped for a full
decoder, counted by a trace that was not committed. The sweeps are:

- random: idle cycles or select packets before 3% to 5% of the beats, both modes (24 runs);
- spaced: one idle cycle or packet every 10 to 40 beats, OFEC (20 runs);
- periodic: periods 10 to 40 at three phases, both modes, idle cycles or packets (124 runs);
- bursts: random at 1% to 12%, idle bursts of up to 3 cycles or up to 2 packets (40 runs);
- seeds: seeds 0 to 7 at 3%, 4% and 5% in both modes, and packets after a sensor reset
  (20 runs);
- OFEC periods: the periodic OFEC traffic of the new epochs, after a reset (11 runs).

==============  ============  ==============  =================  ============
Sweep           Release 1.6   8 entries,      Forecast with      Release 1.7
                              old forecast    room, 9 entries
==============  ============  ==============  =================  ============
random          13 fail       0 fail          not run            0 fail
spaced          5 fail        0 fail          not run            0 fail
periodic        5 fail        0 fail          8 fail             0 fail
bursts          17 fail,      0 fail,         not run            0 fail,
                2,639 drops   27 drops                           0 drops
seeds           15 fail       not run         not run            0 fail
OFEC periods    0 fail        not run         not run            0 fail
==============  ============  ==============  =================  ============

Eight entries with the old forecast pass every sweep that was run on them, but still drop
beats 0, and any depth can be filled by enough lost grants before the decoder idles. The
forecast with room removes the drop itself, so the depth follows from the forecast alone.
Over the 239 sweep runs and case ``one_decoder`` with its new epochs, release 1.7 drops no
beat 0 and skips no pass. The sweep runs themselves are not committed. The one-decoder throughput has
no proof beyond these runs: the skipped count stays exact only while the interruptions
leave the decoders enough idle cycles to make up their lost grants.

Sign-off of the release
-----------------------

``make -j 3 signoff SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=10 SIGNOFF_BARS=--record`` ran as one
command in an empty build folder of a clean clone of commit d1bf874 beside the lock, on a
machine of 15 cores, and exited 0 after 3 h 19 min. ``make ci`` (through ``.ci/run``, with an
empty HOME) ran on another clean clone of the same commit at low priority beside it for its
first 52 minutes, and passed in 3,108 s.

The run's final netlists and DEFs are byte for byte those of the ``make ci`` build of the
same commit on the same machine (SHA-256 of the final DEFs: decoder ``51d79a6c``, window
``069cfdd0``, top ``28272840``). Its run table is the one committed from an earlier build of
d1bf874, and its layout picture is byte for byte the one drawn from that build, whose final
DEFs, netlists and top GDS were byte for byte release 1.6's. Every level's recorded figure
repeats release 1.6's, so runs/signoff.csv is unchanged by the run. The summaries of the
three whole runs are in ``signoff.rst``.

The run's own lines, in the order they were written::

  PASS equivalence fec_window: EQUIVALENT (exit 0, 18.94 s, 1302716 kB)
  PASS equivalence fec_pool: EQUIVALENT (exit 0, 6.73 s, 405020 kB)
  PASS equivalence fec_decoder: EQUIVALENT (exit 0, 44.75 s, 2547848 kB)
  SIGNOFF OPEN fec_decoder (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fec_window (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fec_pool (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  PASS fec_decoder drc: 0 violations, 0 uncounted by the router (routed again after 1245 ECO changes)
  PASS fec_decoder slack: setup 15.7 ps, hold 10.0 ps over eco, final, shift_ss_ff, func_tt
  PASS fec_window drc: 0 violations, 0 uncounted by the router (routed again after 100 ECO changes)
  PASS fec_window slack: setup 7.5 ps, hold 6.0 ps over eco, final, shift_ss_ff, func_tt
  PASS fec_pool drc: 0 violations, 0 uncounted by the router (no ECO changes, the routed reports)
  PASS fec_pool slack: setup 20.1 ps, hold 6.3 ps over eco, final, shift_ss_ff, func_tt
  PASS slvt: SLVT share of cells fec_decoder 9.0%, fec_window 9.1%, fec_pool 16.2%, whole 9.4% (limit 32%, worst fec_pool); by area whole 7.0%
  flat func SS: setup WNS 7.5 ps, TNS 0.0 ps, 0 failing; hold WNS 12.3 ps, TNS 0.0 ps, 0 failing
  flat func FF: setup WNS 154.5 ps, TNS 0.0 ps, 0 failing; hold WNS 6.3 ps, TNS 0.0 ps, 0 failing
  flat shift SS: setup WNS 1968.0 ps, TNS 0.0 ps, 0 failing; hold WNS 12.3 ps, TNS 0.0 ps, 0 failing
  flat shift FF: setup WNS 2903.6 ps, TNS 0.0 ps, 0 failing; hold WNS 6.3 ps, TNS 0.0 ps, 0 failing
  PASS port_clocks: clock pins within 31.5 ps of their budgets (limit 37.0, worst u_decoder_3 SS); skew at the port registers up to 31.8 ps (u_window SS), none farther than 16.9 ps from their mean; port budgets used up to 221.2 ps in and 353.5 ps out, least margin 98.8 ps at u_window/pass_port[1] SS; 0 paths from another clock; 16 ports untimed
  PASS ir_split: VDD 1.44% (top 0.98% + fec_decoder 0.46%, limit 3%); level checks: fec_pool pass, fec_decoder pass, fec_window pass
  SCAN SHIFT PASS: 16 chains, 13568 flops
  SCAN SHIFT PASS: 12 chains, 13111 flops
  SCAN SHIFT PASS: 81 chains, 70532 flops
  FOUR STATE PASS: 1200 cycles of workload after a 108-cycle reset (RTL only)
  FOUR STATE PASS: 1200 cycles of workload after a 108-cycle reset (fec_decoder netlist, fec_window netlist, fec_pool netlist)

The floorplan checks passed at every level, 9 checks each in the partitions and 15 at the
top, 0 open, and so did their self-tests. Every check passed but the three power goals and the top's two levels items that
follow from the partitions' goals, which signoff/pending lists. The whole runs' figures:

===========  ==============  =============  ==========  ==========  ==================
Level        Setup (ps)      Hold (ps)      Power (mW)  VDD / VSS   Mutants, all /
                                                        drop (%)    control
===========  ==============  =============  ==========  ==========  ==================
decoder      +24.0           +9.3           22.27       0.463 /     27 of 30 /
                                                        0.335       18 of 20
window       +8.8            +3.9           50.98       0.378 /     27 of 30 /
                                                        0.390       18 of 20
top          +28.5           +6.1           148.44      0.980 /     26 of 30 /
                                                        1.238       15 of 20
===========  ==============  =============  ==========  ==========  ==================

The top's ``VDD_SENSOR`` drop is 0.275% (1.92 mV at the sensor).
