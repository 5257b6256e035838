R09: second ECO round on extracted parasitics, full sign-off
===========================================================

R08's database (commit 37de05b) was taken on from its first ECO round by commit 74dde8c:
the ECO stage now runs twice, the second round on parasitics extracted from the first
round's database in a session of their own. ``make gds`` redid only the new extraction,
the second round, the finish and the GDS stages; the first round's stamp was rewritten for
the stage's new arguments, which leave its work unchanged. ``make signoff`` then ran the
sign-off command with every check, in all four modes at the slow, typical and fast corners,
with ``--record``, and the project's own scripts. The open items were rewritten beforehand
from a timing-only sign-off run on the same layout.

The verdict is SIGNOFF OPEN: 26 checks passed, and what failed is all on the open list.

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, antenna, grid, bench, crossings
   PASS  macros, coverage, parasitics, gatesim (22 of 22), corners, routing, exceptions
   PASS  clocks, power, sdc, mutants, ir, rtl, lvs (25 of 25), drc, goals
   OPEN  slack        74 of 78 items: output setup in bist, output hold in shift
   OPEN  electrical   21 of 37 items: bond pad and output pad slew, SRAM A_DOUT load
   OPEN  constrained  32 of 33 items: port hold in shift
   N/A   record       first figures written to runs/signoff.csv
   SIGNOFF OPEN

The second round started from setup -0.458 ns at slow in its own two-corner session (sign-off
read -0.266 ns on the same database), changed 100 cells (34 resized and 33 buffers for slew
and capacitance, 3 resized for setup, 31 hold buffers) and rerouted their nets in 952 s.

.. list-table::
   :header-rows: 1

   * - item
     - R08
     - R09
   * - setup, func / capture / bist, slow
     - -0.266 ns, 21 endpoints
     - +0.344 ns (framer map index to output word)
   * - hold, every mode and corner
     - met
     - met, +0.114 ns at fast
   * - output hold, shift, fast
     - -0.100 ns
     - -0.097 ns, link_out_data[2] and [3]
   * - output setup, bist
     - -3.03 ns slow
     - -3.03 ns slow, -1.28 ns typical, -0.31 ns fast
   * - port skew
     - pix_clk 0.337 ns, link_clk 0.386 ns
     - pix_clk 0.336 ns, link_clk 0.385 ns
   * - clock pin slew, typical
     - 139 ps
     - 139 ps
   * - slew, slow
     - 56 pins
     - 32 pins: 19 bond pad pins, 7 output pad inputs, 5 scan-out NANDs, 1 SRAM A_DIN
   * - slew, typical
     - 27 pins
     - 19 pins, the bond pad pins only
   * - capacitance, slow / typical
     - 11 / 2 pins
     - 10 / 2 pins, SRAM A_DOUT up to 78.1 fF
   * - static IR drop, BIST load
     - VDD 0.31 %, VSS 0.33 %
     - VDD 0.31 %, VSS 0.33 % (3.95 mV) at 121.7 mW
   * - DRC, LVS
     - clean, 25 of 25
     - clean (591 rules with density), 25 of 25
   * - coverage, mutants (the design's own bench alone)
     - lines 98.9 %, branches 98.1 %; 96.7 % and 90.0 %
     - the same

The project's own scripts on the same database:

- ``make scan-shift``: all eight chains shift through the final netlist, 1,064 to 1,065
  flip-flops each with the head (10 of 10 checks).
- ``make reset-xcheck``: no control output unknown after reset, 279 checks on the RTL and
  427 on the final netlist.
- ``make check-floorplan``: 52.50 % utilization (cells 1.013 mm2, macros 1.801 mm2, core
  6,060.00 x 884.52 um), chains of 1,063 to 1,064 scan flip-flops.
- ``make clock-report`` (placement-estimated wires): pix_clk port registers within
  0.055 ns of their mean at slow, link_clk within 0.488 ns, core_clk insertion 3.65 to
  4.91 ns at slow.
- ``make power-loads``: BIST on all macros 121.7 mW with 0.33 % static drop, the full
  readout at link rate 67.9 mW with 0.18 %; BIST is the heavier load and the IR workload.

After R09, commit d28a1dd narrowed the shift-mode hold cut at the scan flip-flops' D pins
to paths from registers, since R09's constrained check found 35 input ports timed for
setup with hold cut (and the early sign-off in CI found 11). A sign-off run of slack,
constrained, crossings, exceptions and sdc on R09's layout with those constraints passed
constrained, crossings, exceptions and sdc, and left in slack only the two rows that are
still open (bist output setup, shift output hold). The constraints are inputs of every stage
after placement, so the next ``make`` rebuilds from detailed placement; R09's layout and
figures are those of 74dde8c.
