Release 1.3: port budgets in the top's layout
=============================================

Release 1.2 (commit ab287a3) was not signed off. In its ``make signoff`` run the port check
found one window input over its budget at SS::

  FAIL port_clocks: 1 misses, first u_window/pass_scale[0] SS: outside takes 328.1 ps of 320

The path, timed flat on that build with both partitions' netlists and parasitics (the port
check's session, ``report_checks -through u_window/pass_scale[0]``)::

  Startpoint: u_dispatcher.command_scale[0]$_DFFE_PP_
  Endpoint: u_window/g_port[6].u_sequencer.command_scale[0]$_DFFE_PP_
     1    0.5   28.1   85.8  505.5 v u_dispatcher.command_scale[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     3    3.6   26.0   44.2  549.7 v load_slew10172/Y (BUFx2_ASAP7_75t_R)
     1    0.6   15.0   13.1  562.9 ^ _14670_/Y (INVx1_ASAP7_75t_L)
     1    3.3   30.3   36.1  598.9 ^ load_slew10617/Y (BUFx2_ASAP7_75t_R)
     1    5.5   34.0   31.9  630.8 ^ rebuffer3957/Y (BUFx2_ASAP7_75t_SL)
     1    5.1   32.7   45.5  676.3 ^ load_slew11007/Y (BUFx3_ASAP7_75t_R)
     1    1.2   15.5   38.6  715.0 ^ load_slew5234/Y (BUFx2_ASAP7_75t_R)
     1   27.3   54.2   37.6  752.6 ^ load_slew11354/Y (BUFx10_ASAP7_75t_R)
     2    4.2   32.9   78.2  830.8 ^ u_window/rebuffer736/Y (BUFx2_ASAP7_75t_L)
  ...
                             112.0   slack (MET)

Cause
-----

The register sits in the south channel, 92 um below the pin on the window's west edge, and
the pin loads 27 fF inside the window. Design repair split the wire into six buffers
(244 ps from the register's output to the pin), and the path kept 112 ps of slack, because
the top's stages timed the window by its real view, whose setup at that pin is about 80 ps.
Nothing in the top's layout held the pin to the 320 ps outside budget, so the miss was
left to chance: the build of commit a11b535 (release 1.1, made at other thread counts)
used 267.5 ps there, and the four-thread rebuild of the same top 328.1 ps.

Change
------

- Budget views (``flow/port_insertion.tcl``, ``scripts/budget_view.py``,
  ``constraints/fec_pool/partition_budgets.tsv``). Each partition's SS and FF views get a
  copy in which every budgeted input's setup and every budgeted output's late
  clock-to-output is raised to what the budget allows, with 30 ps in hand, from the mean
  clock insertion at the port registers measured at that corner (decoder 312.9 ps at SS
  and 213.7 ps at FF, window 209.6 ps and 131.0 ps). The top's stages from placement to the
  ECO stage read the copies, the final stage and every check the real views. At
  ``pass_scale[0]`` the setup rises from about 80 ps to 219.1 ps at SS.
- The port check judges each pin by its row of the same table, so the window's ``rst_n``
  is held to its 200 ps rather than the 320 ps of other inputs.
- The window's clock pin trails the decoders' by 120 ps at SS, each buffer chosen from three
  sizes (specification, section Timing budgets at the partition boundaries).
- The status word 0 fix of release 1.2 is in the RTL, and the top carries 48 spare scan
  flops (specification, section Spare flops at the top).
- Every layout stage runs at four threads by default, as CI and ``make signoff`` do.

Tries on the way, on the four-thread build (each from the placement stage on):

=====================================  =====================================================
Try                                    Port check
=====================================  =====================================================
budget views, trail 95 ps              FAIL: ``u_decoder_2`` clock pin 39.4 ps off its budget
                                       at FF (limit 37.0); inputs up to 240.4 ps, outputs
                                       325.9 ps
trail 120 ps in BUFx4f steps           FAIL: two buffers overshot to 136.7 ps, ``u_decoder_1``
                                       40.7 ps off at SS
trail 120 ps, buffer size by need      PASS: one BUFx3, 119.1 ps; every pin within 24.2 ps
=====================================  =====================================================

The first try also put the spare flops outside the chains, with SI and SE tied low. The
scan shift check failed (``ERROR 48 scan flops on no chain``), and since a register out of
the chains is untested we stitched them in. The same build's floorplan check reported the
sensor chain as not stitched, because repair had hung 20 buffers on ``scan_in[80]`` between the
south edge and the sensor side and the check followed at most 16. It now follows 64.

Before and after
----------------

"Before" is release 1.2's top in the ``make signoff`` build at ab287a3, "after" release
1.3's top in the ``make signoff`` build at 6c189f5 (8,641 s from an empty build folder,
exit 0), whose final DEFs have the same SHA-256 as the four-thread build that the tries
above ended on. Sign-off figures are the top's whole run under the release bars.

==========================================  ====================  ====================
Top                                         Release 1.2           Release 1.3
==========================================  ====================  ====================
Flat setup, func SS / FF (ps)               +6.1 / +168.7         +6.1 / +168.6
Flat hold, func SS / FF (ps)                +22.5 / +8.5          +22.5 / +10.0
Flat setup, shift SS / FF (ps)              +2,695.3 / +3,346.1   +2,666.0 / +3,331.3
Flat hold, shift SS / FF (ps)               +22.5 / +8.5          +22.5 / +10.0
Largest input budget used (ps of 320)       328.1                 229.3
Largest output budget needed (ps of 518.7)  414.9                 342.0
Clock pin offsets at FF (ps, limit 37.0)    -12.1 to +17.9        -17.6 to +23.5
Clock pin offsets at SS (ps)                -16.1 to +17.4        -24.2 to +19.3
Global route overflow (tracks)              4                     1
Router violations                           0                     0
Setup / hold, sign-off (ps)                 +15.6 / +7.2          +16.5 / +9.2
Clock pin slew at TT, sign-off (ps)         51.9                  29.0
Power at the workload (mW)                  155.6                 155.6
Drop VDD / VSS / VDD_SENSOR                 1.041 / 1.265 /       1.000 / 1.264 /
                                            0.275%                0.275%
Cells across the levels                     362,372               362,372
Spares at the top                           160 gates (5 used by  160 gates, 48 flops
                                            the ECO)
==========================================  ====================  ====================

The decoders are release 1.1's, built to the same final DEFs, so their flow margin at the
write-back outputs stays +2.4 ps at the flow's final stage (route check, ``fec_decoder
slack: setup 2.4 ps``), where sign-off reads the level's worst at +29.3 ps.

The same path on the release 1.3 build runs through three buffers and an inverter, and the
dispatcher's register stays where the placer puts it (south-west of the window)::

     1    0.6   22.5   61.4  520.6 v u_dispatcher.command_scale[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     3    5.6   36.7   47.5  568.2 v load_slew11560/Y (BUFx2_ASAP7_75t_R)
     1    5.8   39.0   25.8  593.9 ^ _14866_/Y (INVx2_ASAP7_75t_SL)
     1    5.8   40.6   43.5  637.4 ^ load_slew12058/Y (BUFx2_ASAP7_75t_L)
     1   27.2   68.4   40.7  678.1 ^ load_slew12371/Y (BUFx5_ASAP7_75t_SL)
     2    4.2   33.1   79.7  757.8 ^ u_window/rebuffer736/Y (BUFx2_ASAP7_75t_L)
  ...
                             210.7   slack (MET)

With the pin held to its budget, repair sized the register and the buffers up, and the pin
is reached at 678.1 ps against 752.6 ps before, 90.7 ps inside the budget. We left the
register's placement alone, since it met its budget with that margin.

The floorplan check ran in full on the placed top of the release build (``make
floorplan-checks`` in ``make signoff``: 14 checks passed, and the self-test failed the check
on each of its 4 damaged copies).
The run on release 1.2's routed DEF that was stopped after ten minutes stays as its record
wrote it. Not run here: the top's flow at other thread counts, and any build of release
1.2's ECO on release 1.3's top, whose ECO scripts left the tree.
