R33 and R34: the first builds at 7.5 ns
=======================================

Release 1.4 is a full build of the flow, so the first step was to drive it at the new
period and see what was left of R32's table. Synthesis, placement repair, the tree stage's
repair and the three ECO rounds all take the core period from CORE_PERIOD, now 7.5 ns, and
the ABC delay target is 7,500 ps. Nothing else changed in the flow for timing: the floorplan,
the clock tree settings and the RTL are release 1.3's, apart from the STATUS bits and the
wait limit. Both runs ran in the builder's tree at four threads (eight for routing).

R33: global route
-----------------

R33 built commit 9d88200's RTL before its wait limit and link reset fixes, up to global
route. The flow's own readings at slow (the kit's Liberty, which reads about 0.25 ns worse
than sign-off's copy) were -0.007 ns after the tree stage's repair and -0.498 ns at global
route, with no overflow (Metal2 21.5%, Metal3 26.3%). Release 1.2's own global route read
-0.566 ns at 8.333 ns, about -1.37 ns at 7.5 ns, so the gain was near 0.9 ns and detailed
routing was started for the next build.

R34: routed and signed
----------------------

R34 built the RTL of 9d88200 (wait limit of 16,400 cycles, link soft reset on a link_clk
edge) through the whole flow in 57 minutes of stage time, and was signed by both
configurations without recording (``signoff run`` of each, side by side).

.. code-block:: text

   flow readings at slow, 7.5 ns                  setup WNS   TNS     hold WNS
   tree stage, after repair                        -0.007     -0.01    0.163
   global route, after antenna repair              -0.466     -9.90    0.030
   routed                                          -0.569    -48.39    0.029
   routed after ECO round 1                        -0.469     -3.64    0.021
   routed after ECO round 2 and the scan outputs   -0.067     -0.07    0.106

With sign-off's Liberty, ``make path-classes`` reads R34's global route at 7.5 ns as
-0.187 ns with 20 failing endpoints (framer 10, pixel_fifo to frame_writer 10), a gain of
0.859 ns on R32's -1.046 ns, above the 0.477 ns that R32's final table lacks.

Sign-off at both grades passed every check but two. Setup was +0.355 ns at 120 MHz and
+0.240 ns at 133 MHz (slow, framer out_word[19] to crc32 data_term[20]), hold +0.097 ns at
fast, BIST power 112.73 mW and 124.48 mW, bench extraction 0.9984 and 0.9983 words per
cycle, link utilization 98.83% and 98.85%, BIST 11,322 and 11,313 cycles. The misses:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/link_clk: 0.71787 ns (at most 0.6), u_core.u_link_receiver.byte_data[3]_reg/CLK at 1.518, mean 2.236; 1 of 9 port registers over
   error run: runs/signoff.csv has no row for knifefish-133: run once with --record, and commit it

The port skew miss had a plain cause. The tree builder hung byte_data[3] on the branch net
clknet_3_0_0_link_clk_core_regs, a buffer level above the leaves that clock the other eight
port registers, so it arrived about 0.25 ns early. The tree stage now gives any port
register on a net that also drives clock buffers a leaf buffer of its own (1f6c095). On
R34's placement that applies to byte_data[3] alone and leaves the stage's repair figures
unchanged. The record item needs the rows that the clean run writes.

Path classes after
------------------

At 7.5 ns on R34's final database with its sign-off parasitics no core_clk endpoint fails.
Every class of R32 passes, and only the framer has endpoints within 0.3 ns.

.. list-table::
   :header-rows: 1

   * - class
     - R32 failing
     - R32 WNS (ns)
     - R34 failing
     - R34 WNS (ns)
   * - command_decoder to frame_writer
     - 26
     - -0.477
     - 0
     - above +0.3
   * - framer to framer
     - 22
     - -0.466
     - 0
     - +0.240
   * - record_fifo to framer
     - 32
     - -0.459
     - 0
     - above +0.3
   * - gen_bank to mbist
     - 1
     - -0.390
     - 0
     - above +0.3
   * - extractor to extractor
     - 8
     - -0.296
     - 0
     - above +0.3
   * - command_fifo
     - 1
     - -0.223
     - 0
     - above +0.3
   * - pixel_fifo to frame_writer
     - 8
     - -0.203
     - 0
     - above +0.3
   * - roi_queue to extractor
     - 2
     - -0.128
     - 0
     - above +0.3

The four fixes of the plan were therefore not needed beyond the third, sizing and
buffering at the new period. The floorplan, the clock tree's shape and the RTL were left as
they were for timing. The tree keeps release 1.3's depth: core_clk has 14 levels from the
pad (sinks at levels 9 to 14), late insertion 2.723, 3.512 and 4.234 ns, against 2.691, 3.506 and
4.204 ns in R32, so the unshared part that the derate acts on did not grow. The worst read
capture is bank 7's at +0.549 ns (A_CLK 3.043 ns, capture clock 3.217 ns) and the worst
grant bank 0's at +0.692 ns, against +0.772 and +0.221 ns in R32.

Also found
----------

- ``make check-macro-taps`` found 288 of the 912 functional macro inputs unobserved on
  R34's database, far more than the two segments known from release 1.2. The folds had been
  mapped with the bank logic, so some fold inputs were copies of the address multiplexer,
  and repair split the buffered nets by position. Both causes are fixed in a22dd87.
- ``make path-classes`` crashed on R34's database, in the global router's length report
  for the net of rst_n (fixed in c9d0864), and check-spares failed on the new placement
  against release 1.3's map, which the sign-off target now regenerates first (5da7a75).
- A third build with the leaf buffer fix was stopped in detailed routing once the
  observation fix changed synthesis.
