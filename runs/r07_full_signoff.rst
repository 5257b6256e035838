R07: full sign-off after the RTL freeze
=======================================

Commit 075f387 was built with ``make gds`` from synthesis (the frozen RTL of 61deeda, the
flow of 57f91b0, the fill of 066f011 and the finish stage of 075f387, which reran only the
finish and GDS stages), and ``make signoff`` then ran the sign-off command with every check,
in all four modes at the slow, typical and fast corners, followed by the project's own
scripts. The verdict was SIGNOFF FAIL: 21 checks passed, and the failures are the misses
below together with pending rows from R06 under which nothing failed any more (routing,
IR drop, crossings, DRC and capture output setup), which have been removed.

What changed since R06, and why:

- The ROI queue head and the column packer's slot head are one-hot selects (setup of
  -0.627 and -0.497 ns in R06).
- Each DDR beat register is loaded half a cycle before its mux selects it, the three delay
  cells behind each data mux are kept from repair (R06's repair had sized them into plain
  buffers), and the paths through the mux data pins are cut with a written reason. Output
  hold was -0.642 ns in R06 and is met in func at every corner here.
- Each chain starts with a flop on the falling edge of pix_clk, and hold is repaired in a
  session of its own under the shift and the capture constraints (R06: shift -2.78 ns,
  capture -1.30 ns).
- Straps from every core supply pad to the core ring, the macro grid's halo inside the
  keep-out, spread supply pads, and a TopMetal2 ring spacing of 5 um.
- Port terminals on the bond pads' Metal5, fill fitted to each open polygon, the ECO stage
  on parasitics extracted as sign-off does.

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, antenna, bench, grid, parasitics
   PASS  corners, macros, coverage, exceptions, sdc, gatesim (22 of 22), power, mutants
   PASS  rtl, lvs (25 of 25), goals
   FAIL  slack        58 of 79 items passed
   FAIL  clocks       28 of 41 items passed
   FAIL  constrained  32 of 33 items passed
   FAIL  routing, ir, drc, crossings: only their stale pending rows
   OPEN  electrical   not judged: [[timing.macro_pin]] named bond pad pins
   OPEN  record       runs/signoff.csv not written
   SIGNOFF FAIL

.. list-table::
   :header-rows: 1

   * - item
     - R06
     - R07
   * - setup, func, slow
     - -0.627 ns, 19 endpoints
     - -0.451 ns, 14 endpoints (framer map index to output word)
   * - hold, every mode
     - +0.014 ns func; shift -2.78 ns; capture -1.30 ns
     - -0.018 ns slow, -0.010 ns fast, 3 to 4 endpoints (bank BIST address to read data scan inputs)
   * - DDR output hold, func
     - -0.642 ns slow, -0.534 ns fast
     - met
   * - output setup, bist
     - -2.38 ns
     - -3.00 ns slow, -0.30 ns fast (test-mode budget)
   * - output setup, shift / capture
     - -1.41 ns / -13.3 ns
     - -1.22 ns (link_out_data[15:8] against the rising edge) / met
   * - port skew, pix_clk
     - met
     - 1.02 ns slow against 0.5 ns (chain heads on the falling edge)
   * - clock pin slew, typical
     - 207 ps
     - 334 ps, one pin
   * - routing top layer
     - 71 nets
     - met
   * - static IR drop, BIST load
     - VDD 3.70 %, VSS 5.79 % at 120.0 mW
     - 0.32 % (3.9 mV) at 121.6 mW
   * - DRC
     - not finished
     - 0 markers, density included, extra rules left out as at a release
   * - LVS
     - 25 of 25
     - 25 of 25

The crossings check in shift failed because the shift constraints cut every check at the
scan flops' D pins, the setup bound of the synchronizers included. Only hold is cut there
now. link_out_data[15:8] and link_out_valid carry no chain end in shift and are masked by
the tester, so they now keep a bound of one cycle, as in capture. Both changes apply to run
R08.

Own scripts on the same database: scan shift through all eight chains of 1,064 to 1,065
flops (head included) passes, the floorplan check gives 52.39 % utilization (cells
1.007 mm2, macros 1.801 mm2, core 6,060 x 884.5 um), and the clock report gives pix_clk
port registers within 0.466 ns at slow by their rising-edge arrival. The four-state reset
check failed to compile in this run, since its signal list still named the ROI queue's
binary read index. With the one-hot name it passes 279 checks on the RTL and 427 on the
final netlist, and the deliberate fault still fails it.

Back-end run times on four threads (eight for detailed routing and the ECO): placement
224 s, clock tree 223 s, test-mode hold 76 s, global route 811 s, detailed route 3,032 s,
ECO 2,189 s, GDS 315 s. The shift hold session found no violation, and the capture session
put 29 delay cells on the link inputs.

Not done: no ECO round on the routed database for the misses above, and no run with
``--record``.
