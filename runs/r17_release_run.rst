R17: release run of release 1.0
===============================

R17 is ``signoff run signoff/knifefish.toml --release`` on R16's build, the build of
release 1.0 (commit 64e3f7d). It ran from a clean checkout of commit c9090cf, which differs
from 64e3f7d only in the B02 record, beside R16's own ``make signoff``, with its own output
folder. It took 2,846 s.

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 464 s
           fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_u_pad_tdo/pad 1.989 ns (at most 1),
             IO_BOND_gen_pad_link_out_data[3].u_pad/pad 1.563 ns (at most 1) [open: tool: ...]
           fail slew/func/typ_1p20V_25C: 19 pins over; worst IO_BOND_u_pad_tdo/pad 1.064 ns (at most 1),
             IO_BOND_gen_pad_link_out_data[2].u_pad/pad 1.026 ns (at most 1) [open: tool: ...]
           (the same two rows in shift, capture and bist)
   PASS  mutants      2 of 2 items passed, 1095 s
           note: survivor 24 (all): rtl/test_control.sv:17: u_core.u_test_control.scan_en stuck at 0
             in 'scan_en && scan_mode', in the logic of u_core.gen_bank[0].u_bank.scan_enable
           note: survivor 96 (control): rtl/mbist.sv:235: ...
           note: survivor 104 (control): rtl/reset_sync.sv:19: ...
   PASS  drc          3 of 3 items passed, 2846 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL knifefish (not signed off): 29 passed; failed: electrical; not applicable: frozen,
   rebuilt, levels, faults

The verdict has one reason. The release bars admit no open row, and the only misses of the
electrical check are the 19 output bond pad pins at slow and typical in every mode, each
matched by one of the two 'tool:' rows of signoff/pending. Those rows stay open while the
sign-off command will not take the kit's bond pad pins, which are pins of a cover cell,
under ``[[timing.macro_pin]]``. Listing the 19 bond pad pins there was tried once more on
R16's build, in an uncommitted copy of the configuration, with ``--only electrical``; signoff
1.6d stopped the check with "IO_BOND_u_pad_link_out_clk/pad matches no macro or pad pin
(INSTANCE/PIN)", as it did on R13's build. ``make bondpad-slew``, the project's check that stands in
for them, passed in R16 at slow, typical and fast, and its failing case failed.

Every other check passed. Each check's line and item count, and every note, are those of
R15, the release run on R13's build, apart from the seconds. The record check found the
run's figures within 2% of runs/signoff.csv.

The mutant check passed. At a release only the design's own bench counts, and that bench
alone leaves mutant 24 beside the two control survivors of earlier runs. The B02 record
explains why no pin shows mutant 24 at RTL, and names the tests that catch it: the
internal bench's clock gate check, and the scan shift simulation on its netlist form.

Release 1.0 is marked with this run recorded beside it, as a release whose only open rows
are limits of the sign-off command, and it is not signed off.
