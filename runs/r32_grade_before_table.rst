R32: release 1.3 timed at 7.5 ns
================================

R32 is the table that the 133 MHz grade is judged against. ``make path-classes`` timed
release 1.3's final database (R30, sha256 d98b0b4654ad) with the parasitics of R30's
sign-off at CORE_PERIOD=7.5, at slow with 5% OCV, in func, capture and bist, and release
1.2's global-route database of the same run (``5_1_grt.odb``) on its global-route
estimate. The script is the one committed in b2e4263; each database took about 20 s.

The script reads the platform's copy of the slow standard-cell Liberty, as sign-off does.
With it, the same database at 8.333 ns gives +0.331 ns in func, capture and bist on
sign-off's worst path (command_held[36] to ring_rows0[1]), and every internal endpoint of
func agrees with sign-off's own slack list within 0.5 ps. The flow reads the kit's newer
copy of that Liberty and reads about 0.25 ns worse (open items in the README).

Final database at 7.5 ns
------------------------

100 core_clk endpoints fail in capture (99 in func and bist), worst -0.477 ns, TNS
-17.70 ns in func. Depth counts the cells between the two registers and split is the
clock tree level, counted from the pad, at which launch and capture clocks part.

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - failing
     - WNS (ns)
     - TNS (ns)
     - depth
     - wire (um)
     - split
   * - command_decoder
     - frame_writer
     - 26
     - -0.477
     - -5.527
     - 22
     - 1816
     - 3
   * - framer
     - framer
     - 22
     - -0.466
     - -2.976
     - 25
     - 4491
     - 7
   * - record_fifo
     - framer
     - 32
     - -0.459
     - -5.695
     - 27
     - 6133
     - 8
   * - gen_bank
     - mbist (capture only)
     - 1
     - -0.390
     - -0.390
     - 19
     - 4439
     - 3
   * - extractor
     - extractor
     - 8
     - -0.296
     - -2.116
     - 21
     - 2455
     - 7
   * - command_fifo
     - command_fifo
     - 1
     - -0.223
     - -0.223
     - 24
     - 2011
     - 11
   * - pixel_fifo
     - frame_writer
     - 8
     - -0.203
     - -0.986
     - 23
     - 4291
     - 8
   * - roi_queue
     - extractor
     - 2
     - -0.128
     - -0.178
     - 15
     - 4365
     - 3

The worst path's clocks part at wire17436, level 3, 1.283 ns after the pad. Its launch
flop sits behind the command clock gate and arrives at 4.048 ns, its capture flop at
2.619 ns, so 1.43 ns of each path's clock is not shared and takes the derate on both sides.
The core_clk tree has 7,216 sinks (12 macros) at levels 9 to 14, with late insertion
2.691, 3.506 and 4.204 ns (least, mean, most).

Banks
-----

Every grant path starts at ``u_core.u_extractor.request_frame[0]_reg`` (launch clock
2.993 ns). The read capture register is clocked after the macro in every bank.

.. code-block:: text

   bank    0     1     2     3     4     5     6     7     8     9    10    11
   grant .452  .785 1.485 1.285 1.052 1.225 1.528  .855 1.362 1.917  .347  .221
   read 1.238  .861 1.091  .859  .959  .923  .829  .828  .846  .772  .812  .813

   bank 9 read: A_CLK 3.082 ns, read_data[46] clock 3.572 ns
   bank 11 grant: A_CLK 2.634 ns

Global route at 7.5 ns
----------------------

Release 1.2's global-route database gives 187 failing endpoints (186 in func), WNS
-1.046 ns and TNS -77.0 ns, in the classes pixel_fifo to frame_writer (67, -1.046),
framer (69, -0.983), record_fifo to framer (30, -0.723), link_reset_sync to framer (8,
-0.621), command_fifo (3, -0.495), gen_bank to mbist (1, -0.309) and the extractor (9,
-0.176). This is the reading that later global routes are compared with: a run is near
closure at global route when its WNS at 7.5 ns has gained at least 0.477 ns on -1.046 ns.
