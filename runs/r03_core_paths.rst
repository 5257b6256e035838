R03 and R04: core_clk paths at placement
========================================

R02 met core_clk at placement by 28 ps, so the two deepest paths were taken out in the RTL
before the clock tree, where skew and real wires eat such a margin.

R02's worst path ran from the framer's output word through a ten-level XOR tree into the
CRC remainder (7.70 ns of data arrival). The CRC update is linear, so the data's share is
now registered one cycle ahead of the remainder's (commit e0a59c5). R03, at commit cda6ea2,
which also left the tck domain out of the scan chains, then showed the next path:

.. code-block:: text

   core_clk -0.066 u_core.u_column_packer.bound_read_pointer[0]_reg/Q
                   -> u_core.u_column_packer.gen_slot[3].slot_data[11]_reg/D

The bound queue's read pointer selected the head record's column bounds through a mux in
front of the byte select of all sixteen read slots. The head bounds are now registered,
with the mux ahead of the register ("Hold the column bounds of the packer's head record in
registers", commit 0fef6c5). R04 is that commit placed in a clean checkout:

.. code-block:: text

   core_clk 0.034 u_core.u_roi_queue.read_index[1]_reg/Q -> u_core.u_extractor.descriptor[32]_reg/D
   pix_clk  2.551 pix_data[0] -> u_core.u_pixel_receiver.beat_data[0]_reg/D
   link_clk 2.007 pix_data[3] -> u_core.u_link_transmitter.u_ddr_clock.fall_held_reg/SCD
   tck      2.380 u_core.u_tap_controller.tdo_enable_reg/Q -> tdo

Setup repair stops at zero slack, so +0.034 ns says only that every core_clk path could be
repaired at placement. The link_out_clk group keeps its -0.94 ns until the clock tree, as
in R02. Both runs passed the bench unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - worst core_clk path
     - slack (ns)
   * - R02
     - framer output word to CRC remainder
     - +0.028
   * - R03
     - packer bound pointer to read slot
     - -0.066
   * - R04
     - ROI queue read index to extractor descriptor
     - +0.034
