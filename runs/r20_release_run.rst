R20: first release run of release 1.1
=====================================

R20 is ``signoff run signoff/knifefish.toml --release`` on R18's build, whose database is
R19's, from a checkout of commit 1c3e35d, from 04:33 to 05:25. It ended in SIGNOFF FAIL
with 28 checks passed and two failed.

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 1301 s
         note: survivor 24 (all): rtl/test_control.sv:17: u_core.u_test_control.scan_en stuck at 0 in 'scan_en && scan_mode', in the logic of u_core.gen_bank[0].u_bank.scan_enable
         note: survivor 29 (all): rtl/link_receiver.sv:103: 'dropped_pending != 8'd0' stuck at 0, in the logic of u_core.u_link_receiver.events_push
   PASS  drc          3 of 3 items passed, 3131 s
   FAIL  record       19 of 23 items passed, 0 s
         fail cell_area_um2: 9.6452e+05, recorded as 1.0085e+06 (within 2.02e+04)
         fail excepted_endpoints: 18522, recorded as 18691 (within 0.02)
         fail power_mw: 114.04, recorded as 120.33 (within 2.41)
         fail wire_length_um: 4.8442e+06, recorded as 4.9535e+06 (within 9.91e+04)
   SIGNOFF FAIL knifefish (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The electrical failure is the two 'tool:' rows of the output bond pad pins, which a release
does not admit open, as in R17. The record failure is of the run's own making: at 1c3e35d
runs/signoff.csv still held release 1.0's figures, and release 1.1 changes cell area,
power, wire length and the endpoints under exceptions by more than the record allows.
R19's sign-off wrote the new figures, which were committed at d021372, and the release run
was made again from there as R21. The mutants check counted survivors 24, 29, 96 and 104
by the pin-level bench alone, 28 of 30 and 18 of 20, within the bars.
