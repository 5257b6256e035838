R22: spare cells and shared head inverter, routed
================================================

R22 is the flow of commit 463db08 (spare cells placed after global placement, with their
supplies joined, and the chain heads on one shared inverter a group) run from an empty
build folder to GDS at NUM_CORES=4, followed by ``signoff run`` without ``--record``. Its
clock tree is the tree builder's, as in release 1.1. It was run to learn whether the spares
and the head inverter hold at sign-off before the clock tree was changed.

Spare supplies
--------------

The first placed database with spares left the VDD and VSS pins of the 450 non-flop spares
and ties without a net, since ``global_connect`` passes over dont_touch cells, and the
spare check written afterwards failed on it:

.. code-block:: text

   FAIL supplies joined: spare_0_inv_2_0/VDD has no net; spare_0_inv_2_0/VSS has no net; spare_29_a21oi_1_0/VSS has no net; and 897 more
   spare check: 1 of 8 checks failed

``flow/spares.tcl`` now joins the supplies before it sets dont_touch, and on R22's placed
database the check passes 8 of 8 with 1,020 supply pins on VDD and VSS.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   29 of 37 items passed
   FAIL  slack        77 of 78 items passed
         fail setup/capture/slow_1p08V_125C: -0.028929 ns (at least 0), u_core.gen_bank[5].u_bank.observe_register[1]_reg/Q to u_core.u_mbist.observe_sampled_reg/D
   PASS  lvs          25 of 25 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1516 s
   SIGNOFF FAIL knifefish (not signed off): 27 passed; failed: slack, record; open: electrical

The spares pass LVS and DRC. The electrical misses are the bond pad 'tool:' rows alone,
tried again with signoff 1.6d and answered as before. The record check failed on the
setup figure against release 1.1's recorded +0.303 ns and on the excepted endpoints (18,518
against 18,522).

The one setup miss is the BIST observation parity path in capture mode, from bank 5's
observation flip-flops across the channel to ``observe_sampled_reg``. It is timed only in
capture mode, which the ECO rounds do not repair (they take the func constraints), so its
slack follows placement. The flow's own extraction after the first ECO round gave it
-0.139 ns in R22 and +0.088 ns with the filled clock tree of R23, whose sign-off met it,
as R24's did (capture setup +0.326 ns at slow). It is listed as a weakness in the README.

Port registers
--------------

With R22's sign-off parasitics, ``scripts/clock_report.tcl`` gives the pix_clk port
registers 0.132 ns from their mean at slow at most (release 1.1: 0.485 ns at scan_head_0)
and 0.102 ns at fast. The shared head inverter therefore brings the chain heads back among
the other pixel registers.

.. code-block:: text

   slow  pix_clk   registers   733  insertion 1.774 to 3.037 ns  skew 1.263 ns  port registers 44, mean 2.052 ns, skew 0.175 ns, farthest 0.132 ns from the mean
   fast  pix_clk   registers   733  insertion 0.680 to 1.248 ns  skew 0.568 ns  port registers 44, mean 0.803 ns, skew 0.137 ns, farthest 0.102 ns from the mean

Stage times on this machine: synthesis 18 s, global placement 44 s, clock tree 77 s, global
routing 240 s, detailed routing about 25 minutes.
