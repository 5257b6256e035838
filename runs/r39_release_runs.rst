R39 and R40: release runs of release 1.4
========================================

R39 is ``signoff run signoff/knifefish.toml --release`` and R40 the same under
``signoff/knifefish-133.toml``, both at commit b4e8dcb on R38's build, side by side and
beside ``make views``. They took 51 min 40 s and 52 min 10 s.

.. code-block:: text

   R39  SIGNOFF FAIL knifefish (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults
   R40  SIGNOFF FAIL knifefish-133 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults
   fail slew/func/slow_1p08V_125C: 19 pins over; worst IO_BOND_u_pad_tdo/pad 1.988 ns (at most 1), IO_BOND_gen_pad_link_out_data[2].u_pad/pad 1.563 ns (at most 1)

The electrical failure is the slew of the 19 output bond pad pins, the 'tool:' rows that a
release run does not admit as open, as in every release. Every other check passed, the
record check against R38's figures included (23 of 23 each). Over the own testbench
alone, which is what a release counts, coverage is 97.9% of lines and 97.7% of branches
and the mutants are 28 of 30 and 18 of 20, with survivors 24, 29, 96 and 104, as at every
release since 1.1 (see B05).

After the target, on R38's build:

- ``make views views-check test-views-check`` passed 72 of 72 checks, and each of the seven
  damaged copies failed at its named check (3,177 s).
- ``make scan-observe`` passed 6 of 6 checks. A stuck A_DIN[32] or A_DIN[5] of bank 3 is
  seen by the observation flip-flops of banks 3, 9, 10 and 11, 17 unloaded bits each.
- The failing netlists of ``make test-scan-shift`` failed as they must on the final
  database: the broken chain on chain 3 (445 shift cycles), and bank 0's capture gate
  without its scan enable on chain 7.
