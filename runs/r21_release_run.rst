R21: release run of release 1.1
===============================

R21 is ``signoff run signoff/knifefish.toml --release`` on R18's build, whose database is
R19's, from a checkout of commit d021372, from 05:26 to 06:22. Against 1c3e35d, d021372
changes documents, records and scripts that the flow does not read, adds the extra bench
of B04, which a release leaves out, and holds in runs/signoff.csv the figures that R19's
sign-off recorded. It ended in SIGNOFF FAIL for one reason, as R17 did for release 1.0.

.. code-block:: text

   FAIL  electrical   29 of 37 items passed
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  lvs          25 of 25 items passed, 2426 s
   PASS  drc          3 of 3 items passed, 3328 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL knifefish (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The electrical failure is the 19 output bond pad pins of the two 'tool:' rows: a release
admits no open row, and the command does not take the kit's bond pad pins, which are pins
of a cover cell. Every other check passed, the record check included, so release 1.1
stands where release 1.0 stood, with the core's readout power at 27.70 mW. The mutants
check counted survivors 24, 29, 96 and 104 by the pin-level bench alone (28 of 30 and 18
of 20), within the bars.
