--- a/designs/fec_decoder.json
+++ b/designs/fec_decoder.json
@@ -83,7 +83,9 @@
       "+test=reset_both",
       "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
       "+test=reset_transfer",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=short5",
+      "+test=short4"
     ]
   },
   "flow": {
--- a/designs/fec_pool.json
+++ b/designs/fec_pool.json
@@ -97,7 +97,9 @@
       "+test=reset_both",
       "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
       "+test=reset_transfer",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=short5",
+      "+test=short4"
     ]
   },
   "flow": {
--- a/designs/fec_window.json
+++ b/designs/fec_window.json
@@ -83,7 +83,9 @@
       "+test=reset_both",
       "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
       "+test=reset_transfer",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=short5",
+      "+test=short4"
     ]
   },
   "flow": {
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,9 +53,11 @@
 Runs
 ----
 
-The runs are those of the test plan of the specification, plus ``reset_sweep``. Times are
-for the Verilator binary on this machine, from the bench check of ``pool.bench`` while
-other jobs shared it, 24 seconds for all twelve.
+The runs are those of the test plan of the specification, plus ``reset_sweep`` and the two
+runs of 4- and 5-beat blocks, ``short5`` and ``short4``. Times are for the Verilator binary
+on this machine. Those of the first twelve come from the bench check of ``pool.bench``
+while other jobs shared it, 24 seconds for the twelve, and those of ``short5`` and
+``short4`` from the binary of the patched sources run alone.
 
 ==========================  ============================================================  =======
 Run (plusargs)              Content and figures                                           Seconds
@@ -90,6 +92,15 @@
                             ``+verilator+rand+reset+2 +verilator+seed+7``).
 ``test=reset_transfer``     Resets across request and reading crossings, from the case.   8.3
 ``test=reset_sweep``        The bench's own traffic and sensor resets (see below).        5.9
+``test=short5``             Blocks of 6, 13, 5, 21 and 29 beats without passes. Status    0.4
+                            word 0 of block 3, which leaves while block 11 arrives with
+                            its 5 beats, must carry the sample of block 11's first beat
+                            (status line 11, leaving block number 3).
+``test=short4``             Blocks of 4 beats followed by a long block, by a 1-beat       0.4
+                            block and by two, so that one or two blocks arrive before
+                            the leaving block's status is copied. Blocks 3, 6 and 10
+                            must read their own numbers in status word 0 (status lines
+                            11, 19 and 27).
 ==========================  ============================================================  =======
 
 ``reset_sweep`` needs no case file. It sends blocks of random soft values with no passes,
@@ -161,12 +172,13 @@
 -------
 
 Each level's mutants are drawn by ``signoff run signoff/LEVEL.toml --only mutants`` over
-the RTL as it stands in the pool, so every mutant is judged by these twelve runs. The
-figures below are caught mutants of the draw over all modules (26 of 30 needed) and of the
-draw in control logic (14 of 20 needed). The decoder is measured without its unit
-testbench, which its configuration adds as an extra bench and which does not count at a
-release (``fec_decoder.mut4`` ran with it, and sign-off gives the same figures for the
-pool's bench alone). Each row names the ``--out`` folder of the run under ``build/signoff/``. A level's
+the RTL as it stands in the pool, so every mutant is judged by the bench's runs. The
+figures below were drawn on release 1.1's RTL with the first twelve runs, before
+``short5`` and ``short4`` joined them, and were not drawn again. They are caught mutants
+of the draw over all modules (26 of 30 needed) and of the draw in control logic (14 of 20
+needed). The decoder is measured without its unit testbench, which its configuration
+adds as an extra bench and which does not count at a release (``fec_decoder.mut4`` ran
+with it, and sign-off gives the same figures for the pool's bench alone). Each row names the ``--out`` folder of the run under ``build/signoff/``. A level's
 run takes 8 to 13 minutes with ``-j 4``.
 
 ============  ==========  ========  ========  ====================  ==================================
@@ -302,10 +314,11 @@
 Coverage
 --------
 
-``signoff run signoff/LEVEL.toml --only coverage`` over the twelve runs gave 100% of lines
-at every level, and 99.4% of branches in the decoder, 98.5% in the window and 98.4% at
+``signoff run signoff/LEVEL.toml --only coverage`` over the first twelve runs gave 100% of
+lines at every level, and 99.4% of branches in the decoder, 98.5% in the window and 98.4% at
 the top. With the short run and the denser gaps the top reaches 98.7% of its branches
-(``fec_pool.cov``), and the other levels were not measured again. No branch is excluded.
+(``fec_pool.cov``), and the other levels were not measured again. Coverage was not
+measured with ``short5`` and ``short4``. No branch is excluded.
 These branches are not reached.
 
 =====================================  ===================================================
@@ -364,12 +377,12 @@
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
+- Blocks closed after 4 or 5 beats come only from ``short5`` and ``short4``, which run at
+  full rate in staircase mode within the first epoch. Such blocks with gaps, in OFEC mode
+  or just after a core reset are not run. The block leaving during such a block must
+  carry in status word 0 at beat 3 the sample taken at the short block's own first beat,
+  also when one or two later blocks arrive before its status is copied. Release 1.1 gave
+  the sample of the latest arrival there, the leaving block number one or two too high,
+  and ``make known-misses`` checks that both runs still fail that way on its sources and
+  pass on the patched ones. Blocks of 3 beats or fewer drive leaving blocks without a
+  status beat.
--- a/tb/runs.json
+++ b/tb/runs.json
@@ -10,5 +10,7 @@
   "+test=reset_both",
   "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
   "+test=reset_transfer",
-  "+test=reset_sweep"
+  "+test=reset_sweep",
+  "+test=short5",
+  "+test=short4"
 ]
