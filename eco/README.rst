Functional changes after release 1.1
====================================

Release 1.1 stays buildable from rtl/ and tb/, which keep its sources. A
functional change after it is a patch here, with a note that says what was
wrong, why this fix was chosen and which section of the interface specification
it meets. ``eco/series`` lists the patches in the order in which they apply.

``make eco-sources`` copies rtl/, tb/ and designs/ to ``build/eco/src`` and
applies the series there with no fuzz, so that a patch that no longer fits its
sources stops the build. The design descriptions in the copy name the patched
files, and the ECO's synthesis, layout stage, bench runs and sign-off read them.

========================  ====================================================
Patch                     Change
========================  ====================================================
``short5/rtl.patch``      status word 0 of a leaving block whose arriving
                          block was closed after 4 or 5 beats
``short5/bench.patch``    bench run ``config_short`` (the case of ``config``
                          followed by the 4- and 5-beat blocks of ``short4``
                          and ``short5``) in place of ``config``, since the
                          bench holds twelve runs at most, and the
                          testbench's page updated
========================  ====================================================
