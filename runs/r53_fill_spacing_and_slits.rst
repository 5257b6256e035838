R53 to R55: fill spacing and pad strap widths under the kit's extra rules
=========================================================================

R53 is the layout of commit 6df6261, built from an empty build folder in a fresh clone on a
new machine, four threads (eight for routing), and signed at both grades with the kit's
extra DRC rules. The flow reached the GDS in 91 minutes of stage time, final database
sha256 44a131cd32ba. Every project script passed. The ``knifefish`` sign-off ended SIGNOFF
FAIL with 27 checks passed, open on the bond pad rows of ``signoff/pending`` and failed on
its drc, whose front-end part of the extra rules had not finished after the command's
180-minute time-out. Every other part of the deck gave no marker, the fill and slit rules
that R50's GDS breaks among them. The ``knifefish-133`` sign-off was stopped by the
kernel's out-of-memory killer during its drc, after its other 26 checks had passed or
stood open on the bond pad rows.

Cause
-----

The kit's extra rules, which sign-off had been configured to leave out, break R50's GDS
in two ways.

Metal fill stood closer than 0.42 um to other fill (M2Fil.b to M5Fil.b). The GDS stage
fits each fill raster to its own polygon of the open area, and a fill shape's footprint
was the shape itself. Where the 0.42 um keep-outs of two wires overlap only at a corner,
two polygons of the open area meet across that corner, and fill from the two unaligned
rasters can stand down to about 0.1 um apart. On R53's routed database (before the ECO
rounds) the old ``flow/gds.py`` left 67 such pairs on Metal2, 36 on Metal3, 16 on Metal4
and one on Metal5, at 4064.33, 856.77 um, by a space check of each fill layer in
KLayout outside the project.

Each core VDD pad on a long edge joined the ring with one TopMetal2 strap as wide as its
pad pin, 65 um, against the 30 um above which the kit's slit rules (Slt.c.TM2) require
slits.

Fix
---

- ``flow/gds.py``: a metal fill footprint reaches 0.225 um beyond its shape on every
  side, and the open area is taken 0.195 um clear of metal. Footprints of one raster never
  overlap, and a later pass fills only outside the earlier footprints, so any two fill
  shapes of a layer stand at least 0.45 um apart, and fill stays 0.42 um from metal as
  before. On R53's routed database fill area per layer moved by less than 0.3 % of the die.
- ``flow/pdn.tcl``: a pad strap wider than 29.5 um is drawn as straps of at most 29.5 um,
  at least 5 um apart. A VDD pad now has two TopMetal2 straps of 29.5 um, 6 um apart, and
  the VSS pads' TopMetal1 straps follow the same rule.
- ``signoff/knifefish.common.toml``: ``extra_rules = true``, so every sign-off runs the
  extra rules. A release run leaves them out at this size, as the command does.
- After R53, ``signoff/knifefish.toml`` and ``signoff/knifefish-133.toml`` set
  ``patience = 8``, which allows each KLayout run of the decks 1,440 minutes and
  multiplies every other time-out too (see "Failed and not run").

Before the full run, the kit's decks (``run_drc.py`` with the extra rules, density left
out) ran on windows cut from the GDS of both scripts on R53's routed database. Markers at
the cut edges aside:

.. list-table::
   :header-rows: 1

   * - window (um)
     - old script
     - new script
   * - 3900 to 4250, 700 to 1000
     - M2Fil.b 6, M3Fil.b 2, M5Fil.b 1
     - none
   * - 1850 to 2100, 600 to 800
     - M2Fil.b 1, M3Fil.b 2
     - none
   * - 700 to 1500, 150 to 700 (VDD pad strap at x = 956)
     - not run
     - no fill spacing or slit marker

Results
-------

Sign-off's drc ran the kit's main deck in tiles, its density deck, and the extra rules in
six parts, each of them flat on one thread, on the whole chip. Under ``knifefish``, from its report
and its drc folder:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11769 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../signoff/knifefish/drc/extra0.log
   SIGNOFF FAIL knifefish (not signed off): 27 passed; failed: drc; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

   front, wells: 0 markers; back: the 1,076 Pad.fR markers inside the pad cells, not counted
   density: 0 markers (Metal2 36.38 % against its 35 % minimum, Metal3 54.58 % against 60 %)
   extra1 (LU.a), extra2 (LU.d), extra3 (LU.d1): 0 markers
   extra4 (LU.c, LU.c1): 0 markers, 5,538 s
   extra5 (Metal1 to Metal5 and via rules, M1Fil to TM2Fil, Slt on every metal): 0 markers
   extra0 (NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD, nSDB, EXTB, Sal, Cnt, CntB and more): not finished after 180 minutes

The configurations of commit 6df6261 set no ``patience``, so the command ran at patience 1
and the 180 minutes are its own time-out for each KLayout run of the decks on a die over
1 mm2. The words "(patience = 3 triples every time-out)" in its message are its general
hint, not the setting of this run.

Under ``knifefish-133`` the same parts except extra0 had ended with 0 markers when the run
was killed (extra4 in 5,882 s). The machine then held both sign-offs and the two release
runs below, about 9 GB each for the command and more for its KLayout and Magic steps,
beyond its 48 GB. The 133.3 MHz sign-off wrote no report and recorded no figures, so the
``knifefish-133`` rows of ``runs/signoff.csv`` stay R50's. The ``knifefish`` sign-off
recorded its 21 figures, which equal R50's.

.. list-table::
   :header-rows: 1

   * - figure
     - R50
     - R53
   * - DRC markers, main deck and density
     - 0
     - 0
   * - DRC markers, extra rules
     - not run
     - 0 in five of six parts; the front-end part not finished in 180 minutes
   * - Metal2 density (minimum 35 %)
     - not recorded
     - 36.38 %
   * - readout core power, 120 / 133.3 MHz
     - 27.28 / 28.37 mW
     - 27.28 / 28.37 mW
   * - power with BIST on all macros, 120 / 133.3 MHz
     - 113.05 / 124.81 mW
     - 113.05 / 124.81 mW
   * - IR drop at BIST, 120 / 133.3 MHz
     - 0.28 / 0.31 %
     - 0.28 / 0.31 %
   * - worst setup slack, 120 MHz (fast) and 133.3 MHz (slow)
     - +0.287, +0.262 ns
     - +0.287, +0.262 ns
   * - worst hold slack
     - +0.082 ns
     - +0.082 ns
   * - clock pin slew, typical
     - 147.7 ps
     - 147.7 ps
   * - cell area, utilization
     - 936,720 um2, 51.08 %
     - 936,720 um2, 51.08 %

The power grid change lies outside the core and above the signal layers, and placement,
routing and every ECO round came out as in R50: ``flow/eco_check.tcl`` read +0.158 ns and
+0.233 ns of setup and +0.254 ns and +0.101 ns of hold at slow and fast, R50's figures,
and the ``knifefish`` figures of ``runs/signoff.csv`` equal R50's. With the narrower VDD
straps the static drop stays at 0.28 % and 0.31 % at BIST, and at the 120 MHz readout load
VDD reads 0.12 % where R50 read 0.11 %.

Beside the target
-----------------

R53 ran the two sign-offs side by side, each in its own clone of 6df6261 on the same build
(``signoff run CONFIG --record``), and ``make signoff-scripts`` once the 120 MHz sign-off
had written its parasitics, in place of ``make signoff``, which runs them one after the
other. The scripts ended with exit 0 (readout core power 27.28 mW at 120 MHz and 28.37 mW
at 133.3 MHz, as in R50). In the second clone, on R53's final database:

- ``make views views-check test-views-check`` passed 72 of 72 checks, and each of the
  seven damaged copies failed at its named check.
- ``make scan-observe`` passed 6 of 6 checks, and ``make test-scan-shift`` failed both
  netlists as it must (chain 3 at 445 flops, chain 7 with no shift delay).

Those two steps took 2,486 s together.

Release runs
------------

R54 and R55 are ``signoff run CONFIG --release`` on R53's build under ``knifefish`` and
``knifefish-133``, each in a clone of 6df6261, whose ``runs/signoff.csv`` held R50's rows.
They were started while R53's drc ran. R54 ended SIGNOFF FAIL with 29 checks passed,
failed on the bond pad rows alone, which a release run does not admit as open, in 49
minutes. Its record check passed 23 of 23, its mutants check passed with R51's survivors
(13, 23, 24 and 25, and 97, 104 and 109 in control logic), and its drc left the extra
rules out, as a release of this size does:

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 1247 s
   PASS  mutants      2 of 2 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 2963 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL knifefish (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

R55's first start was killed by the out-of-memory killer during its drc, 14 minutes after
R53's 133.3 MHz sign-off. Started again once R54 had ended, R55 ended SIGNOFF FAIL with 29 checks
passed, failed on the bond pad rows alone, in 30 minutes, with the same survivors:

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL knifefish-133 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The 'tool:' rows were tried again on R53's build with signoff 1.6d, with
``IO_BOND_u_pad_link_out_clk/pad`` added to ``[[timing.macro_pin]]`` in a scratch clone
(``signoff run signoff/knifefish.toml --only electrical``). The answer is unchanged:

.. code-block:: text

   error run: [[timing.macro_pin]] IO_BOND_u_pad_link_out_clk/pad matches no macro or pad pin (INSTANCE/PIN)

Failed and not run
------------------

- The front-end part of the extra rules under ``knifefish`` had not finished after
  sign-off's 180-minute time-out (no patience was set), and the drc check failed. Both
  configurations now set ``patience = 8`` (see "Fix"), and ``signoff/pending`` lists the
  drc run under each; that setting has not been run.
- The ``knifefish-133`` sign-off has no drc result and no verdict of its own.
- The extra rules at a release, which the command leaves out above 10,000 cells.
- The kit's deck on the old script's full GDS; the old faults were counted on windows and
  by the fill space check above.
- IR drop on IOVDD and IOVSS, which feed no core cell.
- ``make model`` and CI, which do not read the layout.
