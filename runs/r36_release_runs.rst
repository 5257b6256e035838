R36 and R37: release runs of release 1.4
========================================

R36 is ``signoff run signoff/knifefish.toml --release`` and R37 the same under
``signoff/knifefish-133.toml``, both at commit 9e7b467 (R35's recorded rows) on R35's build
in the clean clone, run side by side from 20:35. Each ended SIGNOFF FAIL with 29 checks
passed, the record check among them (23 of 23 figures within their bars against the rows
of R35), and failed only the electrical check, on the slew of the 19 output bond pad pins.
Those are the 'tool:' rows in ``signoff/pending``, which a release run does not accept, as
in R17, R21, R25 and R29.

.. code-block:: text

   R36  SIGNOFF FAIL knifefish (not signed off): 29 passed; failed: electrical
   R37  SIGNOFF FAIL knifefish-133 (not signed off): 29 passed; failed: electrical
   fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_u_pad_tdo/pad 1.988 ns (at most 1), IO_BOND_gen_pad_link_out_data[2].u_pad/pad 1.563 ns (at most 1)

The figures equal R35's: setup +0.546 ns at slow and +0.386 ns at fast under knifefish,
+0.331 ns at slow under knifefish-133, hold +0.096 ns, BIST power 112.66 and 124.40 mW, IR
drop 0.28% and 0.31%, extraction 0.9984 and 0.9983 words per cycle, link utilization
98.83% and 98.85%, BIST 11,322 and 11,313 cycles. Line and branch coverage are 97.9% and
97.7% at both grades, and mutants 28 of 30 and 18 of 20 (survivors 24, 29, 96 and 104),
all counted over the own testbench alone, as a release counts them. This record first set
them against R30's 99.3%, 98.6% and 30 of 30, which are counted over every bench, and
called that a fall. B05 compares like with like, and nothing fell.

``make bondpad-slew`` stands in for the open rows and passed in R35.
