R23 and R24: clean runs of release 1.2
======================================

Release 1.2 adds 390 spare cells in 30 clusters, hangs the chain heads on one shared
inverter a group below the pix_clk pad driver, and fills the leaves of the gated clock
branches to the fanout limit. R23 is ``make signoff`` in a fresh clone of commit 1b130ca
with an empty build folder. Its sign-off ended in SIGNOFF OPEN on the bond pad 'tool:'
rows alone, and every project script passed but ``make clock-tree-levels``, which stopped
on the final database:

.. code-block:: text

   total: 1684 clock buffers and inverters walked, 1684 by level, 1684 by branch, 1702 on clock nets in the design; 172 branches, ideal 1231
   FAIL clock buffers walked (1684 by level, 1684 by branch) differ from the 1702 in the design

The 18 buffers that no walk reached are the link output pad drivers, whose nets the routed
database marks as clock nets because they lie behind the output muxes. The script had been
tried only on tree databases. Commit 022c4bc counts them aside. R23's clone also stood
outside the repository's usual place, so the sign-off found no lock to compare and marked
that check not applicable.

R24 is ``make signoff`` in a fresh clone of 022c4bc, the release commit, with an empty
build folder. Against 1b130ca it changes only ``scripts/clock_tree_levels.tcl``, which no
stage reads.

R24 ran from 22:30 to 23:58 (1 h 28 min) beside other work, without a stop. Its final database has
R23's sha256 (6868ec2bc438), and 155 of its 156 sign-off figures equal R23's; only the RTL
simulation's seconds differ. The sign-off found the lock this time:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  electrical   29 of 37 items passed, 541 s
   PASS  slack        78 of 78 items passed, 560 s
   PASS  lvs          25 of 25 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1518 s
   SIGNOFF OPEN knifefish (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical misses are the 19 output bond pad pins of the two 'tool:' rows, tried again
with signoff 1.6d and answered as before. Every project script passed and ``make signoff``
ended with exit 0: scan shift 10 of 10, the four-state reset simulation 279 and 424, the
clock report, the DDR data checks, the pin edge distances, the bond pad slew at three
corners and its failing case, the chain map 9 of 9 (the map equal to R18's but for the
drive strength of 22 flip-flops), the floorplan check at 51.45%, the spare check 8 of 8,
the clock tree count (1,684 walked, 1,684 on clock nets, 18 pad drivers aside) and ``make
power-loads`` 3 of 3.

.. code-block:: text

   spare check: 0 of 8 checks failed
   worst register reach: 343.15 um, u_core.u_pixel_fifo.gen_entry\[0\].entry_data\[38\]_reg to cluster 21 (limit 350 um)

Stage times in R24: synthesis 22 s, global placement 44 s, clock tree 115 s, global
routing 258 s, detailed routing 685 s, the three ECO rounds 539, 473 and 19 s, scan-out
delay stage 193 s, GDS 119 s.

Clock tree
----------

The tree builder clusters sinks only on nets of more than 200 sinks. The 168 gated branches
(clock gates replicated for each FIFO entry, slot, map and bank) were therefore split by
bisection down to leaves of 4.7 sinks on average. The tree step now deals each gated
branch's register clock pins by position into groups of eight on the nearest of its
leaves, moves each kept leaf to its group's centre and removes the rest (1,518 leaves
filled into 947, 616 buffers removed). While setup repair ran, it had put a buffer into
the tck tree in the first trial, which moved tdo's launch 0.16 ns later, so clock nets are
now dont_touch during repair.

The counts below are from ``make clock-tree-levels``, which walks every clock from its
port and counts every buffer and inverter on the way. Release 1.1's tree is that of commit
1c3e35d rebuilt to the tree stage. At that stage the walk finds 2,247 buffers and
inverters, where report_cts gives 2,140: the walk also counts the 29 copies of the fanout
split, the inverters of the chain heads and of repair_clock_inverters, and the 2 clock gate
copies.

.. list-table:: Clock buffers and inverters by level, with the sinks each level drives
   :header-rows: 1

   * - level
     - 1.1, tree stage
     - 1.2, tree stage
     - 1.2, final
   * - 1
     - 6 (0)
     - 6 (0)
     - 6 (0)
   * - 2
     - 14 (15)
     - 10 (18)
     - 10 (18)
   * - 3
     - 23 (46)
     - 27 (76)
     - 27 (74)
   * - 4
     - 42 (49)
     - 34 (16)
     - 36 (18)
   * - 5
     - 61 (111)
     - 57 (111)
     - 55 (88)
   * - 6
     - 248 (1,192)
     - 165 (1,189)
     - 178 (1,116)
   * - 7
     - 24 (18)
     - 27 (21)
     - 40 (118)
   * - 8
     - 12 (0)
     - 12 (0)
     - 12 (6)
   * - 9
     - 52 (174)
     - 52 (174)
     - 52 (153)
   * - 10
     - 32 (17)
     - 32 (17)
     - 53 (27)
   * - 11
     - 287 (974)
     - 287 (974)
     - 278 (985)
   * - 12
     - 950 (4,100)
     - 642 (4,100)
     - 593 (3,718)
   * - 13
     - 496 (2,112)
     - 272 (2,112)
     - 303 (2,170)
   * - 14
     - 
     - 
     - 41 (325)
   * - total
     - 2,247
     - 1,623
     - 1,684

.. list-table:: Clock buffers and inverters by branch
   :header-rows: 1

   * - branch
     - sinks
     - 1.1
     - 1.2
     - fanout-8 tree
   * - 168 gated branches
     - 5,872 flip-flops
     - 1,848
     - 1,232
     - 1,002
   * - core_clk, free
     - 991 flip-flops, 24 SRAMs, 150 gates
     - 251
     - 251
     - 168
   * - pix_clk, free
     - 90 flip-flops, 10 gates
     - 46
     - 39
     - 15
   * - link_clk, free
     - 212 flip-flops, 8 gates, 18 other
     - 74
     - 74
     - 34
   * - tck
     - 66 flip-flops
     - 28
     - 27
     - 11
   * - total
     - 
     - 2,247
     - 1,623
     - 1,230

The 393 buffers above a fanout-8 tree in 1.2 have these uses. The gated branches keep 230
more than the ideal because only their leaves are refilled: the levels above the leaves
stay as the bisection built them, so some upper buffers now drive one or two leaves. Of
the free parts' 163: the core_clk trunk is buffered every 400 um across the 5.7 mm channel (30
buffers on levels 1 to 8), the macro tree is clustered by four for the SRAMs' clock pins
(61), repair_clock_inverters leaves 30 small inverters on the way, and repair_clock_nets adds
sg13g2_buf_16 repeaters on the long top nets. In the final database the ECO rounds add 61
sg13g2_buf_4 for register clock pins more than 300 um from their leaf, which is why level
14 appears. One sg13g2_buf_16 made by repair (wire17439, on a pix_clk leaf net) drives
nothing; it is listed in the README.

Before and after
----------------

Release 1.1's figures are R19's (equal to R18's), from the README and R18's record. Release
1.2's are R24's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R19)
     - release 1.2 (R24)
   * - setup slack, slow, func and bist (typical, fast)
     - +0.303 ns (+0.337, +0.310)
     - +0.326 ns (+0.370, +0.342)
   * - setup slack, slow, capture and shift
     - +0.303 and +0.521 ns
     - +0.326 and +0.521 ns
   * - hold slack, fast, func and bist
     - +0.068 ns (link_out_data[10])
     - +0.058 ns (link_out_data[10])
   * - hold slack, fast, capture and shift
     - +0.069 ns
     - +0.101 ns
   * - pix_clk port skew from the mean, slow (typical, fast)
     - 0.485 ns (scan_head_0)
     - 0.185 ns, beat_data[23] (0.159, 0.149)
   * - link_clk port skew from the mean, slow, 9 input registers
     - 0.352 ns
     - 0.394 ns, byte_data[3]
   * - tck port skew from the mean, slow
     - 0.437 ns
     - 0.579 ns, tdo_enable (limit 3 ns)
   * - DDR data checks, func setup at slow and hold at fast
     - 6.744 and 0.220 ns
     - 6.744 and 0.181 ns
   * - clock pin slew, typical
     - 128 ps
     - 135 ps
   * - core power at readout
     - 27.70 mW
     - 27.49 mW
   * - power at BIST
     - 114.04 mW
     - 112.59 mW
   * - static IR drop, BIST and readout
     - 0.28% and 0.13%
     - 0.28% and 0.12%
   * - cells, synthesized and sign-off's count
     - 29,391 and 29,115
     - 29,391 and 29,115
   * - placed cells, cell area
     - 45,605, 964,517 um2
     - 45,440, 956,840 um2
   * - utilization (``make check-floorplan``)
     - 51.60%
     - 51.45%
   * - wire length
     - 4.844 m
     - 4.811 m
   * - coverage, lines and branches
     - 99.08%, 98.23%
     - 99.26%, 98.43%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - scan chains
     - 1,063 and 1,064 scan flops
     - 1,063 and 1,064 scan flops, 60 spare flops in none
   * - BIST cycles, extraction, link utilization
     - 11,322, 0.9984, 98.83%
     - 11,322, 0.9984, 98.83%

.. list-table:: Power by group (mW), typical corner
   :header-rows: 1

   * - group
     - 1.1 readout
     - 1.2 readout
     - 1.1 BIST
     - 1.2 BIST
   * - clock network
     - 7.57
     - 7.39
     - 10.79
     - 9.35
   * - sequential
     - 9.36
     - 9.35
     - 9.70
     - 9.69
   * - combinational
     - 7.70
     - 7.69
     - 
     - 1.42
   * - macros
     - 3.06
     - 3.06
     - 
     - 88.47
   * - core (all but pads)
     - 27.70
     - 27.49
     - 110.38
     - 108.93
   * - pads
     - 30.65
     - 30.65
     - 
     - 3.66

Release 1.1's BIST combinational, macro and pad figures are not in its records. The 1.2
tables come from ``scripts/power_breakdown.py`` on R24's two power folders. The 510
spare cells and ties draw 0.1 uW at either load, their leakage alone.

The clock network fell by 0.18 mW at readout and 1.44 mW at BIST. The removed leaves were
sg13g2_buf_8 cells with few loads each, and each kept leaf now drives more pins and
longer wire, so the saving is smaller than the cell count suggests. The leaves of the gated branches stay
sg13g2_buf_8, although the plan chose sg13g2_buf_4 for leaves: the tree builder's leaf
buffer applies only to the nets it clusters, and the gated branches are not among them.

The pix_clk port skew now stands at 0.185 ns, at a pixel receiver register rather than a
chain head. Three figures are worse than release 1.1's though within their limits, and
R22, the same design on the tree builder's own tree, shows that the filled leaves account
for them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R19)
     - R22, own tree
     - release 1.2 (R24), filled leaves
   * - link_clk port skew, slow
     - 0.352 ns
     - 0.318 ns (byte_data[3] at 1.771, mean 2.089)
     - 0.394 ns (byte_data[3] at 1.733, mean 2.127)
   * - hold slack, fast
     - +0.068 ns
     - +0.066 ns
     - +0.058 ns
   * - clock pin slew, typical
     - 128 ps
     - 127 ps
     - 135 ps (u_core.u_roi_queue.read_select[10]_reg)
   * - capture setup, slow
     - +0.303 ns
     - -0.029 ns (BIST observation path)
     - +0.326 ns

Sign-off measures a port register against the mean arrival of all of its clock's
registers. The link input registers sit near the link_clk root, and the filled leaves
moved that mean 38 ps later. The fill was kept for the release because it removes 616
clock buffers and because R22 missed capture setup, which the ECO rounds do not repair.
The paths behind the hold and slew changes were not traced.

Every port register
-------------------

``make clock-report`` writes each clock's port registers with their offsets from the mean
into ``build/knifefish/reports/port_registers_slow.txt`` and ``_fast.txt``. On sign-off's
parasitics the pix_clk port registers lie within 0.136 ns of their mean at slow and 0.075
ns at fast. The script counts 44, sign-off 42; the farthest at slow are the two stages of
the pixel reset synchronizer (+0.136 ns), and the eight chain heads lie within +0.015 to
+0.030 ns of the mean. The 47 link_clk port registers lie within 0.530 ns at
slow from their own mean, the farthest being the DDR output stage registers, which the DDR
data checks judge. Sign-off measures against the mean of all of a clock's registers and
puts the 9 link input registers within 0.394 ns.

.. code-block:: text

   clock    register                                                        arrival     offset
   pix_clk  u_core.u_reset_pixel.stage[1]_reg                                 2.258     +0.136
   pix_clk  scan_head_0                                                       2.152     +0.030
   pix_clk  scan_head_3                                                       2.136     +0.015
   pix_clk  u_core.u_pixel_receiver.beat_valid_reg                            2.067     -0.055
   link_clk u_core.u_link_transmitter.u_ddr_data.rise_held[5]_reg             2.889     +0.520
   link_clk u_core.u_link_receiver.byte_data[3]_reg                           1.854     -0.515
   link_clk u_core.u_link_transmitter.u_ddr_data.fall_held[2]_reg             1.840     -0.530

(slow corner, sign-off's parasitics; at fast pix_clk lies within 0.075 ns, the chain heads
latest, and link_clk within 0.232 ns)

Run after R24, and not run
--------------------------

``make views``, ``make views-check`` and ``make test-views-check`` are not part of ``make
signoff``. They were run on R24's build at commit 03eadd2 and passed 52 of 52 checks, with
each of the six damaged copies failing at its named check. On R23's database the
read-back had stopped at the 390 open spare outputs, which commit 6c99f3d counts apart.
``make scan-observe`` passed 6 of 6 checks on R23's final database, which is R24's, and
``make mbist-faults`` passed on the RTL (180 simulations), which release 1.2 does not
change. ``make ci`` was not run on the release commit before it landed.
