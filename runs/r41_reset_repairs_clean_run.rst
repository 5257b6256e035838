R41 to R43: the reset repairs
=============================

R41 is ``make signoff`` in a fresh clone of commit 8db85a0, beside the lock, with an empty
build folder and four threads (eight for routing). It started at 18:41 and ended with exit
0 after 244 minutes. The flow reached the GDS in 123 minutes of stage time, final
database sha256 de6ce7d7ba41. Both sign-offs ended SIGNOFF OPEN with 28 checks passed, open
only on the slew of the 19 output bond pad pins, the 'tool:' rows of every release.
``make bondpad-slew`` stands in and passed. The figures are committed in
``runs/signoff.csv``.

The layout carries six reset repairs against release 1.4: the beat registers and the DDR
stage of the link output without reset, a SOFT_RESET write taken beside the command FIFO, a
frame event for every pixel reset, a link reset that leaves the record FIFO and the framer
alone, byte_valid leaving reset high, and async FIFOs that only rst_n clears directly and
that a soft reset flushes by a handshake (d134dcd, 80f16f1, 8db85a0).

R42: crossings without the reset entry
--------------------------------------

Sign-off's crossings check was run with ``--only crossings`` on floorplan databases, with
``files.odb`` pointed at them in a scratch copy of the configuration.

.. list-table::
   :header-rows: 1

   * - design and configuration
     - result
   * - release 1.4 (933f024), its own configuration
     - PASS
   * - release 1.4, the entry for u_reset_core, u_reset_core_func, u_reset_pixel and
       u_reset_link removed
     - FAIL, 12 unlisted crossings in func and in bist, each a domain reset into the other
       side's FIFO reset synchronizer
   * - 80f16f1's first form, the configuration of 80f16f1
     - FAIL, combinational logic (core_soft_reset OR pixel_soft_reset) ahead of the new
       pixel soft-reset synchronizer; mended in 80f16f1 before it was committed
   * - 80f16f1, its configuration
     - PASS, 21 of 21 items

On R41's final netlist the check passed 19 of 19 items under both configurations.

R43: working builds
-------------------

The first layout of the flush handshake, built in the working folder before 8db85a0, read
-1.368 ns at slow at 7.5 ns after global route (flow readings, the kit's Liberty), against
-0.466 ns for release 1.4's first build at this grade (R34). Every worst path ran from
u_bist_mode_sync through the flush OR that formed write_full into the record FIFO's entry
gates, and placement's setup repair had threaded that net through about forty buffers.
With the full and empty flags registered again (8db85a0) the same folder read -0.697 ns
after global route (framer crc32 terms, as in earlier builds), -1.100 ns routed, -0.118 ns
after the first ECO round and -0.035 ns after the second. That build then stopped in the
third round with an error of the repair tool:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout9485/X' and net
   'net9484' at grid (3200400, 802800): found route to 1 pins, expected 8

R41, built from the same inputs in its own folder, passed that round, so the stage was not
changed.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - knifefish (8.333 ns)
     - knifefish-133 (7.5 ns)
     - R38, both grades
   * - setup, slow, func, capture and bist
     - +0.459 ns
     - +0.338 ns
     - +0.545 / +0.315 ns
   * - setup, worst over corners
     - +0.345 ns (fast)
     - +0.338 ns (slow)
     - +0.389 / +0.315 ns
   * - hold, fast
     - +0.064 ns
     - +0.064 ns
     - +0.094 ns
   * - worst read capture (path-classes)
     - +1.295 ns (bank 3)
     - +0.487 ns (bank 3)
     - +1.249 / +0.441 ns (bank 0)
   * - worst bank grant, func (bank 11)
     - +1.834 ns
     - +1.026 ns
     - +1.630 / +0.822 ns

The worst core_clk path at 7.5 ns is framer crc32 remainder[1] to remainder[21], and
path-classes finds no failing endpoint in func, capture or bist. Hold fell from +0.094 to
+0.064 ns at fast and stays met in every mode.

Clocks, power and test
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R41
     - R38
   * - port skew at slow (sign-off): pix_clk, link_clk, tck
     - 0.196, 0.338, 0.569 ns
     - 0.219, 0.329, 0.580 ns
   * - clock pin slew, typical
     - 140.5 ps
     - 128.3 ps
   * - BIST power, 120 / 133 MHz
     - 113.18 / 124.95 mW
     - 112.65 / 124.39 mW
   * - core power at readout, 120 / 133 MHz
     - 28.13 / 29.23 mW
     - 27.77 / 28.84 mW
   * - IR drop at BIST / at readout, 120 MHz
     - 0.29% / 0.12%
     - 0.28% / 0.12%
   * - utilization (routed), synthesized and sign-off cells, registers
     - 51.57%, 29,439 and 29,164, 8,620
     - 51.48%, 29,322 and 29,045, 8,580
   * - scan chains: scan flops behind the head, shift cycles
     - 1,069 to 1,070, 1,070 to 1,071
     - 1,064 to 1,065, 1,065 to 1,066
   * - BIST cycles, 120 / 133 MHz
     - 11,322 / 11,313
     - the same
   * - extraction, link utilization, 120 / 133 MHz
     - 0.9984 / 0.9983, 98.83% / 98.85%
     - the same
   * - coverage (lines, branches), every bench
     - 99.28%, 98.84%
     - 99.26%, 98.63%

The core power at readout at 120 MHz is over its 28.0 mW cap by 0.13 mW and stands in
signoff/pending. The readout load is taken from the pin-level bench's workload with
sign-off's activity, and the pads' 30.65 mW are left out of the core figure.

Project scripts
---------------

Every script passed and every failing case failed as it must. The STATUS, wait-limit and reset benches passed at both periods and every bad
input failed as it must, the reset bench's five among them. Scan shift passed (10 passed),
the four-state reset simulation passed (301 and 478 passed) and its fault patch failed.

.. code-block:: text

   macro taps: 0 of 912 functional macro inputs unobserved, 0 nets, on build/knifefish/6_final.odb
   dangling cells: 0 of 43044 cells drive nothing, 0 with an output unused
   worst register reach: 315.77 um, u_core.gen_bank\[2\].u_bank.bist_address_pin\[2\]_reg to cluster 8 (limit 350 um)
   full readout at link rate: 58.8 mW, static IR drop 0.12 %

Not run on R41's build: the release runs, ``make views`` and ``make views-check``, and
``make scan-observe``.
