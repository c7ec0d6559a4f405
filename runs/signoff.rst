Whole sign-off runs
===================

Written by ``scripts/signoff_summary.py`` from each run's report.json.

fec_decoder
-----------

Verdict: PASS, from ``build/signoff/fec_decoder.full``, a run on the sources of commit 1f0d8c6.

No check failed or stayed open.

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.036755
hold_slack_ns            0.010836
power_mw                 23.1578
ir_drop_pct              0.474857
mutants_percent          90
control_mutants_percent  90
synth_cells              77517
cell_area_um2            12736.2
die_area_um2             20682.6
wire_length_um           604382
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         77433
=======================  ========

fec_window
----------

Verdict: PASS, from ``build/signoff/fec_window.full``, a run on the sources of commit f3d5ca8.

No check failed or stayed open.

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.016619
hold_slack_ns            0.008733
power_mw                 52.6226
ir_drop_pct              0.390714
mutants_percent          86.6667
control_mutants_percent  95
synth_cells              40156
cell_area_um2            9219.43
die_area_um2             21021.3
wire_length_um           749944
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         40143
=======================  ========

fec_pool
--------

Verdict: PASS, from ``build/signoff/fec_pool.full``, a run on the sources of commit 6a6b07b.

No check failed or stayed open.

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.021874
hold_slack_ns            0.010063
power_mw                 154.655
ir_drop_pct              1.28
mutants_percent          90
control_mutants_percent  85
synth_cells              12258
cell_area_um2            2809.89
die_area_um2             167959
wire_length_um           286534
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         362126
=======================  ========
