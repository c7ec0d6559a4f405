Run records
===========

Each deciding run has a record here: what failed, why, what changed and the figures before
and after. The table of layout stages below is written by ``scripts/run_table.py`` from a
flow build folder, and its first line names the build and the commit.

First synthesis
---------------

The synthesis counts of every level, at both sizings, stand in the specification (section
First synthesis), from the RTL of the current release.

Layout stages
-------------

Setup and hold are the flow's own timing at the slow and fast corners together (placement:
setup at the slow corner with ideal clocks), not sign-off's. Overflow is the global
router's last count of tracks over capacity, and Router DRC the detailed router's count of
violations.

.. include:: table.rst

Records
-------

=====================================  ==========================================================
Record                                 Subject
=====================================  ==========================================================
``flow-decoder-placement.rst``         decoder partition, first floorplan and placement
``decoder-timing.rst``                 decoder long paths restructured inside their stages
``flow-window-placement.rst``          window partition placement and its height
``window-timing.rst``                  window sequencer timing
``flow-pool-placement.rst``            top level placement on the partitions' abstracts
``flow-window-reset.rst``              window reset budget
``flow-window-electrical.rst``         window slew on the scan enable nets
``flow-partition-ir.rst``              partitions' static drop beside the banks
``flow-pool-clocks-power.rst``         top clock skew, scan enable and the partitions' power
``flow-pool-placed-timing.rst``        top setup timing at placement and its repair
``flow-pool-ir.rst``                   top static drop and its mesh
``flow-eco.rst``                       ECO stage after routing, unchanged and injected runs
``flow-pool-congestion.rst``           top global route overflow round the sensor's keep-out
``flow-pool-congestion.png``           top congestion map with the dispatcher split round the keep-out
``flow-pool-congestion-fenced.png``    top congestion map with the west logic fenced
``signoff.rst``                        whole sign-off runs of every level, open items and figures
``flow-port-registers.rst``            port registers at the partition pins, the top's pin nets and the window's clock pin
``flow-spares.rst``                    spare cells at every level, timing and utilization before and after
``signoff-paths.rst``                  worst setup and hold path of every level, and what is next
``repairs-1.5.rst``                    release 1.5 repairs: one-decoder ports, gaps, reused slots, skip counts, port reset, scan enable, stamps
``repairs-1.6.rst``                    release 1.6: one decoder a partition under periodic gaps, the window's area and power, sign-off
``repairs-1.7.rst``                    release 1.7: one decoder a partition with interruptions anywhere, the credit forecast, sign-off
``eco-status-word0.rst``               release 1.2: the status word 0 fix as an ECO of the top
``port-budgets.rst``                   release 1.3: partition pins held to their budgets in the top's layout
``power-recovery.rst``                 release 1.4: power by level and unit, the clock gates, the attempts and the scan_in[80] path
``flow-window-congestion-78um.png``    window congestion map at 77.76 um, before the row grew
``flow-window-congestion-95um.png``    window congestion map at 95.04 um
=====================================  ==========================================================
