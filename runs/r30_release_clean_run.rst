R27, R28 and R30: clean runs of release 1.3
===========================================

Release 1.3 is release 1.2's base masks with new metal masks: STATUS bit 5 (waiting) and
bit 6 (wait limit seen), made with six spare cells on release 1.2's final database. R30 is
``make release-1.3`` in a fresh clone of the release commit f0108ab, standing beside the
lock, with an empty build folder and no stop. R27 and R28 were the same command at two
earlier commits: R27 found two faults in project targets, and R28, started on the first
fix, was stopped when the second showed (below). The one command built release 1.2's
final database with release 1.2's flow, checked its sha256, applied the change, wrote its GDS,
synthesized the patched RTL, ran the sign-off of ``signoff/knifefish_status.toml`` with
``--record`` and the project's scripts on the changed database, and wrote and read back the
views of release 1.3. Release 1.2's own sign-off is not part of the command, since the
start database is R24's bit for bit; R31 ran it separately at the release commit.

R30 ran from 08:09 to 10:00 (1 h 51 min) beside R31 and without a stop, and ended with exit
0. Each part's time, from ``build/eco/logs/release_parts.txt``:

.. list-table:: Parts of R30
   :header-rows: 1

   * - part
     - seconds
   * - release 1.2's database and GDS (release 1.2's flow, final database sha256 6868ec2bc438)
     - 2,498
   * - start check (sha256 of the final database, copy to ``build/eco/start.odb``)
     - 2
   * - the change (ECO stage 250 s on 8 threads), its GDS and the patched RTL synthesized
     - 320
   * - sign-off of ``signoff/knifefish_status.toml`` with ``--record``, then the project's scripts
     - 3,008
   * - views of release 1.3 (``make views``, ``make views-check``, ``make test-views-check``)
     - 822

Every project script passed on the changed database: the new bench on the patched RTL (3
of 3) and its three bad inputs, the new bench on the final netlist (3 of 3), scan shift 10 of
10 with the stitched flop (chain 3 at 1,064 scan flops), the four-state reset simulation 279
and 424, the clock report, the DDR data checks, the pin edge distances, the bond pad slew
at three corners and its failing case, ``make eco-wire-timing`` (12 of 12 mode and corner
sessions) and its failing case, the chain map 9 of 9 with its three failing cases, the
floorplan check at 51.45%, the spare check 9 of 9 with the six used spares counted apart
and its eight failing cases, the clock tree count (1,684 walked), ``make power-loads`` 3 of
3, the mask layer list and its two failing cases, and the views 52 of 52 with six failing
cases. The regenerated chain map of release 1.3 equals the committed one.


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

R30's sign-off gave the same verdict, SIGNOFF OPEN with 29 checks passed and only the bond
pad 'tool:' rows open (lock 2 of 2, frozen 8 of 8, lvs 25 of 25 at 1,121 s, drc 3 of 3 at
1,361 s). Its final database has R27's sha256 (d98b0b4654ad), built on a start database
with R24's (6868ec2bc438), and 160 of its 161 sign-off figures equal R27's; only the RTL
simulation's seconds differ. The 21 figures that it wrote to runs/signoff.csv equal R27's,
which were committed in 92dc483 and judged by the release run R29.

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

``make mask-layers`` compared release 1.2's GDS (sha256 bd7aef16a4e4) with release 1.3's
(4304fc22c735), flat, in 200 um tiles. All 20 base layers are equal in shapes and area,
Activ, GatPoly, Cont, NWell, pSD and their fill among them, and so are the pin, text and
resistor layers and TopMetal1, TopMetal2 and TopVia1 and 2. The layers below differ, so the
mask set of release 1.3 takes new masks of Metal1 to Metal5 and Via1 to Via4. The fill of
Metal2 to Metal5 is part of those masks and follows the new wires; Metal1's fill is
unchanged. Metal1 differs in 11 small pieces (0.11 um2), the router's pin access at the
joined pins. Both failing cases (a missing GDS and a GatPoly fill stripe moved by 0.5 um)
failed as they must. The comparison is the project's own list for the mask order; the frozen
check of sign-off is the judge of the base layers.

.. list-table:: Mask layers that differ, R30 (``make mask-layers``)
   :header-rows: 1

   * - layer
     - shapes 1.2
     - shapes 1.3
     - XOR polygons
     - XOR area (um2)
   * - Metal1.drawing (8/0)
     - 11,199,581
     - 11,199,587
     - 11
     - 0.110
   * - Metal2.drawing (10/0)
     - 5,107,661
     - 5,107,711
     - 127
     - 132.411
   * - Metal2.filler (10/22)
     - 356,708
     - 356,627
     - 469
     - 1070.613
   * - Via1.drawing (19/0)
     - 4,570,585
     - 4,570,591
     - 39
     - 1.090
   * - Via2.drawing (29/0)
     - 2,774,193
     - 2,774,216
     - 149
     - 5.379
   * - Metal3.drawing (30/0)
     - 2,049,489
     - 2,049,560
     - 70
     - 325.577
   * - Metal3.filler (30/22)
     - 246,970
     - 246,788
     - 338
     - 649.849
   * - Via3.drawing (49/0)
     - 1,789,287
     - 1,789,296
     - 21
     - 0.758
   * - Metal4.drawing (50/0)
     - 262,765
     - 262,771
     - 14
     - 136.211
   * - Metal4.filler (50/22)
     - 310,182
     - 310,156
     - 564
     - 2394.594
   * - Via4.drawing (66/0)
     - 1,335,905
     - 1,335,900
     - 7
     - 0.253
   * - Metal5.drawing (67/0)
     - 88,210
     - 88,200
     - 3
     - 60.968
   * - Metal5.filler (67/22)
     - 326,655
     - 326,630
     - 58
     - 301.893

Release 1.2 at the release commit
---------------------------------

R31 is ``make signoff`` in a fresh clone of f0108ab on R27's build, whose release 1.2
database R27 had built bit for bit (sha256 6868ec2bc438); only release 1.2's GDS was
missing, and make built it first. It ran from 08:22 to 09:03 and ended with exit 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF OPEN knifefish (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Its sign-off wrote release 1.2's 21 figures to runs/signoff.csv equal to R24's, and every
project script passed on release 1.2's database with the changed checks: scan shift 10 of
10, the four-state reset simulation 279 and 424, the chain map 9 of 9 with its three failing
cases, the floorplan check, the spare check 9 of 9 (the six spares marked for release 1.3
still tied), the clock tree count (1,684 walked) and ``make power-loads`` 3 of 3. The
regenerated chain map and summary equal the committed ones. Release 1.2 therefore stays
buildable and signed as before at the release commit of 1.3.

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
