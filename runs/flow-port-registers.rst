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

The top's route and clocks
--------------------------

With the west logic fenced (commit 2de30ff) the top's global route ended with 1 track of
overflow and final setup +38.2 ps, but the port check still found 43 misses, worst 388.2 ps
into ``u_decoder_0/sv_rd_scale[2]``. Read through, ``u_decoder_0/sv_rd_data[5]`` left the
window's pin at 547.8 ps and reached the decoder's at 818.8 ps through seven top buffers
placed 20 to 27 um west of the straight line, since the pin fields hold no rows. The
router's repair adds them at global route to nets "into or over blocks that need sharper
edges" (4,189 nets on one build), whatever dont_touch or a length limit on the net says;
both were tried (commits 1435431 and bd42404) and the buffers stayed.

Two changes followed (commit a11b535):

- After each repair at placement and global route, the top takes every buffer chain that
  runs from a partition's output pin to partition input pins alone off again (2,966
  buffers on the release build). The partitions' output buffers drive these nets, which
  run straight across the 41 um band or the 12 um channel.
- The port check then found every partition input within its share (267.5 of 320 ps at
  worst) but the clock pins 46 to 55 ps off their budgets (limit 37 ps). The decoders'
  port registers sit 319 ps below their clock pin (SS) and the window's 218 ps, since the
  window's lie in its hub beside its pin, while the tree builder balances the pins by their
  views' mean insertion. After the tree, the window's pin now gets buffers until it trails
  the decoders' by 95 ps (two buffers, 104.4 ps).

Flow build of commit a11b535, with the spare cells (the release build):

==========================================  ==============  ==============
Figure                                      bd4b64e         a11b535
==========================================  ==============  ==============
Port check                                  123 misses      pass
Worst outside share of an input             418.4 ps        267.5 ps
Worst outside need of an output             415.4 ps        368.8 ps
Clock pins off their budgets (worst)        27.5 ps         32.5 ps
Skew at the port registers (worst)          44.5 ps         36.8 ps
Top global route overflow                   3,577 tracks    1 track
Top final setup / hold (SS, FF)             +13.4 / +10.5   +31.6 / +12.7
Decoder final setup / hold                  +31.1 / +11.6   +2.4 / +10.0
Window final setup / hold                   +7.5 / +10.1    +4.3 / +9.6
Flat timing func, setup SS / hold FF        +7.4 / +10.0    +6.1 / +10.0
Flat timing shift, setup SS / hold FF       +2,901.4 / +10  +2,888.9 / +10
==========================================  ==============  ==============

The decoders' flow setup margin fell from 31.1 to 2.4 ps, and their worst paths are now
the write-back outputs themselves. On ``sv_wb_data[103]`` the port register is clocked at
333.1 ps, 66 ps after the register that stands for the partition's mean (266.8 ps), and
its clock-to-output, inverter and output buffer take 138.8 ps, which leaves 2.4 ps of the
200 ps inside share. The clock pin offsets pass with 4.5 ps to spare at FF.
