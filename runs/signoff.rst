Whole sign-off runs
===================

Written by ``scripts/signoff_summary.py`` from each run's report.json.

fec_decoder
-----------

Verdict: PASS, from ``build/signoff/fec_decoder.full``, a run on the sources of commit 6c189f5.

No check failed or stayed open.

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.029266
hold_slack_ns            0.008795
power_mw                 23.5652
ir_drop_pct              0.470571
mutants_percent          90
control_mutants_percent  90
synth_cells              77517
cell_area_um2            12871.1
die_area_um2             20682.6
wire_length_um           637704
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         77433
=======================  ========

fec_window
----------

Verdict: PASS, from ``build/signoff/fec_window.full``, a run on the sources of commit 6c189f5.

No check failed or stayed open.

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.027818
hold_slack_ns            0.008193
power_mw                 51.9971
ir_drop_pct              0.352143
mutants_percent          86.6667
control_mutants_percent  95
synth_cells              40156
cell_area_um2            9152.33
die_area_um2             21021.3
wire_length_um           761985
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         40143
=======================  ========

fec_pool
--------

Verdict: PASS, from ``build/signoff/fec_pool.full``, a run on the sources of commit 6c189f5.

No check failed or stayed open.

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.016475
hold_slack_ns            0.009214
power_mw                 155.577
ir_drop_pct              1.26443
mutants_percent          90
control_mutants_percent  85
synth_cells              12504
cell_area_um2            2779.17
die_area_um2             167959
wire_length_um           281478
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         362372
=======================  ========
