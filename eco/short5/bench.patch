--- a/designs/fec_decoder.json
+++ b/designs/fec_decoder.json
@@ -75,7 +75,7 @@
       "+test=workload",
       "+test=uncontended",
       "+test=modes",
-      "+test=config",
+      "+test=config_short",
       "+test=sensor",
       "+test=contention",
       "+test=reset_core",
--- a/designs/fec_pool.json
+++ b/designs/fec_pool.json
@@ -89,7 +89,7 @@
       "+test=workload",
       "+test=uncontended",
       "+test=modes",
-      "+test=config",
+      "+test=config_short",
       "+test=sensor",
       "+test=contention",
       "+test=reset_core",
--- a/designs/fec_window.json
+++ b/designs/fec_window.json
@@ -75,7 +75,7 @@
       "+test=workload",
       "+test=uncontended",
       "+test=modes",
-      "+test=config",
+      "+test=config_short",
       "+test=sensor",
       "+test=contention",
       "+test=reset_core",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,9 +53,10 @@
 Runs
 ----
 
-The runs are those of the test plan of the specification, plus ``reset_sweep``. Times are
-for the Verilator binary on this machine, from the bench check of ``pool.bench`` while
-other jobs shared it, 24 seconds for all twelve.
+The runs are those of the test plan of the specification, plus ``reset_sweep``, with
+``config_short`` in place of ``config``. Times are for the Verilator binary on this machine,
+from the bench check of ``pool.bench`` while other jobs shared it, 24 seconds for the
+twelve runs of release 1.1. ``config_short`` was timed with the simulator alone.
 
 ==========================  ============================================================  =======
 Run (plusargs)              Content and figures                                           Seconds
@@ -90,6 +91,12 @@
                             ``+verilator+rand+reset+2 +verilator+seed+7``).
 ``test=reset_transfer``     Resets across request and reading crossings, from the case.   8.3
 ``test=reset_sweep``        The bench's own traffic and sensor resets (see below).        5.9
+``test=config_short``       The case of ``config``, unchanged, followed by the 4- and      1.0
+                            5-beat blocks of the cases ``short4`` and ``short5`` without
+                            passes. Status word 0 of each block leaving during a 4- or
+                            5-beat block must carry the sample of that short block's
+                            first beat, also when one or two blocks arrive before its
+                            status is copied (status lines 257, 265, 273 and 284).
 ==========================  ============================================================  =======
 
 ``reset_sweep`` needs no case file. It sends blocks of random soft values with no passes,
@@ -161,12 +168,13 @@
 -------
 
 Each level's mutants are drawn by ``signoff run signoff/LEVEL.toml --only mutants`` over
-the RTL as it stands in the pool, so every mutant is judged by these twelve runs. The
-figures below are caught mutants of the draw over all modules (26 of 30 needed) and of the
-draw in control logic (14 of 20 needed). The decoder is measured without its unit
-testbench, which its configuration adds as an extra bench and which does not count at a
-release (``fec_decoder.mut4`` ran with it, and sign-off gives the same figures for the
-pool's bench alone). Each row names the ``--out`` folder of the run under ``build/signoff/``. A level's
+the RTL as it stands in the pool, so every mutant is judged by the bench's runs. The
+figures below were drawn on release 1.1's RTL with its twelve runs, before
+``config_short`` took the place of ``config``, and were not drawn again. They are caught mutants
+of the draw over all modules (26 of 30 needed) and of the draw in control logic (14 of 20
+needed). The decoder is measured without its unit testbench, which its configuration
+adds as an extra bench and which does not count at a release (``fec_decoder.mut4`` ran
+with it, and sign-off gives the same figures for the pool's bench alone). Each row names the ``--out`` folder of the run under ``build/signoff/``. A level's
 run takes 8 to 13 minutes with ``-j 4``.
 
 ============  ==========  ========  ========  ====================  ==================================
@@ -302,10 +310,11 @@
 Coverage
 --------
 
-``signoff run signoff/LEVEL.toml --only coverage`` over the twelve runs gave 100% of lines
-at every level, and 99.4% of branches in the decoder, 98.5% in the window and 98.4% at
+``signoff run signoff/LEVEL.toml --only coverage`` over release 1.1's twelve runs gave 100% of
+lines at every level, and 99.4% of branches in the decoder, 98.5% in the window and 98.4% at
 the top. With the short run and the denser gaps the top reaches 98.7% of its branches
-(``fec_pool.cov``), and the other levels were not measured again. No branch is excluded.
+(``fec_pool.cov``), and the other levels were not measured again. Coverage was not
+measured with ``config_short``. No branch is excluded.
 These branches are not reached.
 
 =====================================  ===================================================
@@ -364,12 +373,13 @@
   around the run wrote is masked, so a pass that the dispatcher skips, or one that reads a
   slot after its reuse, is not checked there. The words that the short blocks wrote are
   compared.
-- Blocks closed after 5 beats are left out of the short run. With one, the status word at
-  beat 3 of the block leaving during it carries the sample of the next arriving block (the
-  leaving block number one too high), where the interface specification gives the sample
-  of the short block's own first beat. Blocks of 6 beats and more agree with it. The run
-  ``test=short5`` shows this miss and stays out of the twelve runs. Its only error is
-  status line 11, where block 3 reads number 4 while block 11 arrives with 5 beats.
-  ``make known-misses`` runs it in the simulator and passes only while the bench fails
-  there and nowhere else. ``make known-misses-selftest`` checks that the runner fails on
-  a copy of the run whose 5-beat block has 6 beats, where the bench passes.
+- Blocks closed after 4 or 5 beats come only from the end of ``config_short``, which holds
+  the blocks of the cases ``short4`` and ``short5`` at full rate in staircase mode within
+  the first epoch. Such blocks with gaps, in OFEC mode
+  or just after a core reset are not run. The block leaving during such a block must
+  carry in status word 0 at beat 3 the sample taken at the short block's own first beat,
+  also when one or two later blocks arrive before its status is copied. Release 1.1 gave
+  the sample of the latest arrival there, the leaving block number one or two too high,
+  and ``make known-misses`` checks that ``short4`` and ``short5`` still fail that way on its
+  sources and pass on the patched ones, and that ``config_short`` holds their blocks. Blocks of 3 beats or fewer drive leaving blocks without a
+  status beat.
--- a/tb/runs.json
+++ b/tb/runs.json
@@ -2,7 +2,7 @@
   "+test=workload",
   "+test=uncontended",
   "+test=modes",
-  "+test=config",
+  "+test=config_short",
   "+test=sensor",
   "+test=contention",
   "+test=reset_core",
