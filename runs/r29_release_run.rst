R29: release run of release 1.3
===============================

R29 is ``signoff run signoff/knifefish_status.toml --release`` on R27's build, from a
checkout of commit 92dc483, from 07:45 to 08:11. Against the release commit f0108ab,
92dc483 lacks only the two project target fixes found by R27 (the gate-level bench build and
release 1.2's GDS for the mask list), which no sign-off check reads, and carries the
figures that R27's sign-off recorded in runs/signoff.csv under knifefish-status. R27's final
database is the one that every run of the ECO stage has given (sha256 d98b0b4654ad), and its
start database is R24's.

It ended in SIGNOFF FAIL for one reason, as R17, R21 and R25 did for releases 1.0 to 1.2:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   29 of 37 items passed, 298 s
   PASS  slack        78 of 78 items passed, 309 s
   PASS  frozen       8 of 8 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 715 s
   PASS  rtl          6 of 6 items passed, 740 s
   PASS  lvs          25 of 25 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL knifefish-status (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

The electrical failure is the 19 output bond pad pins of the two 'tool:' rows, which a
release does not admit as open: tdo 1.983 ns and the link outputs 1.563 ns at slow, 1.064
and 1.026 ns at typical, as in release 1.2. Every other check passed, the frozen check and
the record check against R27's figures included. The mutants check counted survivors 24,
29, 96 and 104 by the pin-level bench alone (28 of 30 and 18 of 20), the same four as in
release 1.2, within the bars. At a release the new bench does not count for coverage and
mutants, since it is an extra bench.
