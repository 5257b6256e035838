R16: clean run of release 1.0
=============================

R16 is ``make signoff`` in a fresh clone of commit 64e3f7d with an empty build folder, run
from start to end without a stop, from 18:41 to 22:15 (3 h 34 min). Commit 64e3f7d is the
design of release 1.0. Against R14 (commit fe5710b) it changes:

- flow/legalize.tcl: the lock, legalize and unlock block that flow/eco.tcl and
  flow/scan_out_delay.tcl each carried is one proc, and both stages count the file in
  their stamps;
- flow/eco.tcl: the line after each round's reroute says that it is on global-route
  estimates for every net, not on the routed wires;
- the bench: ``sweep`` waits on pix_clk, every bench clock edge is checked, and
  ``make test-scan-shift`` has a second failing case (the B02 record).

The final database has R14's sha256 (85c4f1f74e7b), so both flow changes are kept. So do
the synthesized netlist and every stage's database before it (synthesis, placement, clock
tree, global and detailed routing, each ECO round and the scan-out stage), and the final
netlist and DEF. Each ECO round logged the slacks and cell counts of R14's. The GDS
differs from R14's only in the date fields of 284 library and cell header records.

.. list-table::
   :header-rows: 1

   * - stage
     - R14
     - R16
   * - synthesis
     - 47 s
     - 45 s
   * - global placement
     - 159 s
     - 188 s
   * - clock tree
     - 255 s
     - 237 s
   * - global routing
     - 750 s
     - 698 s
   * - detailed routing
     - 2,807 s
     - 2,574 s
   * - first, second and third ECO rounds
     - 1,773, 1,412 and 781 s
     - 1,291, 1,252 and 683 s
   * - scan-out delay stage
     - 655 s
     - 610 s
   * - GDS
     - 313 s
     - 252 s

Sign-off
--------

.. code-block:: text

   OPEN  electrical   29 of 37 items passed, 637 s
   PASS  drc          3 of 3 items passed, 2979 s
   SIGNOFF OPEN knifefish (not signed off): 28 passed; open: electrical; not applicable: frozen,
   rebuilt, levels, faults, record

The electrical items that failed are the 19 output bond pad pins at slow and typical in
every mode, each matched by a 'tool:' row of the open list. Of the 156 figures in
sign-off's report, 155 equal R14's; the one that differs is the time of the RTL
simulation (7.1 s against 7.9 s). runs/signoff.csv, which the run rewrote, is unchanged.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R14, fe5710b
     - R16, 64e3f7d
   * - verdict
     - SIGNOFF OPEN, 28 passed, open: electrical
     - the same
   * - setup slack, slow, func, capture and bist
     - +0.313 ns
     - +0.313 ns
   * - setup slack, fast, func and bist
     - +0.304 ns
     - +0.304 ns
   * - hold slack, fast, func and bist; shift
     - +0.048 ns; +0.112 ns
     - +0.048 ns; +0.112 ns
   * - port skew from the mean, slow
     - pix_clk 0.322 ns, link_clk 0.368 ns
     - the same
   * - clock pin slew, typical
     - 122 ps
     - 122 ps
   * - power and static IR drop, BIST; readout
     - 120.3 mW, 0.31%; 66.6 mW, 0.16%
     - the same
   * - utilization
     - 52.42%
     - 52.42%
   * - DRC markers; LVS; gate-level simulation
     - 0; 25 of 25; 24 of 24
     - the same
   * - bench; coverage, lines and branches
     - 18 of 18; 99.07%, 98.25%
     - the same
   * - mutants (``make signoff``, extra bench included)
     - 100% all, 90.0% control
     - the same
   * - BIST cycles; extraction; link utilization
     - 11,322; 0.9984 words per cycle; 98.83%
     - the same
   * - final database, sha256
     - 85c4f1f74e7b
     - 85c4f1f74e7b

Project scripts
---------------

The project's own scripts in the same ``make signoff`` passed: scan shift through all eight
chains (10 of 10, each chain's result line equal to R14's), the four-state reset
simulation (279 checks on the RTL, 427 on the final netlist), the clock report, the data
checks, the pin-edge report, the bond pad check at all three corners with its failing
case, the chain map with its comparison (9 of 9) and failing cases, the floorplan check
(52.42%) and the power at both loads (3 of 3). ``make signoff`` ended with exit status 0.

Of the 44 reports in the build's report folder, 43 are byte for byte R14's, the reports of
the project scripts among them. The third ECO round's worst setup paths
(``eco3_setup.txt``) list the same slacks, but one of two paths of equal slack is another
bank's (bank 1 against bank 2); R13's and R14's reports differ in the same way.

On R16's final database, in a copy of its build folder at commit c9090cf:

- ``make views`` built the views without rebuilding a stage, and ``make views-check`` passed
  52 of 52 checks; each of the six damaged copies of ``make test-views-check`` failed at its
  named check. The LEF, the Liberty views, both netlists and the four SDC views are byte
  for byte those built on R13's database; the three SPEF views differ only in their
  ``*DATE`` line, and the GDS view only in its date fields;
- ``make scan-observe`` passed 6 of 6 checks.

CI
--

``.ci/run`` with an empty HOME passed on a fresh clone of commit c9090cf (its code is
64e3f7d's), in 18 minutes: bench 18 of 18 with the clock edge check, coverage,
mutants, the March SS fault list (180 simulations, none escaped), placement and the early
sign-off, and the failing cases, among them both of ``make test-scan-shift``.

The release run on this build is R17.
