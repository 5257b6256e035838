R14: clean run of the signed figures
====================================

R14 is ``make signoff`` in a fresh clone of commit fe5710b with an empty build folder, run
from start to end without a stop. It repeats R13, whose build had been resumed twice in the
first ECO round.

The final database has the same sha256 (85c4f1f74e7b) in both runs, and each ECO round's
log gives the same slacks and cell counts, so the committed chain map, which names that
hash, is R14's too. The two GDS files differ only in the date fields of their library and
cell header records (one BGNLIB and 283 BGNSTR records).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 47 s
   * - global placement
     - 159 s
   * - clock tree
     - 255 s
   * - global routing
     - 750 s
   * - detailed routing
     - 2,807 s
   * - first, second and third ECO rounds
     - 1,773, 1,412 and 781 s
   * - scan-out delay stage
     - 655 s
   * - GDS
     - 313 s

Sign-off
--------

.. code-block:: text

   OPEN  electrical   29 of 37 items passed, 793 s
   SIGNOFF OPEN knifefish (not signed off): 28 passed; open: electrical; not applicable: frozen,
   rebuilt, levels, faults, record

The electrical items that failed are the 19 output bond pad pins at slow and typical, in
every mode, at the figures of R13 (tdo 1.989 ns and the link outputs 1.563 ns at slow),
each matched by a 'tool:' row of the open list.

Of the 156 figures in sign-off's report, 155 equal R13's, among them every slack, the port
skew, clock slew, power, IR drop, utilization and the DRC count; the one that differs is
the time of the RTL simulation (7.9 s against 7.7 s). runs/signoff.csv is the same in both
runs.

The project's own scripts in the same ``make signoff``: scan shift through all eight chains
(10 of 10 checks), the four-state reset simulation (279 checks on the RTL, 427 on the final
netlist), the clock report, the data checks, the pin-edge report, the bond pad check at all
three corners with its failing case, the chain map with its comparison (9 of 9) and
failing cases, and the floorplan check (52.42%, chains of 1,063 and 1,064 scan flops)
passed. The reports of the clock report, data checks, pin-edge report and bond pad check
are byte for byte R13's, and the regenerated chain map equals the committed one. The power
at both loads passed as in R13 (BIST 120.3 mW with 0.31% of static IR drop, full readout
66.6 mW with 0.16%), and ``make signoff`` ended with exit status 0.
