Whole sign-off runs
===================

Written by ``scripts/signoff_summary.py`` from each run's report.json.

fec_decoder
-----------

Verdict: OPEN, from ``build/signoff/fec_decoder.full``, a run on the sources of commit e8b43c1.

=====  ========  ======  ===================
Check  Item      Status  Text
=====  ========  ======  ===================
goals  power_mw  open    22.245 (at most 21)
=====  ========  ======  ===================

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.024434
hold_slack_ns            0.008788
power_mw                 22.245
ir_drop_pct              0.462286
mutants_percent          90
control_mutants_percent  90
synth_cells              76579
cell_area_um2            12751.4
die_area_um2             20682.6
wire_length_um           608128
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         76507
=======================  ========

fec_window
----------

Verdict: OPEN, from ``build/signoff/fec_window.full``, a run on the sources of commit e8b43c1.

=====  ========  ======  ====================
Check  Item      Status  Text
=====  ========  ======  ====================
goals  power_mw  open    51.07 (at most 46.5)
=====  ========  ======  ====================

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.027172
hold_slack_ns            0.007618
power_mw                 51.0698
ir_drop_pct              0.515286
mutants_percent          86.6667
control_mutants_percent  95
synth_cells              40019
cell_area_um2            9293.69
die_area_um2             21021.3
wire_length_um           762047
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         40006
=======================  ========

fec_pool
--------

Verdict: OPEN, from ``build/signoff/fec_pool.full``, a run on the sources of commit 9b358d8.

======  ===========  ======  ====================================================
Check   Item         Status  Text
======  ===========  ======  ====================================================
levels  fec_decoder  open    build/signoff/fec_decoder.full/report.json says OPEN
levels  fec_window   open    build/signoff/fec_window.full/report.json says OPEN
goals   power_mw     open    147.86 (at most 140)
======  ===========  ======  ====================================================

=======================  ========
Figure                   Value
=======================  ========
setup_slack_ns           0.026916
hold_slack_ns            0.007605
power_mw                 147.857
ir_drop_pct              1.30257
mutants_percent          86.6667
control_mutants_percent  75
synth_cells              12464
cell_area_um2            2889.33
die_area_um2             167959
wire_length_um           282748
bench_coded_gbps         43.202
bench_turnaround_cycles  40
all_levels_cells         358491
=======================  ========
