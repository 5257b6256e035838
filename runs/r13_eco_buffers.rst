R13: full rebuild, buffers of the ECO rounds
============================================

R13 is ``make signoff`` in a fresh clone with an empty build folder. It was started at
commit 107cc8e (the scan-out delay stage of R12, the ECO's port registers and the shorter
open list), stopped twice in the first ECO round, and resumed in the same folder each time
after a fix to flow/eco.tcl. The stages up to detailed routing have the same input hashes
at 107cc8e, 0101778 and fe5710b, so they were not redone; every stage from the first ECO
round on is commit fe5710b's.

Stops in the first ECO round
----------------------------

The port register search took the registers in the fan-in and fan-out of the data ports
from the timing graph, which also returns the top-level ports, and the round stopped on
them:

.. code-block:: text

   Error: eco.tcl, 187 invalid command name "NULL"

Commit 0101778 skips them. 184 registers on port paths then kept their clock net, and
three pixel input registers stayed 307 to 389 um from their tree buffer.

The first round, as R11's, repaired setup to its margin on the extracted wires, and the
next extraction found it worse than before:

.. list-table::
   :header-rows: 1

   * - slow corner, forwarded outputs aside
     - setup WNS
   * - routed, before the round
     - -0.736 ns
   * - after setup repair, repair's own view
     - +0.204 ns
   * - after the round, estimated wires
     - -0.080 ns
   * - the round's output, extracted (second round's input)
     - -0.581 ns

On the worst path of the round's output, from the framer's out_word[29] to the CRC's
data_term[18], a buf_1 that slew repair had inserted in the round drove 0.164 pF once
routed:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        8    0.164    1.034    0.861    5.664 ^ fanout20211/X (sg13g2_buf_1)

Repair sizes a new buffer on estimated wires, and a buf_1 leaves no room for the routed
wire. R11's slew misses in the ROI queue, at 1.10 ns against 1.0, were on the net of
fanout20470, a fanout buffer whose size was not read before that machine was replaced.
Commit fe5710b keeps sg13g2_buf_1 out of every ECO round, and the build was resumed from
the first round.

.. list-table::
   :header-rows: 1

   * - slow corner, extracted input of the round
     - buf_1 allowed
     - buf_1 kept out
   * - second round
     - -0.581 ns
     - -0.116 ns
   * - third round (after the scan-out delay stage)
     - not run
     - -0.120 ns

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - detailed routing
     - 2,731 s
     - 0 violations
   * - first ECO round
     - 1,604 s
     - 761 new or changed cells
   * - second ECO round
     - 1,530 s
     - 111 new or changed cells
   * - scan-out delay stage
     - 665 s
     - 16 delay cells
   * - third ECO round
     - 757 s
     - 6 new or changed cells (repair view +0.202 ns)
   * - GDS
     - 315 s
     -

Sign-off
--------

.. code-block:: text

   OPEN  electrical   29 of 37 items passed, 1245 s
           fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_u_pad_tdo/pad 1.989 ns (at most 1),
           IO_BOND_gen_pad_link_out_data[3].u_pad/pad 1.563 ns (at most 1) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3605 s
   SIGNOFF OPEN knifefish (not signed off): 28 passed; open: electrical; not applicable: frozen,
   rebuilt, levels, faults, record

Every other check passed, slack with 78 of 78 items and clocks with 44 of 44. What is open
is the 19 output bond pad pins' slew, which the sign-off command judges against the core's
1.0 ns and will not take under [[timing.macro_pin]]. Listing them there was tried again on
R13's database, in a configuration that was not committed:

.. code-block:: text

   ERROR electrical   0 of 1 items passed, 190 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_link_out_clk/pad matches no macro or pad pin (INSTANCE/PIN)

The kit's bond pad is a COVER cell, so the rows stay open as limits of the command, and
``make bondpad-slew`` stands in: at slow each link output's bond pad pin has 1.563 ns where
its pad pin has 2.084 ns, tdo's 1.989 ns where its pad pin has 2.652 ns, with every pad
inside its tables.

.. list-table::
   :header-rows: 1

   * - item
     - R11
     - R13
   * - setup, slow, func / capture / bist
     - -0.215 ns
     - +0.313 ns
   * - setup, fast
     - 
     - +0.304 ns
   * - hold, fast, func and bist (link_out_data[11])
     - 
     - +0.048 ns
   * - output hold in shift, fast
     - -0.212 ns
     - +0.112 ns (worst hold in shift)
   * - port skew at slow, pix_clk (at most 0.5 ns)
     - 0.5003 ns
     - 0.322 ns
   * - clock pin slew, typical (at most 150 ps)
     - 
     - 122 ps
   * - slew misses, slow
     - 30 pins
     - 19 bond pad pins
   * - IR drop, BIST load
     - 
     - 0.31% (120.3 mW)
   * - utilization
     - 
     - 52.42%

Worst paths of each mode are in `R13 worst paths <r13_worst_paths.rst>`_.

The project's own scripts
-------------------------

All passed on R13's final database in the same ``make signoff``: scan shift through all
eight chains (10 of 10 checks, 1,064 to 1,065 flops a chain with its head), the four-state
reset simulation, the clock report, the DDR data checks (worst setup +6.343 ns at slow,
hold +0.234 ns at fast), the pin-edge report (capture registers 30.5 to 31.3 um from their
A_DOUT pins on average, 51.0 um at most), the bond pad check with its failing case, the
chain map with its comparison (9 of 9) and failing cases, the floorplan check (utilization
52.42%, chains of 1,063 and 1,064 scan flops) and the power at both loads (BIST on all
macros 120.3 mW with 0.31% of static IR drop, full readout at link rate 66.6 mW with
0.16%). ``make views`` then built every view from R13's final database, and ``make
views-check`` read each back (52 of 52 checks).
