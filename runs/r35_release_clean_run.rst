R35: clean run of release 1.4
=============================

R35 is ``make signoff`` in a fresh clone of commit 5da7a75, beside the lock, with an empty
build folder and four threads (eight for routing). It builds the flow at 7.5 ns to GDS and
signs the one layout under ``knifefish`` (120 MHz) and ``knifefish-133`` (133.3 MHz), each
with ``--record``, and then runs the project's scripts beside the second sign-off. It
started at 18:17 and the flow reached the GDS in 66 minutes of stage time (detailed routing
1,192 s, the first ECO round 921 s). The final database has sha256 d6059efc9c1a.

Both sign-offs ended SIGNOFF OPEN with 28 checks passed, open only on the slew of the 19
output bond pad pins, the 'tool:' rows of every release. Their figures are committed in
``runs/signoff.csv`` (9e7b467).

The target itself failed. Its path-classes step passed CORE_PERIOD=8.333 on the sub-make's
command line. CORE_PERIOD is a setting of every stage from detailed placement on, so make
began to rebuild the flow in the build folder while the 133 MHz sign-off was still running.
It was stopped at detailed routing, before it reached the final database, whose files kept
their times (6_final.odb 19:21, 6_final.gds 19:23), and ``make signoff`` exited 2 after
7,329 s. The 133 MHz sign-off had read its database and GDS before the rebuild reached
them, and its result is the one recorded. The step now takes PATH_CLASSES_PERIOD (444123a).
The steps that had not run (path-classes at both periods and power-loads under both
configurations) were run afterwards from 9e7b467 on R35's build, with absolute paths so
that no stage rule applies. The intermediate databases 3_place to 5_1_grt in R35's build
folder are those of the rebuild, not of the clean run.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - knifefish (8.333 ns)
     - knifefish-133 (7.5 ns)
   * - setup, slow, func, capture and bist
     - +0.546 ns
     - +0.331 ns
   * - setup, worst over corners
     - +0.386 ns (fast, a pixel input port)
     - +0.331 ns (slow)
   * - hold, fast, every mode
     - +0.096 ns
     - +0.096 ns
   * - link output hold, fast (link_out_data[10] / worst [12])
     - +0.114 / +0.113 ns
     - +0.114 / +0.113 ns
   * - worst core_clk path (path-classes, slow)
     - +1.139 ns
     - +0.331 ns
   * - worst read capture (bank 0, A_CLK 3.170, capture clock 3.261 ns)
     - +1.239 ns
     - +0.431 ns

At 133 MHz the worst core_clk path is output_fifo head_entry[33] to framer map_bits[2].
No path class of R32 is within 0.3 ns at either grade. The read capture margin at 133 MHz
rests on the capture clock arriving 0.09 ns after A_CLK in bank 0, and after A_CLK in every
bank. ``make path-classes`` reports the worst path into A_MEN in any mode; in six banks
(1, 2, 3, 4, 9 and 10) that is rst_n in capture mode, where rst_n drives the resets directly, so their functional
grant slack is not in the table. Where the grant is listed it is +0.837 ns or more at 7.5 ns.

Clocks and power
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R35
     - release 1.3 (R30)
   * - port skew at slow: pix_clk, link_clk, tck
     - 0.212, 0.334, 0.579 ns
     - 0.185, 0.394, 0.579 ns
   * - clock pin slew, typical
     - 128.3 ps
     - 134.65 ps
   * - core_clk insertion at slow (least, mean, most)
     - 2.820, 3.609, 4.366 ns
     - 2.691, 3.506, 4.204 ns
   * - core_clk levels, clock buffers in all trees
     - sinks at 9 to 14, 1,683
     - sinks at 8 to 14, 1,684
   * - BIST power, 120 / 133 MHz
     - 112.66 / 124.40 mW
     - 112.60 mW
   * - IR drop at the BIST load, 120 / 133 MHz
     - 0.28% / 0.31%
     - 0.28%
   * - utilization (routed), synthesized and sign-off cells
     - 51.48%, 29,322 and 29,045
     - 51.45%, 29,409 and 29,133

The tree keeps release 1.3's shape (core_clk levels 1 to 8 carry 1, 1, 1, 2, 3, 4, 6 and 12
buffers, then 52, 49, 289, 609, 292 and 31). It was not made shallower, since setup closed at
both grades without it and the insertion grew by only 0.1 ns.

Project scripts
---------------

Every script that ran passed, and every failing case failed as it must: the STATUS and
wait-limit benches at both periods with their seven bad inputs, the STATUS bench on the
final netlist, scan shift (10 passed, chains of 1,065 and 1,066 with their heads), the
four-state reset simulation (279 and 424 passed), clock report, DDR checks, pin edges,
bond pad slew, the chain map (9 of 9), the floorplan check (utilization 51.48%, chains
1,064 to 1,065 flops), the spare map and check (9 of 9, 0 spares used, worst register
reach 319.30 um against 350), check-dangling (0 of 42,805 cells), check-macro-taps (0 of
912 functional macro inputs unobserved) and the clock tree levels. Outside the target,
``make scan-observe`` passed 6 of 6, and bank 3's A_DIN[32] stuck-at is now seen by the
observation flops of banks 3, 9, 10 and 11. ``make views views-check test-views-check``
in the clone passed 72 of 72 checks with every damaged case failing (1,748 s).

.. code-block:: text

   macro taps: 0 of 912 functional macro inputs unobserved, 0 nets, on build/knifefish/6_final.odb
   dangling cells: 0 of 42805 cells drive nothing, 0 with an output unused
   worst register reach: 319.30 um, u_core.gen_bank\[9\].u_bank.read_data\[22\]_reg to cluster 14 (limit 350 um)
