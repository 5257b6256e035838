R08: clean rebuild with chain heads at the mean arrival and the ECO margins
==========================================================================

Commit 37de05b was built with ``make signoff`` from an empty build folder on a new machine:
synthesis of the frozen RTL (61deeda) to the GDS, then the sign-off command with every
check, in all four modes at the slow, typical and fast corners, and the project's own
scripts. The make was restarted once, right after the GDS, so that its sign-off step wrote
its figures with ``--record``; no stage was redone by that. The sign-off command still read
R06's open items, so its verdict was SIGNOFF FAIL for the rows under which nothing failed
any more as well as for the misses below.

What changed since R07, and why:

- Chain heads: each head's clock inverter is moved up the pix_clk tree to the net whose
  falling arrival brings the head nearest the mean of the pix_clk port registers. The heads
  sat 1.02 ns after that mean in R07; on the placed database they sit within 0.11 ns at the
  slow and the fast corner.
- Shift constraints: only hold is cut at the scan flip-flops' D pins, so the synchronizers
  keep their setup bound, and the masked outputs link_out_valid and link_out_data[15:8]
  keep a bound of one link cycle and no hold, as in capture.
- ECO: setup and hold repair with margins of 0.2 and 0.1 ns, slew and capacitance repair
  with 20% to spare, and a buffer beside any register clock pin more than 1 mm from its tree
  buffer (one pin: bank 5's expect_delay[1]_reg, 1,232 um away, 334 ps of clock slew at
  typical in R07).
- The bond pad pins are no longer named under ``[[timing.macro_pin]]``, which sign-off
  refused, so the electrical check is judged.

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, equiv, bench, parasitics, corners
   PASS  coverage, macros, grid, exceptions, gatesim (22 of 22), sdc, mutants, power, rtl
   PASS  lvs (25 of 25), goals
   FAIL  slack        setup -0.266 ns and the misses below
   FAIL  constrained  port_hold in shift
   OPEN  electrical   under R06's row
   FAIL  crossings, routing, ir, drc, clocks, record: only R06's rows, nothing fails under them
   SIGNOFF FAIL

.. list-table::
   :header-rows: 1

   * - item
     - R07
     - R08
   * - setup, func / capture / bist, slow
     - -0.451 ns, 14 endpoints (framer)
     - -0.266 ns, 21 endpoints (pixel FIFO read index to the frame writer's ring rows)
   * - hold, every mode and corner
     - -0.018 ns slow, 3 to 4 endpoints
     - met (+0.092 ns fast, func)
   * - port skew
     - pix_clk 1.02 ns against 0.5
     - met: pix_clk 0.337 ns, link_clk 0.386 ns at slow
   * - clock pin slew, typical
     - 334 ps
     - 139 ps (pixel receiver entry_data[42], 568 um from its tree buffer)
   * - output setup, shift
     - -1.22 ns
     - met
   * - crossings, shift
     - no bound at the synchronizers
     - met
   * - output hold, shift, fast
     - -0.055 ns
     - -0.100 ns, link_out_data[2] and [3]
   * - output setup, bist
     - -3.00 ns slow
     - -3.03 ns slow, -1.28 ns typical, -0.31 ns fast (test-mode budget)
   * - port hold, shift
     - (the D pins' checks were cut whole)
     - 35 input ports timed for setup with hold cut
   * - electrical
     - not judged
     - slow: 56 pins over slew, 11 over capacitance; typical: 27 and 2
   * - static IR drop, BIST load
     - 0.32 %
     - VDD 0.31 %, VSS 0.33 % (3.95 mV) at 121.7 mW
   * - DRC, LVS
     - clean, 25 of 25
     - clean (591 rules with density), 25 of 25

The ECO's own report after its reroute read setup +0.061 ns on estimated wires, where
sign-off found -0.266 ns: repair in the first round reads the nets it changes from their
global routes. That is what R09's second round addresses.

Back-end run times on four threads (eight for detailed routing and the ECO): synthesis
50 s, placement 216 s, scan 47 s, detailed placement 149 s, clock tree 219 s, test-mode hold
72 s, global route 817 s (no overflow), detailed route 2,824 s, extraction 39 s, ECO
2,302 s (840 new or changed cells), GDS 337 s; about two hours from an empty folder. The
sign-off command took 65 minutes, its DRC being the last check to finish.
