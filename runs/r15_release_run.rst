R15: release run
================

R15 is ``signoff run signoff/knifefish.toml --release`` at commit 9e79a35 on R13's build,
whose final database is R14's too. The release bars admit nothing open, so the two bond
pad slew rows that stand open as limits of the sign-off command fail it:

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 447 s
           fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_u_pad_tdo/pad 1.989 ns (at most 1), ...
   SIGNOFF FAIL knifefish (not signed off): 29 passed; failed: electrical; not applicable: frozen,
   rebuilt, levels, faults

Every other check passed, record included (the run's figures within 2% of
runs/signoff.csv). Release 1.0 is therefore not marked and no tag is set.

The mutant check passed, but at a release only the design's own bench counts, and that
bench alone misses one mutant that ``make signoff`` counts as caught (29 of 30 against 30
of 30 in R14):

.. code-block:: text

   note: survivor 24 (all): rtl/test_control.sv:17: u_core.u_test_control.scan_en stuck at 0 in
   'scan_en && scan_mode', in the logic of u_core.gen_bank[0].u_bank.scan_enable

No bench run sees it yet, and it is listed as open in the README.
