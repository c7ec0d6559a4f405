Window partition: slew on the scan enable nets
==============================================

Sign-off's electrical check failed on the routed window although the flow's own limit reports
at every stage were empty. The first failing build (15:30) had 30 pins over the 0.32 ns slew
limit at SS in both modes, all inputs of buffers and inverters that repair had put on the
``scan_en`` tree, and one port without a buffer. Our rebuild of the same scripts in a build
folder of its own moved the misses to the clock gates and scan flops themselves::

  fail slew/func/SS: 72 pins over; worst u_ingress.u_word_gate.u_icg/SE 0.3803 ns (at most 0.32),
       u_read_crossbar.g_bank[0].u_gate.u_icg/SE 0.3772 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: sv_wb_valid[4]   (15:30 build)

Cause
-----

Every session of the flow reads the functional constraints, which hold ``scan_en`` and
``test_mode`` at 0. The wire estimate then leaves the nets behind those ports without wires,
and the timer gives them no slew, so no repair after placement looked at them. Sign-off
reports slew on them with their extracted wires. The net of the first failing pin shows how
far off that was: one ``INVx2`` drove 15 scan enables, and the ingress word gate among them
had been moved by the clock tree builder to x = 8 um, 118 um from its driver. With the case
analysis on, the timer gave that pin 120 ps; lifted, 395 ps.

The missing port buffer was a different fault. The placement stage had buffered
``sv_wb_valid[4]``, but a later timing repair removed the buffer and tied the port net
straight to a gate.

Fix
---

``flow/held_nets.tcl`` repairs the held nets with the case analysis lifted: it estimates
their wires, runs ``repair_design`` to a 15% slew and load margin and sets the constants
again. Placement now buffers the ports and repairs the design in that state (the router's
own option for buffering case-held ports is no longer used), and the clock tree and global
route stages repair the held nets after their own design repair. After port buffering,
every port net except the clocks is marked dont-touch, so that no repair can take a port
buffer out again. The final stage's timing sessions report the limits with the held ports
free, as sign-off reads them (``final/timing_*/limits_free.txt``).

Result
------

``signoff run`` with ``--only electrical,slack,sdc`` on the rebuilt window
(``make FLOW_BUILD=build/layout/flow final-fec_window``):

==================================  ===========================  ==========================
Item                                Before                       After
==================================  ===========================  ==========================
slew/func/SS, slew/shift/SS         72 pins over, worst 380 ps   0 over, worst 282 ps
port_buffers                        pass (15:30 build: 1 port)   pass
setup, sign-off (SS)                40.9 ps                      29.9 ps
flow's held-port limit report       (not reported)               0 pins over
==================================  ===========================  ==========================

The decoder and the top run through the same stages and also report 0 pins over with the
held ports free. The after build also carries the reset budget of the window reset record,
so its synthesis differs too, and its setup slack in the flow's own final timing moved from
25.9 ps to 10.9 ps. The other sign-off checks were not run on this build.
