R26: the metal-only change of release 1.3 on the builder's tree
===============================================================

Release 1.3 adds STATUS bit 5 (waiting) and bit 6 (wait limit seen) with spare cells, on
release 1.2's final database and without touching its base layers. R26 is the development
of that change in the builder's own tree, whose ``build/knifefish/`` holds R24's build
(final database sha256 6868ec2bc438). It covers the ECO stage ``eco/status_bits.tcl``, the
sign-off configuration ``signoff/knifefish_status.toml`` and the project checks that had to
learn about used spares. The clean runs are R27 (be847a2), R28 (bb7a7c7, stopped) and R30 (f0108ab, the release commit).

Finding the nets
----------------

The change needs the STATUS select, the old read data of bits 5 and 6, the extractor's
``waited`` register and the record's wait-limit flag. The select was found by simulating the
read mux cone of ``register_read_data`` in the final netlist with 16,384 random vectors over
the register address (``roi_push_descriptor[39:32]``, which the address register shares)
and every other input of the cone. Six nets equal ``register_address == 0x04`` on every
vector. net9610, behind the buffer wire9611, has two loads and takes two more. The
equivalence check then proved the result against the patched RTL, so the simulation needs
no proof of its own.

First stitch
------------

The first version stitched the spare flop between ``gen_map[21].map_data[5]_reg`` and
``map_data[18]_reg``, the chain flops nearest to it (32 um in all). Sign-off on that database
(equiv, rtl, frozen, timing groups) passed equiv, rtl and frozen, and missed hold in every
mode at every corner on one endpoint:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.18385 ns (at least 0), spare_19_sdfrbpq_1_0/Q to u_core.u_framer.gen_map[21].map_data[18]_reg/SCD; 1 of 18841 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.093473 ns (at least 0), spare_19_sdfrbpq_1_0/Q to u_core.u_framer.gen_map[21].map_data[18]_reg/SCD; 1 of 18841 endpoints miss

The spare flop is clocked by the ungated leaf clknet_leaf_31_core_clk_core_regs, and the map
data flops by gated map_clock leaves, which arrive later behind their gates, while the scan
wire between them is 30 um. No cell can be added, so the flop was moved in the chain
instead, between ``u_core.u_framer.map_bits[6]_reg`` and ``map_bits[17]_reg``, which hang
on its own leaf. Each scan wire is then about 200 um, and both ends see the same leaf.

Change as built
---------------

The second version is the one committed (be847a2). The stage ran in 227 s on 8 threads,
rerouted 19 nets (the clock leaf among them), and found no antenna violation and no
unrouted net. Its final database has sha256 d98b0b4654ad, the same as a second run of the
stage, and every spare it uses is held to the spare map before it is touched.

.. code-block:: text

   tie cut: spare_19_mux2_1_0/S from spare_19_tie_2 (spare_19_low_2)
   moved: u_core.u_command_decoder.read_request_data[5]_reg/D from u_core.register_read_data\[5\]
   joined: spare_19_sdfrbpq_1_0/CLK to clknet_leaf_31_core_clk_core_regs
   joined: u_core.u_framer.map_bits[17]_reg/SCD to u_core.u_register_file.wait_limit_seen
   rerouted nets: 19, clock nets among them: clknet_leaf_31_core_clk_core_regs

The change uses six spares (15 tie pins cut, 6 new nets) and moves three existing pins:
the D pins of ``read_request_data[5]_reg`` and ``read_request_data[6]_reg`` and the scan
input of ``map_bits[17]_reg``. The wire lengths are in R30's record, which built the same
database.

Sign-off on the builder's tree
------------------------------

The full sign-off of the ECO configuration on this database (``signoff run
signoff/knifefish_status.toml``, without ``--record``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 270 s
   PASS  bench        18 of 18 items passed, 485 s
   OPEN  electrical   29 of 37 items passed, 693 s
   PASS  slack        78 of 78 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  frozen       8 of 8 items passed, 840 s
   PASS  rtl          6 of 6 items passed, 864 s
   PASS  lvs          25 of 25 items passed, 1497 s
   PASS  drc          3 of 3 items passed, 1776 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL knifefish-status (not signed off): 29 passed; failed: record; open: electrical; not applicable: rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` had no row of the new configuration
yet; the clean runs write them with ``--record``. Everything else passed, and electrical is
open on the two bond pad 'tool:' rows alone, which the configuration's own pending rows
(``knifefish-status:electrical:...``) list: the rows of ``knifefish`` do not cover a
configuration of another name. The frozen figures are 0 cells added, removed, resized or
moved and 22 nets rerouted, three more than the stage touched, since the router moved
neighbours. Setup at slow is +0.331 ns (release 1.2: +0.326 ns) and hold at fast +0.058 ns
on link_out_data[10], as in release 1.2. Every port skew and the clock pin slew equal
release 1.2's to the picosecond (pix_clk 0.185 ns, link_clk 0.394 ns, tck 0.579 ns at slow,
134.65 ps at typical).

``make eco-wire-timing`` times each joined net in every mode at three corners on this run's
parasitics, without sign-off's derate. The worst setup through a new wire is +1.959 ns at
slow (the read data of bit 5) and the worst hold +0.101 ns at fast. In shift mode the hold
of the paths into D pins is untimed, because scan enable selects every scan input there,
and in capture mode the removal check of the reset branch. Its failing case, 6 ns of setup
uncertainty on core_clk, fails on 9 nets.

New bench
---------

``make status-bench`` runs the three tests of ``knifefish_status_tb`` on the patched RTL and
passes, and ``make test-status-bench`` fails each of the three bad inputs (bit 6 set by any
wait, bit 6 cleared by a pixel soft reset, bit 5 held after the record starts). The same
bench built by hand on release 1.2's RTL fails every test at its first STATUS read during a
wait, which shows that release 1.2 reads bit 5 as 0:

.. code-block:: text

   ERROR at 13952.9 ns: ROI on frame 1 waits: STATUS 01000009, expected 01000029 under mask ff00ffff (waiting 0, wait limit seen 0)
   BENCH FAIL frame_end: 3 errors, 7 checks

The patch takes ``record_flags[1]`` as the set condition of bit 6. It is a level, high from
the wait-limit decision until the next ROI is resolved, not a pulse. Every reset that clears
bit 6 (rst_n, a core soft reset) also resets the extractor, so no clear is undone by a flag
still high, and the bench's pixel reset case sends a record without the flag first so that
its bad input cannot pass on the leftover level.

Project checks that changed
---------------------------

Used spares had to be told from unused ones by every check that counted spares apart:

- ``scripts/spare_map.tcl`` gives each spare the release that took it into use (a new
  ``used`` column), from the database, and ``doc/spare_cells.csv`` is now generated from
  release 1.3's database. ``make check-spares`` takes the database's release
  (``SPARE_RELEASE``): on release 1.2's database with this map it passed 9 of 9 with the six
  marked spares still tied, and on release 1.3's it passed 9 of 9 with them counted apart.
  Two new failing cases (a used spare that the map does not mark, and a marked spare left
  tied) fail on both databases.
- The chain map and the scan shift simulation count a stitched spare flop as a chain
  element, and fail on one that is clocked but not stitched (a new failing case of
  ``make test-chain-map``). Release 1.3's map is ``doc/scan_chains_1_3.csv``; release 1.2's
  map is unchanged and still passes against release 1.2's database.
- ``make check-floorplan`` counts a spare flop whose scan input is off its tie as a scan
  flop. Before that it failed on release 1.3's database with "chains hold 8509 of 8508 scan
  flops".
- ``make mask-layers`` compares the two GDS files by layer. Its first run compared release
  1.2's GDS with a GDS of the first stitch and found the base layers equal.

The builder's tree also showed that the ECO stage read the spare map as an input, while the
map is regenerated from the stage's result, so every new map made the stage out of date.
The map is no longer one of the stage's inputs. The stage still holds each spare to it.
