Window partition: long paths in the RTL
=======================================

The window's third placement missed the 740.7 ps clock by 131.9 ps at the slow corner (scan
flops, clock gates, 5% derates, 10% on the banks, 22 ps uncertainty, ideal clocks), and eight
of its ten failing endpoints were the sequencers' turnaround figures, 15 cells behind
``done_record``. Since that run the layout scripts have changed (the outline is now
219.9 x 95.0 um, and placement buffers the ports, the scan enable and ``rst_n``), and the same
RTL places at -13.9 ps. We reworked the RTL anyway, because the turnaround path was still the
latest path of synthesis and because the clock tree showed a second kind of long path that
placement cannot see. Nothing that the interface specification fixes has changed: the window
timing relations, the turnaround of 40 cycles measured for every pass, the credits, the late
write-back guard and every port act in the same cycles as before.

Failing and near paths before
-----------------------------

The committed RTL on the current flow (``make groute-fec_window`` with ``RTL_ROOT`` pointing at
a copy of it) gave these worst paths at each stage::

  synthesis  done_record[2] -> turnaround[3]            18 cells, 0 ps to spare on the estimate
  place      g_port[3].u_sequencer.pass_done -> pass_done[3]   -13.9 ps (flop 173 um from its pin)
  place      g_port[1].u_sequencer.pass_start -> pass_start[1]  -0.1 ps
  cts        sv_wb_valid[0] -> g_port[0].u_write_buffer.g_entry[5].u_gate  +4.0 ps
  groute     g_bank[2].u_write_crossbar.write_data[47]     -2.2 ps

The clock gate path is the one to watch. The entry gates of the write-back buffers were
enabled by ``sv_wb_valid & sv_wb_ready`` decoded with the capture pointer, so their enable came
from the port, which has 320 ps outside the window, while the gate's own clock arrives about
135 ps before the mean arrival that the budget counts from and the gate needs 83 ps of setup::

  247.6  567.6 ^ input external delay
          744.8 ^ g_port[0].u_write_buffer.g_entry[5].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  112.8  853.5   clock network delay (propagated)
  -82.7  748.8   library setup time

The ingress data register had the same kind of gate, enabled by ``ing_valid``.

Causes and fixes
----------------

Turnaround. Each pass kept an 8-bit stamp of a cycle count, and the figure was the count less
the stamp plus one, saturated, all in the cycle of the last write grant. Each pass record now
holds an age that starts at 2 when the beat 0 read is granted, counts every cycle and stops at
255, so it reads the turnaround directly. The age of the finishing pass is registered and
compared with the port's own largest figure a cycle later, which keeps the write grant off
that path. The status takes the largest of the eight ports in two register stages. The figure
therefore reaches ``status_turnaround`` two cycles later than before, which the specification
leaves free (the largest turnaround is order free). A pass whose last write grant came 256
cycles after its first read grant would have read 1 with the stamps, and now reads 255.

Request loop. The bank requests of a port reach the arbiters of every bank, and the grant
comes back to the port's state in the same cycle, so this loop crosses the window twice.
The sequencer now registers the requested pair twice, once for beat 0 and once for beats 1 to
7, so the arbiters see both priority classes straight from flops, where they used to gate the
pair with ``reading``, ``write_valid`` and a test of the beat number. A grant only ever comes
for a pair that the port requests, so the sequencer takes it alone as its advance and free
conditions. The counters that the grant changes (passes taken, write-backs pending) choose
between two values prepared before the grant arrives.

Clock gate enables. A write-back buffer entry now takes the data pins in every cycle in which
``sv_wb_ready`` is high, whether a beat comes or not. Ready is only high while the entry at
the capture pointer is free at the next edge, and that entry is the one an accepted beat
would fill, so nothing in use is overwritten, and the gates are enabled from two registers.
The ingress data register takes ``ing_data`` in every cycle without a gate, and only accepted
beats are used from it.

Late write-back guard. The ingress writer and the ports never hold a bank's write grant
together, so the late flag is now the port grant and a stale generation, without the keep
term.

We also tried a copy of each pair's arbiters beside the sequencers, which would let the grant
cross the window once, and picking both priority classes side by side. Together they cost
about 2,500 cells, and their placements were no better, because the placer already draws
every arbiter towards the sequencers (their cells lie 130 to 182 um from the west edge, for
banks at both ends). Neither is kept. Placement at this stage varies a lot with small changes
of the netlist: the eight versions that we placed on the way, this change among them, gave
-6.8 to -48.3 ps, six of them limited by paths from ``rst_n``.

Results
-------

Both columns were run one after the other on the same flow and constraints, the committed RTL
through ``RTL_ROOT`` and the new RTL from the working tree, with
``make place-fec_window FLOW_BUILD=... THREADS=4`` followed by ``make groute-fec_window``
(clock tree, setup and hold repair, global route).

==================================  ===================  ===================
Figure                              Committed RTL        This change
==================================  ===================  ===================
Cells after synthesis               39,708               39,955
Flops                               12,702               12,934
Cell area after synthesis (um2)     10,311.6             10,343.3
Die (um)                            219.9 x 95.0         220.8 x 95.0
Utilization after placement         59.9%                59.9%
Setup WNS, placement                -13.9 ps             -30.0 ps
Setup TNS, placement                -14.0 ps             -30.0 ps
Failing endpoints, placement        2                    1
Worst path inside, placement        +6.5 ps              -0.5 ps
Worst path to an output, placement  -13.9 ps             +3.4 ps
Setup WNS, clock tree               +4.0 ps              +21.7 ps
Setup WNS, global route             -2.2 ps (1 failing)  +14.1 ps (0 failing)
Hold WNS, global route              +9.4 ps              -0.4 ps (2 failing)
Setup WNS, detailed route           +9.5 ps (see below)  +24.7 ps
Hold WNS, detailed route            +10.1 ps             +10.1 ps
==================================  ===================  ===================

The new RTL was also routed (``make route-fec_window``, 58 s), with no router DRC or antenna
violation. The committed RTL was not routed in our own folder; the figures in its column come
from the flow's own build folder, whose placement of that RTL on the same scripts matches ours
to the picosecond.

The worst placement path of the new RTL runs from ``rst_n`` into ``pass_done`` of port 6::

  320.0  320.0 ^ input external delay
         555.6 ^ rebuffer4435/Y (BUFx6f_ASAP7_75t_SL)
         591.1 ^ _65654_/Y (AND2x2_ASAP7_75t_SL)
         709.1 ^ g_port[6].u_sequencer.pass_done$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)
               -30.0   slack (VIOLATED)

This time the placer put the ``pass_done`` flop at its pin, which mended the output path, and
the wire moved to its input side. The ``rst_n`` net reaches about 1,400 registers (1,136
before) through about 230 ps of buffers after its 320 ps budget, and it limits most of the
placements above. The window can't register the reset once more by itself, because every core
register must act from the fifth edge after the reset pin rises (plan, section Clocks and
resets). A budget for ``rst_n`` that fits the top's last reset stage next to the pin would
settle these paths. After the clock tree the worst paths are the request loop
(+21.7 ps) and, after global route, the port outputs (``sv_rd_scale``, ``pass_start``,
``sv_rd_data``, +14.1 to +17.4 ps). The two hold misses at global route are ``sv_wb_data``
inputs into write-back entries, which the repair after routing clears.

Verification
------------

The unit testbench (``tests/unit/window/run.sh``) passes its ten runs in Verilator, and in the
four-state simulator from reset and from three random start states, with the same figures as
the committed RTL. It now drives changing data on ``sv_wb_data`` and ``ing_data`` in cycles
without valid, so a buffer entry written while in use fails the data check (seen once with a
capture enable that ignored ready). In a scratch testbench the committed and the new RTL ran
side by side under all ten runs, and every output agreed in every cycle, with
``status_turnaround`` taken two cycles later. The top-level testbench passes its workload
(43.202 Gb/s), uncontended (turnaround 40), contention, modes, ``reset_core``, ``reset_both``
and ``reset_min`` runs in Verilator with either window.

Not run: the final stage and sign-off on the new RTL, gate-level simulation, an equivalence
check (the status latency and the idle captures differ on purpose), coverage and mutants.
