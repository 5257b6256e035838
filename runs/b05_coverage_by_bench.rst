B05: coverage and mutants of release 1.4 against release 1.3
============================================================

The records of R35 to R37 said that line and branch coverage fell from 99.3% and 98.6% to
97.9% and 97.7% against release 1.3, and the first mutant figure from 30 of 30 to 28 of 30.
Those pairs compared two different counts. Sign-off gives each figure twice: over every
bench run, which is the figure in ``report.json``, and over the design's own testbench
alone, which is the one that binds at a release and is printed as a note. R30's figures
were of the first kind and the release runs' of the second.

``signoff run signoff/knifefish.toml --only coverage,mutants`` was run at 2ec7930
(release 1.4), and ``--only coverage`` at f0108ab (release 1.3), each in a clone of its own
beside the lock.

.. code-block:: text

   2ec7930  PASS  coverage     3 of 3 items passed, 364 s
                  note: lines: 97.9% by the design's own bench alone, which is what binds at a release
                  note: branches: 97.7% by the design's own bench alone, which is what binds at a release
            PASS  mutants      2 of 2 items passed, 729 s
                  note: all: 93.3% by the design's own bench alone, which is what binds at a release
                  note: control: 90.0% by the design's own bench alone, which is what binds at a release
   f0108ab  PASS  coverage     3 of 3 items passed, 393 s
                  note: lines: 97.9% by the design's own bench alone, which is what binds at a release
                  note: branches: 97.6% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, f0108ab
     - release 1.4, 2ec7930
   * - lines, every bench
     - 99.26%
     - 99.26%
   * - branches, every bench
     - 98.43%
     - 98.63%
   * - lines, own testbench alone
     - 97.9%
     - 97.9%
   * - branches, own testbench alone
     - 97.6%
     - 97.7%
   * - mutants, every bench
     - 30 of 30, 18 of 20 (R30)
     - 30 of 30, 18 of 20
   * - mutants, own testbench alone
     - 28 of 30, 18 of 20 (R29)
     - 28 of 30, 18 of 20

Nothing fell. Over every bench the survivors are 96 and 104, both in control logic and
argued in B02. Over the own testbench alone they are 24, 29, 96 and 104, as at every
release since 1.1. Mutants 24 and 29 are caught by the internal bench's clock gate check
and by the link error bench (B04), which are extra benches. The own testbench is locked at
release 1.0, so no better test of it can be added, and those two stay survivors of the
count that binds at a release. Mutants were not run again at f0108ab. Its figures come
from the records of R29 and R30.
