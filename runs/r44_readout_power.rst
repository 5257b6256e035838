R44 to R47: readout power after the reset repairs
=================================================

R41's readout core power at 120 MHz was 28.13 mW against the 28.0 mW cap. Four layouts
were built to bring it back, and none is under the cap or signed. R44 and R45 are ``make
signoff`` in a fresh clone of their commit with four threads (eight for routing), beside
the lock, side by side from an empty build folder. R46 is ``make signoff`` in a fresh clone
started from a copy of R45's build folder, so the stages up to detailed routing are R45's,
and make reran every stage whose inputs had changed, from the first ECO round on. R47 is
make of the GDS in R46's folder after 4d31c5a, which reran the third ECO round, finish and
GDS. R44 and R45 were stopped in their 133 MHz sign-off once R46 was under
way, to free the machine. Their 120 MHz sign-offs ended SIGNOFF OPEN with 28 checks passed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - readout core power, 120 MHz
   * - R41
     - 8db85a0
     - the reset repairs
     - 28.13 mW
   * - R44
     - e4ad9f9
     - handshake registers and the SOFT_RESET toggle and domains behind clock gates
     - 28.21 mW
   * - R45
     - c598b18
     - R44, and the tree stage's repair no longer sizes clock buffers
     - 28.16 mW
   * - R46
     - e2b1496
     - R45, ECO rounds on slew misses, and power recovery in the last round
     - stopped in the third ECO round
   * - R47
     - 4d31c5a
     - R45 and ECO rounds on slew misses, without power recovery
     - 28.16 mW

The readout figures are sign-off's power check with the readout workload, as ``make
power-loads`` runs it, on each run's final database.

Clock gates on the repair registers
-----------------------------------

The repairs added 55 registers and removed 15 (the old FIFO reset synchronizers, the
framer's discard flag and the link receiver's active flag). On R41's readout every one of
the new flush handshake registers drew its clock power alone, about 5.1 uW on core_clk,
4.4 uW on pix_clk and 2.1 uW on link_clk, and the core_clk tree drew about 4.4 uW more for
each free-running sink. Each side of the three FIFOs now clocks its request, its frozen
tail and its answer synchronizer through one clock gate, and the link receiver clocks the
SOFT_RESET toggle and domains through another. The request synchronizers stay
free-running. In R44 the sequential group fell by 0.12 mW, as estimated, but the clock
group rose by 0.09 mW and the combinational group by 0.11 mW, so the core total rose.

.. list-table:: Readout power by group, typical, mW
   :header-rows: 1

   * - group
     - R41
     - R44
     - R45
     - R47
   * - clock network
     - 7.70
     - 7.79
     - 7.73
     - 7.73
   * - sequential
     - 9.53
     - 9.41
     - 9.40
     - 9.40
   * - combinational
     - 7.84
     - 7.96
     - 7.97
     - 7.97
   * - macros
     - 3.06
     - 3.06
     - 3.06
     - 3.06
   * - core
     - 28.13
     - 28.21
     - 28.16
     - 28.16

Clock buffers sized by repair
-----------------------------

R44's tree stage ended with seven sg13g2_buf_16 in the clock tree against R41's two,
although the tree builder uses sg13g2_buf_4 and sg13g2_buf_8 only. A copy of the stage
that counted them after each step found none after the tree builder and the fanout split,
and seven after the setup repair:

.. code-block:: text

   after the tree builder     buf_16 clock buffers 0
   after the fanout split     buf_16 clock buffers 0
   after setup repair         buf_16 clock buffers 7 clkbuf_leaf_36_core_clk_core clkbuf_0_core_clk_core
                              clkbuf_1_1_0_core_clk_core clkbuf_1_1_1_core_clk_core clkbuf_2_2_0_core_clk_core
                              clkbuf_3_5_0_core_clk_core clkbuf_0_tck_core_split_0

The stage held the clock nets but not their drivers, so setup repair sized a root-to-leaf
branch of the macros' core_clk tree up. flow/clock_hold.tcl now holds the buffers and
inverters on clock nets as well, at the tree stage and in the ECO rounds. Registers that
drive clock-typed nets stay free, since the first form, which held every driver, stopped
hold repair on a bank's read_pending register (RSZ-3009). On R44's placement the stage
then left no buf_16 in the tree, with setup +0.020 ns and hold +0.220 / +0.082 ns after
repair (+0.028, +0.261 / +0.082 before). R45's clock group is 0.06 mW below R44's, and its
clock pin slew is 123.1 ps (R41: 140.5 ps).

A macro pin behind the pending slew rows
----------------------------------------

The pending 'tool:' rows leave the slow and typical slew items open for the 19 output bond
pad pins, and an item opens on any pin over its limit. The slow items of R41 counted 22
pins, and those of R44 and R45 counted 20:

.. code-block:: text

   R41  u_core.gen_bank[4].u_bank.u_sram/A_DIN[62]  0.649 ns (at most 0.595)
        u_core.gen_bank[4].u_bank.u_sram/A_DIN[63]  0.636 ns (at most 0.595)
        u_core.gen_bank[9].u_bank.write_data[17]_sg13g2_xnor2_1_A/A  1.021 ns (at most 1.000)
   R44  u_core.gen_bank[4].u_bank.u_sram/A_DIN[62]  0.599 ns (at most 0.595)
   R45  u_core.gen_bank[4].u_bank.u_sram/A_DIN[61]  0.641 ns (at most 0.595)

Each pin is driven by a sg13g2_buf_2 that also drives the pin's observation tap and a
repair buffer. The flow's own extraction read the same slew (R45: 0.642 ns at slow), and
the electrical reports of R45's second and third ECO rounds list the pin. Those rounds
met timing, and a round ran only on negative slack, so its slew repair never ran. A round
now also runs when a slew or capacitance miss remains off the pads. ``make slew-scope``
reads sign-off's slew reports of both configurations and fails on any pin over its limit
other than a port, an output pad's pad pin or a bond pad pin. It fails on R41, R44 and R45
and on tests/cases/slew_scope_macro_pin.

Power recovery in the last ECO round
------------------------------------

With the gates and the clock hold, R45 was still 0.16 mW over the cap. A trial on R45's
routed database, on the flow's extracted wires with R45's readout activity, downsized
1,449 cells along half of the paths with slack and a 0.5 ns margin:

.. code-block:: text

   before  core 30.213 mW  setup slow 0.004  fast 0.302  hold slow 0.037  fast 0.007
   after   core 30.055 mW  setup slow 0.003  fast 0.302  hold slow 0.037  fast 0.007

The trial's core figure reads the slow wires at typical, so only its difference counts. The
last ECO round now downsizes along half of the paths with slack, with a 0.3 ns margin,
ahead of its slew, capacitance, setup and hold repairs.

R46 and R47
-----------

R46's first round ran as R45's. Its second round, on timing met, now ran on the slew miss
of bank 4's A_DIN[61]: slew repair resized 10 cells and inserted 5 buffers, but the third
round's extraction still read the pin over its limit, so repair, which works on the
global-route estimate, does not see what the extraction sees at that pin. The third round
downsized 1,437 cells and then stopped in slew repair:

.. code-block:: text

   [INFO RSZ-0141] Resized 1437 instances.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout8641/X' and net
   'net8640' at grid (2811600, 687600): found route to 1 pins, expected 5

The same error stopped the working build of the reset repairs (R43) in its third round.
4d31c5a switches the recovery off again (R47). R47's third round ran on the same slew miss,
inserted one buffer on eight nets and left setup at -0.099 ns on the global-route estimate,
as R45's rounds did before the routed extraction found it met. R47's final database has
sha256 28349df6d607. Sign-off's power check alone gives 28.16 mW at readout, as R45, and
its electrical check alone still finds A_DIN[61] at 0.641 ns, so ``make slew-scope`` would
fail. R47 was not signed: the rest of sign-off, the project scripts, the 133.3 MHz grade,
the views and the release runs were not run on it.

A trial of the third round with the recovery moved after the hold repair, run by hand
outside the repository on R46's folder, downsized 1,442 cells, passed the point where R46
stopped and went on to finish and GDS. Sign-off's power check alone reads 28.01 mW at
readout on it (clock 7.73, sequential 9.39, combinational 7.82 mW), 0.15 mW below R47 and
still 0.01 mW over the cap. Nothing else was checked on that trial.
