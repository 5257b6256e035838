R11: clean rebuild of the output stage and fences
=================================================

R11 is ``make signoff`` in a fresh clone of commit cdde725 with an empty build folder: the
frozen outline, the bank registers and fences at the pin edge, the link output stage beside
its pads, the chain ends on the link output beat registers and the DDR data checks (run
R10's work) through every stage to GDS and sign-off. Its stages up to global routing gave
the same figures as R10's, so the flow repeats.

The machine was replaced while the drc, goals and record checks and the project's own
scripts were still running. Their results are lost, with the build folder; what follows is
what sign-off had reported by then, read from its console.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - new or changed cells
   * - detailed routing
     - 2,634 s
     -
   * - first ECO round
     - 1,599 s
     - 764
   * - second ECO round
     - 1,294 s
     - 144

Sign-off
--------

Passed: lock, design, size, structure, equiv, antenna, placement, bench (17 of 17), grid,
coverage, macros, parasitics, power, corners, gatesim (22 of 22), routing, exceptions,
constrained (33 of 33), sdc, mutants (96.7% against 90%, survivors 96 and 104), ir, rtl and
lvs (25 of 25).

Failed:

- crossings: the entry for scan outputs in capture matched nothing, since every chain now
  ends on a link_clk register at its own output. Commit 49cc30f removes it.
- slack: setup -0.215 ns at slow in func, capture and bist, seven endpoints from the
  framer's out_word[24] to the CRC's data_term[23]; output hold in shift -0.212 ns at fast
  and -0.147 ns at typical, link_out_data[0] to [7] from the chain ends.
- electrical: slew at slow on 30 pins, the 19 output bond pad pins, about ten loads of one
  fanout net in the ROI queue at 1.10 to 1.11 ns, and bank 2's A_DIN[14] at 0.63 ns against
  0.60; at typical the 19 output bond pad pins only. No capacitance miss is left, so that
  row of the open list stood empty.
- clocks: port skew at pix_clk 0.5003 ns against 0.5, at the pixel input register
  beat_data[24].

The bist output row of the open list stood empty as well: with the func budgets of the
specification's limits, the link outputs meet output setup in bist.

Causes
------

- Shift output hold: the output pad falls 0.44 ns sooner than it rises at the fast corner,
  and in shift the scan data falls where the forwarded clock rises. The DDR data passes
  three delay cells on its way to the mux, the scan data from the chain end none.
- Port skew: the ECO's far-sink buffers (a sg13g2_buf_4 beside each register clock pin more
  than 300 um from its tree buffer, the threshold lowered from 1 mm after R09) took in the
  pixel input register beat_data[24], whose clock then arrived 0.2 ns after the rest of its
  port's registers.
- Setup at the CRC terms and the ROI queue's slew were not traced before the machine was
  replaced.

What came of it
---------------

- The scan-out delay stage (run R12) puts two sg13g2_dlygate4sd3_1 between each chain's last
  flop and its scan-out gate on the routed database, and a third ECO round repairs on the
  result's extracted parasitics.
- The ECO leaves registers on port paths on their clock net, found through the timing graph
  from the ports with input and output delays, and reports each that stays far from its
  buffer (commit 107cc8e).
- The open list drops the capacitance, bist output and shift hold rows; the bond pad slew
  rows stay, each marked as a limit of the sign-off command, with ``make bondpad-slew`` in
  its place.

What was not run
----------------

drc, goals and record, and ``make scan-shift``, ``make reset-xcheck``, ``make
clock-report``, ``make ddr-checks``, ``make pin-edge``, ``make bondpad-slew``, ``make
chain-map``, ``make check-floorplan`` and ``make power-loads`` on R11's database, but for
the pin-edge figures that had come out: capture registers 30.5 to 31.3 um from their A_DOUT
pins on average and 51 um at most in every bank, and link output drivers (sg13g2_buf_8) 65
to 671 um from their pads.
