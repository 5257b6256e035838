R38: clean run of release 1.4
=============================

R38 is ``make signoff`` in a fresh clone of commit 2ec7930, beside the lock, with an empty
build folder and four threads (eight for routing). It started at 21:43 and ended with exit 0
after 254 minutes. It builds the flow at 7.5 ns to GDS, signs the layout under
``knifefish`` (120 MHz) and ``knifefish-133`` (133.3 MHz) with ``--record``, and runs every
project script beside the second sign-off. R35's target had stopped in its path-classes
step, which 444123a fixed; R38 is the first run of release 1.4 in which the target ran to
its end.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - flow to GDS (stage time; detailed routing 2,191 s, ECO rounds 1,747, 551 and 660 s)
     - 126 min
   * - sign-off under knifefish
     - 53 min
   * - sign-off under knifefish-133, beside the project scripts
     - 52 min
   * - project scripts (benches, scan shift, reset simulation, maps, checks, path classes, power loads)
     - 76 min

Both sign-offs ended SIGNOFF OPEN with 28 checks passed, open only on the slew of the 19
output bond pad pins, the 'tool:' rows of every release, which were tried again with
signoff 1.6d and gave the same answer. ``make bondpad-slew`` stands in and passed. The
figures are committed in ``runs/signoff.csv`` (b4e8dcb).

The machine had been replaced since R35, and the stages ran slower (detailed routing 2,191 s
against 1,192 s). The flow's inputs are those of R35 (no file of flow/, rtl/, the design
files or the configurations changed between 5da7a75 and 2ec7930), but the final database
differs: sha256 72a150ced6fa against R35's d6059efc9c1a. One scan flop of bank 5 has a
different drive strength, 16 more endpoints are timed under exceptions, and the wire length
is 0.01% longer. R35's intermediate databases were lost with the machine, so the stage at
which the two runs part was not found. Every figure below holds its bar. The release
runs R39 and R40 and the views are taken on R38's build.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - knifefish (8.333 ns)
     - knifefish-133 (7.5 ns)
     - R35, both grades
   * - setup, slow, func, capture and bist
     - +0.545 ns
     - +0.315 ns
     - +0.546 / +0.331 ns
   * - setup, worst over corners
     - +0.389 ns (fast)
     - +0.315 ns (slow)
     - +0.386 / +0.331 ns
   * - hold, fast, every mode
     - +0.094 ns
     - +0.094 ns
     - +0.096 ns
   * - link output hold, fast (link_out_data[10] / worst [12])
     - +0.114 / +0.112 ns
     - +0.114 / +0.112 ns
     - +0.114 / +0.113 ns
   * - worst core_clk path (path-classes, slow)
     - +1.123 ns
     - +0.315 ns
     - +1.139 / +0.331 ns
   * - worst read capture (bank 0)
     - +1.249 ns
     - +0.441 ns
     - +1.239 / +0.431 ns
   * - worst bank grant, func (bank 11)
     - 
     - +0.822 ns
     - not listed

The worst core_clk path is still output_fifo head_entry[33] to framer map_bits[2], and no
path class is within 0.3 ns at either grade. ``make path-classes`` now lists each bank's
grant as the worst path from a register to A_MEN in func (ac4cae8), run on R38's database
after the target. Eleven banks' grant starts at the extractor's request row and bank 9's at
the core reset synchronizer. The grant slack is +0.822 ns (bank 11) to +2.542 ns at 7.5 ns.

.. code-block:: text

   bank mode       grant  launch   A_CLK  start                                          | mode        read   A_CLK capture
      0 func       1.428   3.102   2.814  u_core.u_extractor.request_row[9]_reg/Q        | func       0.441   3.168   3.266
     11 func       0.822   3.084   2.704  u_core.u_extractor.request_row[7]_reg/Q        | func       0.822   3.046   3.397

Clocks, power and test
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R38
     - R35
   * - port skew at slow (sign-off): pix_clk, link_clk, tck
     - 0.219, 0.329, 0.580 ns
     - 0.212, 0.334, 0.579 ns
   * - clock pin slew, typical
     - 128.3 ps
     - 128.3 ps
   * - core_clk insertion at slow (least, most)
     - 2.839, 4.355 ns
     - 2.820, 4.366 ns
   * - core_clk buffers by level 1 to 14, clock buffers in all trees
     - 1, 1, 1, 2, 3, 4, 6, 12, 52, 49, 289, 609, 292, 31; 1,683
     - the same
   * - BIST power, 120 / 133 MHz
     - 112.65 / 124.39 mW
     - 112.66 / 124.40 mW
   * - core power at readout, 120 / 133 MHz
     - 27.77 / 28.84 mW
     - 27.77 / 28.85 mW
   * - IR drop at BIST / at readout, 120 MHz
     - 0.28% / 0.12%
     - 0.28% / 0.12%
   * - IR drop at BIST / at readout, 133 MHz
     - 0.31% / 0.13%
     - 0.31% / 0.13%
   * - utilization (routed), synthesized and sign-off cells
     - 51.48%, 29,322 and 29,045
     - 51.48%, 29,322 and 29,045
   * - scan chains: scan flops behind the head, shift cycles
     - 1,064 to 1,065, 1,065 to 1,066
     - the same
   * - BIST cycles, 120 / 133 MHz
     - 11,322 / 11,313
     - 11,322 / 11,313
   * - extraction, link utilization, 120 / 133 MHz
     - 0.9984 / 0.9983, 98.83% / 98.85%
     - the same

Project scripts
---------------

Every script passed and every failing case failed as it must: the STATUS and wait-limit
benches at both periods with their bad inputs, the STATUS bench on the final netlist, scan
shift (10 passed), the four-state reset simulation (279 and 424 passed), clock report, DDR
checks, pin edges, bond pad slew, the chain map (9 of 9), the floorplan check, the spare
map and check (9 of 9), check-dangling, check-macro-taps, the clock tree levels, path
classes at both periods and power loads under both configurations.

.. code-block:: text

   macro taps: 0 of 912 functional macro inputs unobserved, 0 nets, on build/knifefish/6_final.odb
   dangling cells: 0 of 42802 cells drive nothing, 0 with an output unused
   worst register reach: 319.30 um, u_core.gen_bank\[9\].u_bank.read_data\[22\]_reg to cluster 14 (limit 350 um)
   full readout at link rate: 58.4 mW, static IR drop 0.12 %

The target ran the wait-limit bench of 2ec7930, before its runs for review rows W3, W4 and
W10 were added. Those runs pass in CI at 75ffe05 and later.
