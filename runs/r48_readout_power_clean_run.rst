R48 and R49: readout power under its cap, setup missed at 133.3 MHz
===================================================================

R48 is ``make signoff`` in a fresh clone of commit 0b69ec4, beside the lock, with four
threads (eight for routing). Its build folder started as a copy of R47's, so synthesis,
floorplan and power grid, whose inputs had not changed, were kept, and make reran every
stage from global placement on, since the placement settings had changed. The flow
reached the GDS in 129 minutes of stage time, final database sha256 a2585c818086. The
sign-off under ``knifefish`` ended SIGNOFF OPEN with 28 checks passed, open only on the slew
of the 19 output bond pad pins, the 'tool:' rows of every release. The sign-off under
``knifefish-133`` ended SIGNOFF FAIL with 27 passed: setup at slow misses by 0.108 ns on one
endpoint in func, capture and bist. R48 is therefore not signed, and R41 stays the current
layout. The figures of both sign-offs are committed in ``runs/signoff.csv``. Of the
project scripts only ``make check-dangling`` failed (below), and the target ended with exit
2.

R48 has the RTL of R44 to R47 (e4ad9f9) and two flow changes:

- placement's electrical repair spaces repeaters 1,000 um apart instead of 600 um and
  sizes them up to sg13g2_buf_4 (f68acc1);
- an ECO round sizes up the driver of a slew or capacitance miss that its repairs left as
  the extraction saw it (f68acc1, 0b69ec4).

The first form of the second change held the drivers through the round's repairs, and
R48's first attempt stopped in its first round when slew repair met a held load:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'wire12852/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net12852

0b69ec4 sizes the drivers after the repairs instead, and make resumed from that round.

Repeaters on the bank buses
---------------------------

R47's readout drew 3.12 mW in 3,313 repeaters that placement's repair put on long wires
(2,214 of them sg13g2_buf_8) and 0.53 mW in 353 more for the wire length limit. Repair
reports about 1,500 um as the repeater spacing of least delay on these layers, and sized
each repeater for a 600 um span. Built from R47's placement inputs, the two settings were
compared at the tree stage with the power estimate of ``scripts/power_estimate.tcl`` and
R47's readout activity:

.. list-table:: Readout estimate at the tree stage, typical, mW
   :header-rows: 1

   * - setting
     - clock
     - sequential
     - combinational
     - core
     - setup at slow after the tree's repair
   * - 600 um, any buffer (R47)
     - 7.238
     - 9.380
     - 8.016
     - 27.689
     - +0.020 ns
   * - 1,000 um, up to buf_4
     - 7.233
     - 9.389
     - 7.149
     - 26.824
     - -0.034 ns

In R48's readout the long-wire repeaters are 2,314 cells drawing 2.28 mW, and those for
the length limit 170 cells drawing 0.35 mW. With only buf_8 and buf_16 left out, repair took the delay cells as its weakest buffer
and put 4,456 sg13g2_dlygate4sd3_1 on fanout nets, so those are left out as well.

Slew at the macro pins
----------------------

Placement's buf_2 and buf_4 repeaters left more macro data pins near their limit on the
routed wires. The second round sized eight drivers of bank 9 and bank 1 A_DIN pins from
buf_2 to buf_4, and the third round's two misses (bank 11 A_DIN[23] and A_DIN[26]) were
rebuffered by its slew repair. Sign-off finds no pin over its limit other than the 19
bond pad pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R41
     - R48
   * - readout core power, 120 MHz (make power-loads)
     - 28.13 mW
     - 27.28 mW
   * - readout core power, 133.3 MHz
     - 29.23 mW
     - 28.37 mW
   * - clock, sequential, combinational, macros at 120 MHz
     - 7.70, 9.53, 7.84, 3.06 mW
     - 7.67, 9.40, 7.15, 3.06 mW
   * - power with BIST on all macros, 120 / 133.3 MHz
     - 113.18 / 124.95 mW
     - 113.05 / 124.81 mW
   * - worst setup slack, 120 MHz (func and bist, fast, slow)
     - 0.345, 0.459 ns
     - 0.287, 0.336 ns
   * - worst setup slack at slow, 133.3 MHz
     - 0.338 ns
     - -0.108 ns
   * - worst hold slack
     - 0.064 ns
     - 0.082 ns
   * - clock pin slew, typical
     - 140.5 ps
     - 147.7 ps
   * - IR drop at BIST, 120 MHz
     - 0.29%
     - 0.28%
   * - pins over their slew limit other than the bond pad pins
     - 3
     - 0
   * - cell area
     - 962,960 um2
     - 936,767 um2

Clock pin slew at typical is 147.7 ps against the 150 ps limit, 7.2 ps above R41 and
24.6 ps above R45. Its cause was not looked into.

Setup at 133.3 MHz
------------------

The failing path runs from the framer's out_word[16] through the CRC terms to
data_term[16]:

.. code-block:: text

   8  199.3545  0.6392  0.5879   5.1280 ^ fanout19735/X (sg13g2_buf_2)
   5   57.2851  0.3681  0.4510   6.0168 ^ rebuffer16258/X (sg13g2_buf_1)
   1   41.7450  0.5891  0.5467   9.7992 v u_core.u_framer.u_crc32.data_term[16]_reg_D_sg13g2_o21ai_1_Y_B1_sg13g2_nand3_1_Y/Y (sg13g2_nand3_1)
                                -0.1085   slack (VIOLATED)

The flow's last reading before it was +0.132 ns at slow, on the extraction of the third
ECO round's input. That round's own edits are routed and not timed again, and a
sg13g2_buf_2 from the second round and a sg13g2_nand3_1 driving 42 fF now sit on the path.
The third round's setup repair reported on this very net:

.. code-block:: text

   [INFO RSZ-0094] Found 76 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_core.u_framer.out_word\[16\]_reg/Q

and it left two buffers of the path's fanout nets driving nothing, which ``make
check-dangling`` finds on the final database (fanout19730 and fanout19736, both
sg13g2_buf_2). A repair on the final routed database, timed again on its own extraction,
and the removal of those two buffers are the next step; neither was made.

Beside the target
-----------------

On R48's final database, in a second clone of 0b69ec4, while ``make signoff`` was still
running its sign-offs and scripts:

- ``make views views-check test-views-check`` passed 72 of 72 checks, and each of the seven
  damaged copies failed at its named check.
- ``make scan-observe`` on the final database passed 6 of 6 checks.
- R49 is ``signoff run signoff/knifefish.toml --release`` with R48's rows in the clone's
  ``runs/signoff.csv`` before they were committed. It ended SIGNOFF FAIL with 28 passed.
  Besides the bond pad rows, which a release run does not admit as open, it failed the
  mutants: over the own testbench alone, 25 of 30 of the draw are caught (83.3%, at least
  85%), with survivors 12, 13, 23, 24 and 25. Its record check passed 23 of 23.
- The release run under ``knifefish-133`` was not run, since that sign-off failed.
