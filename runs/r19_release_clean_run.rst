R19: clean run of release 1.1
=============================

R19 is ``make signoff`` in a fresh clone of commit 1c3e35d with an empty build folder, run
from 02:20 to 05:39 without a stop (3 h 19 min), beside R18 for its first two hours. Commit 1c3e35d is the
design of release 1.1. Against R18 (commit 2e4fe89) it adds only the gating bench and its
entry in signoff/knifefish.toml, which no stage of the flow reads.

The final database has R18's sha256 (8249a767ac91), and so do the synthesized netlist, the
placed, tree and routed databases and the final netlist. 155 of the 156 sign-off figures
equal R18's; only the RTL simulation's seconds differ (8.363 and 8.325 s), and
runs/signoff.csv is R18's. The GDS differs from R18's only in the date fields of 283
library and cell header records.

.. list-table::
   :header-rows: 1

   * - stage
     - R18
     - R19
   * - synthesis
     - 50 s
     - 51 s
   * - global placement
     - 115 s
     - 216 s
   * - clock tree
     - 218 s
     - 312 s
   * - global routing
     - 739 s
     - 636 s
   * - detailed routing
     - 2,608 s
     - 2,818 s
   * - first, second and third ECO rounds
     - 1,641, 37 and 34 s
     - 1,523, 33 and 47 s
   * - scan-out delay stage
     - 576 s
     - 514 s
   * - GDS
     - 313 s
     - 258 s

The two runs shared the machine, so their stage times are not a measure of either.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   29 of 37 items passed
   PASS  lvs          25 of 25 items passed, 2295 s
   PASS  drc          3 of 3 items passed, 3025 s
   SIGNOFF OPEN knifefish (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical misses are the 19 output bond pad pins of the two 'tool:' rows. The figures
of the README's targets table and the power tables of R18's record are therefore R19's too.

Every project script passed and ``make signoff`` ended with exit 0: scan shift 10 of 10,
the four-state reset simulation 279 and 424, the clock report, the DDR data checks, the pin
edge distances, the bond pad slew at three corners, the chain map 9 of 9 (the map equal to
R18's), the floorplan check at 51.60%, and ``make power-loads`` 3 of 3. All 40 reports of
the build folder are byte for byte R18's, and both loads of ``make power-loads`` gave R18's
13 of 13 figures: 58.35 mW at readout, of which the core 27.70 mW, and 114.04 mW at BIST.

The gating bench ran as an extra bench in the coverage and mutants checks, which caught 29
of 30 and 18 of 20 mutants (survivors 29, 96 and 104) and covered 99.08% of lines and
98.23% of branches, 97.9% and 97.6% by the pin-level bench alone. The hand-off views were
built and read back on a copy of R18's build, the same database, at commit a76ddb1:
``make views-check`` passed 52 of 52 checks and each of the six failing cases of
``make test-views-check`` failed at its named check. Not run on R19: the views themselves,
``make scan-observe`` and the March SS fault list, which CI runs on the placed database.
