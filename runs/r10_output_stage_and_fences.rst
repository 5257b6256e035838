R10: output stage at the pads, bank fences, chain ends, DDR data checks
======================================================================

R09 left four classes open that came from where cells sat, not from what they were: the
link output pads' inputs and five scan-out NANDs at up to 1.69 ns of slew, SRAM A_DOUT pins
loaded with up to 78.1 fF against 64 fF, output hold of -0.097 ns in shift at two chain
ends, and the DDR mux data pins, which a false path left untimed. R10 (commit 5ba8953) is
the floorplan, scan and constraint work that answers them, built from synthesis to global
routing. A clean `make signoff` of the same commit was started and stopped in detailed
routing, once the early sign-off had failed its exception check (below).

Causes
------

The read data capture registers were fixed at the pin edge before placement, each at the
x of its pin, but the script gave a register the first macro pin found on any of its nets.
The macro's clock pin A_CLK, in the middle of the pin edge, shares its net with every
register of the bank and comes before A_DOUT, so every register wanted the middle and the
packing spread them out from there. R09's capture registers sat 300 um on average and up to
761 um from their A_DOUT pins (``make pin-edge`` on R09's database):

.. code-block:: text

   bank     pins    mean_um     max_um
   3          64      302.9      760.9
   4          64      303.0      760.9

The forwarded outputs had their delay cells and muxes in the centre gap where the placer
put them, the forwarded clock's mux was moved to its pad in the tree stage, and the
scan-out NANDs of link_out_data[7:0] sat in the channel next to the chain ends, up to
1,388 um from their pads. The chains ended on whatever flop came last in the nearest
neighbour order, on core_clk or pix_clk, so in shift the scan data raced the forwarded
clock from another tree.

Fixes
-----

- The floorplan takes each bank register's pin from its A_DOUT pin where it has one, and
  places each register at the free site nearest its pin in six rows, capture registers
  first. The rest of the bank's wrapper goes into an exclusive region along the pin edge,
  eight rows deep.
- The floorplan finds each forwarded output's stage by walking back from the pad (beat
  registers, mux, delay cells, scan-out gates) and fixes it in one row nearest the pad by
  way of the gaps between the north macros, behind a buf_8 for the pad wire.
- Scan stitching ends each chain on the rising-edge beat register of its own output.
- flow/sdc/ports.sdc sets setup and hold data checks from each DDR mux select to its data
  pins; `make ddr-checks` reports them, and a constraint set without them fails.

On the R10 database at global routing (``make pin-edge``):

.. list-table::
   :header-rows: 1

   * - item
     - R09 (final)
     - R10 (global route)
   * - capture register to A_DOUT pin, mean / max
     - 303 / 761 um
     - 30.6 / 42.4 um
   * - pad pin to its driver, link_out_data[7:0]
     - 486 to 1,388 um (nand2_2)
     - 315 to 671 um (buf_8)
   * - pad pin to its driver, link_out_data[15:8], link_out_valid
     - 46 to 748 um (dlygate4sd3_1)
     - 65 to 417 um (buf_8)
   * - pad pin to its driver, link_out_clk
     - 283 um (buf_16)
     - 513 um (buf_8)

Placement and the tree gave the same figures as R09 or better: global placement took 14
routability iterations as before, and the clock tree stage ended at setup +0.001 ns and
hold +0.120 ns at slow, hold +0.071 ns at fast (forwarded outputs aside, as the stage
judges them). Global routing has no overflow; setup reads -0.515 ns at slow on the global
routes (R09 -0.595 ns), hold -0.220 ns at slow and -0.152 ns at fast, left to the ECO
rounds on extracted parasitics as before.

The chains keep their lengths (1,063 to 1,064 scan flip-flops and a head); chains 0 to 7
now end on link_clk, and the lockup latches number 0 to 3 a chain.

Exceptions
----------

The early sign-off on R10's placement failed the exception check:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 227 s
           fail reasons: 3 of 35 exceptions have no reason (a comment of three words or more
           right above or after it, or -comment): set_multicycle_path at flow/sdc/ports.sdc:57, ...

The reasons stood in one block above the loop, not beside each exception. Commit cdde725
puts one beside each, and the specification gives the proof of the three exceptions inside
one clock. The constraints are inputs of every stage from detailed placement on, so the
clean run that had started was stopped and started again as R11.

Clock tree from a trunk
-----------------------

The core_clk tree was tried from a trunk: nine sg13g2_buf_16 400 um apart from the west pad
into the gap west of the first bank, up to the middle of the channel and along it to the
core centre, with the tree builder run from that tap and every gated branch listed. It was
judged at the clock tree stage against R10's own tree (slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - item
     - tree from the pad
     - trunk to the centre
   * - setup before repair, WNS / TNS
     - -1.478 / -15.49 ns
     - -1.621 / -18.12 ns
   * - hold before repair, slow / fast TNS
     - -94.3 / -155.7 ns
     - -137.1 / -257.9 ns
   * - after repair, setup / hold at slow
     - +0.001 / +0.120 ns
     - +0.004 / +0.124 ns
   * - after repair, hold at fast
     - +0.071 ns
     - +0.037 ns
   * - core_clk insertion, slow
     - 3.574 to 4.642 ns
     - 3.698 to 4.794 ns
   * - design area
     - 2,798,205 um2
     - 2,801,116 um2

The trunk is not kept. The core is 6 mm wide and the pad sits at its west end, so the wire
from the pad to the farthest register is the same either way, and R09's sign-off path shows
the tree already balanced, with 0.21 ns of reconvergence pessimism given back on its worst
recovery path. A common trunk lengthens the shared part, but the branches from the centre
are as deep as the present tree's below its root, so the derate on the part that is not
shared does not shrink. The experiment ran from a copy of flow/cts.tcl that is not part of
the flow.

What was not run
----------------

R10 went no further than global routing; detailed routing, the ECO rounds and sign-off on
this commit were left to the clean run R11, whose layout the same scripts make from the
same inputs.
