R25: release run of release 1.2
===============================

R25 is ``signoff run signoff/knifefish.toml --release`` on R24's build, from a checkout of
commit 03eadd2, from 00:02 to 00:28. Against the release commit 022c4bc, 03eadd2 changes
only the figures that R24's sign-off recorded in runs/signoff.csv and the generated chain
summary and spare cell map. It ended in SIGNOFF FAIL for one reason, as R17 and R21 did for
releases 1.0 and 1.1.

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 281 s
   PASS  slack        78 of 78 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 617 s
   PASS  lvs          25 of 25 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL knifefish (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The electrical failure is the 19 output bond pad pins of the two 'tool:' rows: a release
admits no open row, and signoff 1.6d still does not take the kit's bond pad pins, which
are pins of a cover cell (tdo 1.983 ns and the link outputs 1.563 ns at slow, 1.064 and
1.026 ns at typical). Every other check passed, the record check against R24's figures
included, so release 1.2 stands where releases 1.0 and 1.1 stood. The mutants check counted
survivors 24, 29, 96 and 104 by the pin-level bench alone (28 of 30 and 18 of 20), within
the bars.
