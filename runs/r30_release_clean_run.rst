R27, R28 and R30: clean runs of release 1.3
===========================================

Release 1.3 is release 1.2's base masks with new metal masks: STATUS bit 5 (waiting) and
bit 6 (wait limit seen), made with six spare cells on release 1.2's final database. R30 is
``make release-1.3`` in a fresh clone of the release commit f0108ab, standing beside the
lock, with an empty build folder and no stop. R27 and R28 were the same command at two
earlier commits, and each found a fault in a project target, described below. The one
command built release 1.2's final
database with release 1.2's flow, checked its sha256, applied the change, wrote its GDS,
synthesized the patched RTL, ran the sign-off of ``signoff/knifefish_status.toml`` with
``--record`` and the project's scripts on the changed database, and wrote and read back the
views of release 1.3. Release 1.2's own sign-off was not run again, since the start
database is R24's bit for bit.

PARTS

Sign-off
--------

R27's sign-off ended in SIGNOFF OPEN with 29 checks passed, open only on the two bond pad
'tool:' rows of the new configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  frozen       8 of 8 items passed, 219 s
   PASS  bench        18 of 18 items passed, 473 s
   OPEN  electrical   29 of 37 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 690 s
   PASS  slack        78 of 78 items passed, 707 s
   PASS  clocks       44 of 44 items passed, 724 s
   PASS  rtl          6 of 6 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  lvs          25 of 25 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1578 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN knifefish-status (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

equiv proved the final netlist equal to the patched RTL synthesized (``build/eco/1_synth.v``),
rtl compared it with the patched RTL, the locked bench and the extra benches ran on the
patched RTL with the new bench beside them, and gatesim ran the locked bench's 12 runs on
both netlists. The spare flop is the one exception of the frozen clock tree:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 219 s
           note: clock_tree: frozen.except allows 1 changes

R27's project scripts then failed in one place: ``make status-bench-gates``, the new bench on
the final netlist, stopped at its Verilator build on the pads' inout pin at a top-level input
(``%Error-ASSIGNIN ... Assigning to input/const variable: 'pix_sof'``), which the target had
not been run on before. Commit bb7a7c7 demotes that error and MULTIDRIVEN, as the scan shift
simulation does, and changes nothing that the flow or the ECO stage reads. R28, the clean run
of bb7a7c7, was started at once. R27's mask layer comparison then failed as well:

.. code-block:: text

   FAIL GDS build/knifefish/6_final.gds is missing

``make release-1.3`` built release 1.2's final database but not its GDS, which the mask layer
list compares against. R28 would have failed the same way, so it was stopped in release
1.2's flow (second ECO round), and the top-level make of R27 was stopped with it, during
R27's views part. Commit f0108ab builds release 1.2's GDS in the first part and adds ``make
eco-wire-timing`` to the sign-off part. Every other project check of R27 passed. R30 is the
clean run of f0108ab.

R28SIG

Before and after
----------------

The tables compare R24's sign-off (release 1.2) with R27's (release 1.3), both from their
``report.json``.

.. list-table:: Worst slack of each mode, ns (R24 against R27)
   :header-rows: 1

   * - mode
     - corner
     - setup 1.2
     - setup 1.3
     - hold 1.2
     - hold 1.3
   * - func
     - slow
     - +0.326
     - +0.331
     - +0.278
     - +0.278
   * - func
     - typical
     - +0.370
     - +0.370
     - +0.174
     - +0.174
   * - func
     - fast
     - +0.342
     - +0.342
     - +0.058
     - +0.058
   * - shift
     - slow
     - +0.521
     - +0.521
     - +0.278
     - +0.278
   * - shift
     - typical
     - +2.970
     - +2.970
     - +0.174
     - +0.174
   * - shift
     - fast
     - +2.942
     - +2.942
     - +0.101
     - +0.101
   * - capture
     - slow
     - +0.326
     - +0.331
     - +0.278
     - +0.278
   * - capture
     - typical
     - +0.870
     - +0.870
     - +0.174
     - +0.174
   * - capture
     - fast
     - +0.842
     - +0.842
     - +0.101
     - +0.101
   * - bist
     - slow
     - +0.326
     - +0.331
     - +0.278
     - +0.278
   * - bist
     - typical
     - +0.370
     - +0.370
     - +0.174
     - +0.174
   * - bist
     - fast
     - +0.342
     - +0.342
     - +0.058
     - +0.058

.. list-table:: Port skew from the mean in func mode, ns, and clock pin slew (R24 against R27)
   :header-rows: 1

   * - figure
     - corner
     - 1.2
     - 1.3
   * - port skew pix_clk
     - slow
     - 0.18511
     - 0.18511
   * - port skew pix_clk
     - typical
     - 0.15864
     - 0.15864
   * - port skew pix_clk
     - fast
     - 0.1487
     - 0.1487
   * - port skew link_clk
     - slow
     - 0.3936
     - 0.3936
   * - port skew link_clk
     - typical
     - 0.24566
     - 0.24566
   * - port skew link_clk
     - fast
     - 0.1585
     - 0.1585
   * - port skew tck
     - slow
     - 0.57868
     - 0.57868
   * - port skew tck
     - typical
     - 0.37075
     - 0.37075
   * - port skew tck
     - fast
     - 0.24739
     - 0.24739
   * - clock pin slew (ps)
     - typical
     - 134.65
     - 134.65

.. list-table:: Frozen figures (R27)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - cells_added
     - -
     - 0
   * - cells_removed
     - -
     - 0
   * - cells_resized
     - -
     - 0
   * - cells_moved
     - -
     - 0
   * - nets_rerouted
     - -
     - 22


.. list-table:: Core power at full readout by group, typical, mW (``scripts/power_breakdown.py``)
   :header-rows: 1

   * - group
     - release 1.2 (R24)
     - release 1.3 (R27)
   * - clock network
     - 7.39
     - 7.39
   * - sequential
     - 9.35
     - 9.36
   * - combinational
     - 7.69
     - 7.69
   * - macros
     - 3.06
     - 3.06
   * - pads
     - 30.65
     - 30.65
   * - core (all but pads)
     - 27.49
     - 27.49
   * - total
     - 58.14
     - 58.15


With BIST on all macros the chip takes 112.60 mW (112.59 in release 1.2), and the static IR
drop is 0.28% at BIST and 0.12% at readout, as before. The sequential group gains 0.01 mW,
the spare flop now being clocked. The readout figures are R27's ``make power-loads``; R30's
are given under "Sign-off" where they differ.

New wires
---------

Each new wire's length on paper is the Manhattan distance between cell centres from the
joined pin to the nearest pin that its net keeps, as the ECO stage prints it before routing.
The routed figure is the net's routed length after the change, less its length before for
a net that existed.

.. list-table:: New wires, um
   :header-rows: 1

   * - wire
     - paper
     - routed
     - note
   * - STATUS select net9610 to the mux S and the a21oi A1
     - 317.9, and 6.0 between the two pins
     - 323.9
     - within a fifth
   * - old bit 5, ``register_read_data[5]`` to the mux A0
     - 236.8
     - 242.7 (the net; its old 189.5 um to the D pin is gone)
     - within a fifth
   * - ``waited`` to the mux A1
     - 217.7
     - 218.7
     - within a fifth
   * - mux X to the D pin of ``read_request_data[5]_reg``
     - 145.6
     - 155.3
     - within a fifth
   * - old bit 6, ``register_read_data[6]`` to the a21oi B1
     - 273.0
     - 277.7 (the net; its old 175.1 um is gone)
     - within a fifth
   * - a21oi Y to the inverter
     - 13.7
     - 14.3
     - within a fifth
   * - inverter to the D pin of ``read_request_data[6]_reg``
     - 109.1
     - 113.6
     - within a fifth
   * - ``record_flags[1]`` to the nor2 B
     - 145.8
     - 148.8
     - within a fifth
   * - nor2 Y to the inverter
     - 5.8
     - 6.4
     - within a fifth
   * - inverter to the flop's D
     - 34.8
     - 42.0
     - 21% longer: on so short a wire the pin access jogs count, about 7 um here; the route was not traced further
   * - flop Q to the a21oi A2, the nor2 A and the scan input of ``map_bits[17]_reg``
     - 23.0, 29.0 and 240.4
     - 270.7 (the net)
     - within a fifth
   * - clock leaf clknet_leaf_31 to the flop's CLK
     - 214.2
     - 227.0
     - within a fifth
   * - core reset branch net9132 to the flop's RESET_B
     - 143.8
     - 146.6
     - within a fifth
   * - scan enable branch net10715 to the flop's SCE
     - 11.8
     - 4.5
     - 62% shorter: the router joined the net's existing wire, which passes nearer the flop than the pin that the paper distance is taken from
   * - ``map_bits[6]`` to the flop's scan input
     - 213.3
     - 199.0
     - within a fifth

The select wire is 324 um, over the plan's 300 um for a repeater, and the cluster's
sg13g2_buf_2 was left unused: the wire is driven by the sg13g2_buf_2 wire9611 and its worst
setup slack is +3.47 ns at slow (``make eco-wire-timing``), with no slew or capacitance miss
at sign-off. The tie nets of cluster 19 lost their cut pins and are 0.2 to 11.6 um shorter.

Mask layers
-----------

MASKS

Review findings on release 1.2
------------------------------

1. The dead buffer. The repair buffer wire17439 (sg13g2_buf_16 at 4108.8, 612.4 um) has
   its input on the pix_clk leaf net clknet_4_0__leaf_pix_clk_core_regs, beside four
   register clock pins, and drives nothing. Release 1.3 does not cut its input. Cut in
   metal, the input of a 16x buffer would float unless it were tied, and the nearest tie is
   in cluster 17, about 255 um away. Either way the pix_clk tree would lose a sink, which
   the frozen clock tree allows only for the spare flop. The buffer therefore stays as in
   release 1.2, and its removal is listed in the README for the next release that changes
   the base layers.
2. The clean run without a lock. R27's clone stood beside the lock, and its sign-off
   compared it: ``PASS  lock  2 of 2 items passed``, with no locked file missing or changed and no pending row off the locked list (R27 and R30). The configuration's name, knifefish-status, has no locked limits
   file of its own, and it includes the locked ``signoff/knifefish.limits.toml``, so the
   item prints no note that it includes no locked limits.
3. The leaf fill's cost. Release 1.3 loses nothing more on any of the three figures: link_clk
   port skew 0.394 ns at slow, hold +0.058 ns at fast (link_out_data[10]) and clock pin slew
   134.65 ps at typical, each equal to release 1.2's.
4. The tap of bank 11. The test-mode description now says what it leaves unobserved: a
   stuck-at fault on the output of the buffer wire13666, which alone feeds bank 11's
   A_DIN[32] pin, is seen by no observation flip-flop and not by BIST, which writes through
   the BIST ports, so it shows only in functional operation. Tracing the whole tree of
   write data bit 32 found the same for bank 5's pin behind max_length13673. The other 63
   bits were not traced.

Not run or not checked
----------------------

- Release 1.2's own ``make signoff`` was not run at f0108ab. Its start database is R24's bit
  for bit, its configuration differs from 1.2's only in that the shared settings moved to
  ``signoff/knifefish.common.toml`` (its lock check still passes 3 of 3), and the project
  checks that changed (spare check, chain map, scan shift, floorplan check) were run on
  release 1.2's database in R26 and passed.
- The scan patterns were not generated again; the project has no pattern generator, and
  the chain map of release 1.3 is what the tester's patterns must follow.
- The stricter antenna deck of the closing notes was not run on release 1.3's GDS.
  Sign-off's antenna check passed, and the ECO stage's own check found no violation on the
  19 rerouted nets.
- The new bench is not in sign-off's gatesim, which runs the design's own bench only, so it
  was not run from random start values there. ``make status-bench-gates`` runs it on the
  final netlist from Verilator's seed 1. In a random-start trial on the RTL, seed 2 tripped
  an assertion of the locked SRAM model before reset, as the main bench does in that mode.
- ``make mask-layers`` compares the flattened shapes of each layer; labels are compared by
  position only, not by text.
- The write data trees of bits other than 32 were not traced for unobserved segments.
