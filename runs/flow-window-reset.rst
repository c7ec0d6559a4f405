Window partition: reset budget
==============================

Inside the window ``rst_n`` is a synchronous reset that reaches about 1,400 flops spread over
the whole 270 um of the partition, and it is the one input that is not registered next to its
pin. With the ordinary input budget (320 ps outside, so 398.7 ps from the pin to the flop
less setup) placement missed it, and the routed window closed it only because the clock tree
happened to put the far flops late::

  fec_window place: setup WNS -30.0 ps      rst_n -> g_port[6].u_sequencer.pass_done (D)
       320.0  320.0 ^ input external delay
        ... 11 buffers and inverters, AND2x2, load_slew buffer (76.8 ps)
                -30.0   slack (VIOLATED)
  fec_window final:  +41.4 ps  rst_n -> g_bank[10].u_arbiter.u_write_round_robin.after_last[7]

Budget
------

The reset's source is the top's last reset stage (``u_reset.window_rst_n``), one flop with
this pin as its only load. That stage is placed beside the pin, so of the budget split of the
specification (section Timing budgets at the partition boundaries) the reset path outside
the window is the source segment alone, 200 ps, with no route across a channel. The window's
constraints now give ``rst_n`` an input delay of 200 ps (scaled with the period in shift),
which leaves 518.7 ps to the farthest flop. The release still reaches every flop in the same
cycle, so nothing that the specification states about reset timing moves. The window's
sign-off configuration takes 27% of the period as the default input budget for this, and
names every other input and output with the full 320 ps and 440 ps.

The top still times the whole path on the window's timing views, and the flat run across
both levels checks it with the real wires on both sides.

Result
------

The window rebuilt from synthesis (``make FLOW_BUILD=build/layout/flow final-fec_window``),
then the top and the flat timing on it:

================================================  ==================  ==================
Reset path at SS, func                            320 ps outside      200 ps outside
================================================  ==================  ==================
window placement (ideal clocks)                   -30.0 ps            +10.2 ps
window final, flow's timing                       +41.4 ps            +54.1 ps
top flop to window pin, flat                      (not run)           150 ps of 200
flat, top stage to farthest window flop           (not run)           +120.0 ps
================================================  ==================  ==================

The flat path runs from the top's stage flop (clock at 366.6 ps) through an inverter and one
buffer to the pin, 150 ps after its clock, and on to
``g_port[2].u_sequencer.read_later_pairs[3]`` with 120.0 ps of slack. In shift the budgets
scale with the 10 ns period and the reset paths have several nanoseconds of slack at every
level. The window's sign-off slack, electrical and constraint checks ran on the new
budget (see the window electrical record); the whole sign-off run did not.
