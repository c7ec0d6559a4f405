Whole sign-off runs
===================

Written by ``scripts/signoff_summary.py`` from each run's report.json.

fec_decoder
-----------

Verdict: OPEN, from ``build/signoff/fec_decoder.full``, a run on the sources of commit d1bf874.

=====  ========  ======  ===================
Check  Item      Status  Text
=====  ========  ======  ===================
goals  power_mw  open    22.266 (at most 21)
=====  ========  ======  ===================

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.023968
hold_slack_ns            0.00929
power_mw                 22.2661
ir_drop_pct              0.462571
mutants_percent          90
control_mutants_percent  90
synth_cells              76579
cell_area_um2            12833.6
die_area_um2             20682.6
wire_length_um           609785
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         76507
=======================  ========

fec_window
----------

Verdict: OPEN, from ``build/signoff/fec_window.full``, a run on the sources of commit d1bf874.

=====  ========  ======  =====================
Check  Item      Status  Text
=====  ========  ======  =====================
goals  power_mw  open    50.981 (at most 46.5)
=====  ========  ======  =====================

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.008779
hold_slack_ns            0.003859
power_mw                 50.9806
ir_drop_pct              0.389714
mutants_percent          90
control_mutants_percent  90
synth_cells              41952
cell_area_um2            9290.45
die_area_um2             21021.3
wire_length_um           763015
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         41938
=======================  ========

fec_pool
--------

Verdict: OPEN, from ``build/signoff/fec_pool.full``, a run on the sources of commit d1bf874.

======  ===========  ======  ====================================================
Check   Item         Status  Text
======  ===========  ======  ====================================================
levels  fec_decoder  open    build/signoff/fec_decoder.full/report.json says OPEN
levels  fec_window   open    build/signoff/fec_window.full/report.json says OPEN
goals   power_mw     open    148.44 (at most 140)
======  ===========  ======  ====================================================

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.028514
hold_slack_ns            0.006068
power_mw                 148.436
ir_drop_pct              1.23814
mutants_percent          86.6667
control_mutants_percent  75
synth_cells              13050
cell_area_um2            3009.12
die_area_um2             167959
wire_length_um           291338
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         361009
=======================  ========
