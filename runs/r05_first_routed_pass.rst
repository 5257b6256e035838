R05: first pass through routing to GDS
======================================

The back-end stages ran for the first time on the placement of commit e0a59c5 (R03's
RTL before the packer change, with R02's floorplan), in a scratch build, with the scripts
of commit 2ba2be1 and the ECO, extraction and fill changes that followed it.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - slow setup WNS / TNS (ns)
     - slow hold WNS / TNS (ns)
     - fast hold WNS / TNS (ns)
     - other
   * - clock tree
     - 193 s
     - -0.048 / -0.05
     - -0.50 / -1.5
     - -0.52 / -4.3
     - 2,064 hold buffers, 2,318 clock buffers
   * - global route
     - 733 s
     - -0.458 / -10.0
     - -0.44 / -1.7
     - -0.47 / -4.9
     - overflow 0; 201 antenna violations repaired
   * - detailed route
     - 1,901 s
     - +1.078 / 0
     - -0.54 / -83
     - -0.48 / -36
     - 18,103 router violations to 0; 52 diodes
   * - ECO
     - 1,002 s
     - +0.05
     - -0.10 / -0.23
     - -0.04 / -0.07
     - 28 hold buffers; 5 antenna violations left
   * - finish and GDS
     - 264 s
     -
     -
     -
     - 170,275 fill cells; utilization 55%

Slacks leave out the 17 DDR outputs, which are judged one corner at a time. Their hold
at the launching edge of the forwarded clock misses by 0.54 ns (slow) and 0.48 ns (fast)
after routing, against -1.84 ns before the clock mux was moved to its pad and given a
strong driver. What is left comes from the output pad's slower rise than fall (about
0.5 ns) and the 5% derate without credit for the shared path, and slowing the data further
cannot close both corners. This is open: the beats can be launched away from the clock's
edges in the RTL, or the pair judged with the forwarded-clock skew window.

The clock tree at the slow corner, routed and extracted:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay (ns)
     - spread (ns)
   * - core_clk
     - 1.70 to 2.41
     - 0.71
   * - pix_clk
     - 0.98 to 1.31
     - 0.34
   * - link_clk
     - 1.25 to 1.45
     - 0.20
   * - tck
     - 0.68 to 2.07
     - 1.38

The macros' A_CLK pins arrive at 1.70 ns and their capture registers at 2.30 ns, so each
capture register is clocked after its macro, as the read path needs.

A first tree with a 100 um buffer distance had 19 levels, 5.6 ns of insertion delay and
3.6 ns of skew; 250 um fixed it. Timing repair during global routing sent the incremental
router past 25 minutes, so global routing now only routes and repairs antennas, and timing
repair waits for the ECO on extracted parasitics.

The quick DRC (the kit's deck without the extra rules, density included) ran on the GDS
before the ECO and was stopped after 28 rule tables. The front-end, Metal1 to Metal5,
via and top-metal rule tables were clean. Density fails: M2.j at 29.8% against 35%, and
some 800 um windows under 25% on Metal1 to Metal5. TM1Fil.c and TM2Fil.c gave 800 markers
each because fill came within 2.75 um of the seal ring's own top metal; the fill now keeps
3 um from it, which has not been checked again. Not run: the full DRC, the antenna deck,
LVS, sign-off timing and IR.

The utilization of 55% on this routed database led to the core being sized for the
routed figure (commit 2790145).
