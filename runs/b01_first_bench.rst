B01: first sign-off of the testbench
====================================

``signoff run signoff/knifefish.toml --only lock,design,bench`` at commit 4706e1e passed
with all ten runs. The later CI run at 49c38b7 added coverage and mutants, which passed
too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 175 s
   figures: bench_link_utilization_pct=98.83 bench_extract_words_per_cycle=0.9984 bench_mbist_cycles=11322
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 308 s

Four mutants survive, all in test logic that no functional run reaches: an XOR of a bank's
observation register, scan_en stuck at 0 in the clock gates' test enable, the condition
that samples the observation parity at the end of a BIST run, and a reset synchronizer's
scan bypass stuck on. They are listed as open in the README. The bench's BIST figure is an
upper bound, since done is polled every five TCK periods; the unit simulation of mbist
counts 11,271 cycles exactly.
