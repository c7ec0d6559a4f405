Whole sign-off runs
===================

Written by ``scripts/signoff_summary.py`` from each run's report.json.

fec_decoder
-----------

Verdict: PASS, from ``build/signoff/fec_decoder.full``, a run on the sources of commit 1359e59.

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

Verdict: PASS, from ``build/signoff/fec_window.full``, a run on the sources of commit c2fdb4b.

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

Verdict: OPEN, from ``build/signoff/fec_pool.full``, a run on the sources of commit 4e00fc3.

=======  ====  ======  ====================================================================
Check    Item  Status  Text
=======  ====  ======  ====================================================================
mutants  all   open    83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
=======  ====  ======  ====================================================================

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.016098
hold_slack_ns            0.009667
power_mw                 154.83
ir_drop_pct              1.27929
mutants_percent          83.3333
control_mutants_percent  85
synth_cells              12258
cell_area_um2            2840.67
die_area_um2             167959
wire_length_um           289194
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         362126
=======================  ========
