Port registers at the partition pins
====================================

The specification splits a path between two partitions into 200 ps from the source flop to
its pin, 120 ps of route at the top and 398.7 ps from the input pin to the capture flop.
Until now the partitions' outputs were constrained at 440 ps outside, so a source had
278.7 ps inside, and the port registers stood wherever the placer put them. A decoder's
pin field lies at the east end of its south edge, under its second Chase decoder, so the
first decoder's write-back registers sat up to 200 um from their pins. At the top, 123
partition inputs then took more than their 320 ps outside (``make check-port-clocks`` on
the flow build of commit bd4b64e, worst ``u_window/sv_wb_data[308]`` at 418.4 ps, SS).

Change
------

- Partition outputs are constrained at 518.7 ps outside (shift scaled by its period), and
  sign-off's port entries ask for 70.02% of the period.
- Before global placement, ``flow/port_registers.tcl`` finds each port register from the
  netlist (the flop that drives an output through buffers, or each flop whose D an input
  reaches within two gates, for inputs that load at most four) and puts it on the free site
  nearest its pin, held FIRM while the rest is placed. It writes
  ``place/port_registers.tsv``.
- The port check counts only flops as port registers. Ports that feed a clock gate's
  enable (the decoders' ``sv_rd_valid`` and ``sv_wb_ready``) end in the gate, whose clock
  comes about 110 ps earlier in the tree, and the check had taken the gate for a port
  register 111 ps from the mean. It now also reports the skew at each partition's port
  registers.

Results
-------

Flow build of commit b430cf4 in a separate build folder (THREADS=5), against the flow build
of bd4b64e:

=======================================  ==============  ==============
Figure                                   bd4b64e         b430cf4
=======================================  ==============  ==============
Decoder port registers, median distance  not placed      5.0 um
Window port registers, median distance   not placed      2.5 um (12.5)
Decoder final setup / hold (SS, FF)      +31.1 / +11.6   +9.4 / +10.1
Window final setup / hold (SS, FF)       +7.5 / +10.1    +24.3 / +9.4
Port check misses                        123             26
Worst outside share of an input          418.4 ps        471.2 ps
Skew at the port registers (worst)       44.5 ps         38.5 ps
=======================================  ==============  ==============

Both partitions' sign-off checks ``slack`` and ``electrical`` pass on this build at the new
budgets.

The 26 misses that remain are all in the top's route. The worst decoder input,
``u_decoder_1/sv_rd_data[254]`` at 355.6 ps, leaves the window's port register 71 ps after
its clock, passes the window's inverter and output buffer (50 ps), and then takes 245 ps
through seven repair buffers at the top between two pins that face each other across the
41 um band. Three ``pass_port`` inputs of the window (up to 471.2 ps) come from the
dispatcher at the top. The top's global route on this build ended with 4,012 tracks of
overflow (3,577 before), and after hold repair on the routed wires its clock tree reached
the dispatcher's flops 638 ps after the root (474.7 before) and its setup fell to -336 ps;
detailed routing left -99 ps. So the band's congestion sets both the detours and the top's
timing, and the next step is the top's floorplan (Top level global route overflow around
the sensor).
