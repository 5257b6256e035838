R02: first placement
====================

``make place`` at commit 49c38b7 took the full design through floorplan, power grid,
global placement, scan stitching and detailed placement in about 6 minutes on 4 threads.

.. code-block:: text

   Design area 2665007 um^2 52% utilization.
   utilization 52.40 % (cells 863778 um2, macros 1801229 um2, core 5749.44 x 884.52 um)
   tns max -13.89
   wns max -0.94
   worst slack min -0.42

The placed core of 5,749 x 885 um sits in a die of 6,450 x 1,587 um, and 93 pads are
placed. Global routing of the placed design gave no overflow (16.4% average use).

All of the setup miss is on the 17 link outputs, which are timed against the generated
link_out_clk. With ideal clocks that clock has no latency, while the data path carries
the link_clk input pad, the DDR mux, three delay cells and the output pad. The same pads
and mux lie on the forwarded clock's own path, so this group is judged only after the
clock tree. The worst core_clk path, +0.028 ns, runs from the framer's output word through
a ten-level XOR tree into the CRC remainder. The hold miss of -0.42 ns is at the SRAM
A_BIST_ADDR pins and is left to hold repair after the clock tree.

Several runs before this one decided the flow's form:

.. list-table::
   :header-rows: 1

   * - symptom
     - cause
     - fix
   * - scan_replace crashed in ReplaceCell
     - supply pins were already connected
     - scan replacement runs right after linking
   * - VDDARRAY! of the six MX macros unconnected
     - Metal5 straps covered only the pin band
     - straps over the whole macro
   * - 8,122 tie cells
     - one tie for every tied pin, repair_tie_fanout had no effect
     - ties merged by location after global placement, 8 loads each
   * - scan enable slew of 419 ns
     - the func SDC holds scan_en at 0, so repair never buffered it
     - case analysis lifted during repair_design
   * - bank 0 capture registers 2.5 mm from the macro, -0.65 ns
     - an INCLUSIVE region was ignored by the placer
     - the 88 registers on each macro's pins are placed at its pin edge
   * - wires up to 4.5 mm with 9 ns slew
     - fanout repair alone
     - repair_design -max_wire_length 600

Not run: clock tree, routing, hold repair, the shift, capture and bist modes.
