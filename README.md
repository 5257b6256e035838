# Knifefish-DHP

Knifefish-DHP is the region-of-interest data-handling chip of a DEPFET pixel vertex
detector, in IHP SG13G2. It stores the frames of one pixel readout chip (32 columns by 768
rows of 8-bit pixels, a row every 80 ns on a 32-bit bus at 100 MHz) in twelve 512x64
SRAMs, and answers ROI requests from an 8-bit, 50 MHz link with CRC-protected records on a
16-bit DDR output. The core runs at 120 MHz. Production test is full scan in eight chains,
March SS memory BIST on all twelve macros, and an IEEE 1149.1 TAP.

![layout](doc/images/knifefish_layout.png)

The design is not signed off. Release 1.3 was built by the clean run R30, `make
release-1.3` in a fresh clone of commit f0108ab with an empty build folder and no stop. It
rebuilt release 1.2's final database bit for bit (sha256 6868ec2bc438), made the metal-only
change of release 1.3 on it with six spare cells, and signed the result with
[signoff/knifefish_status.toml](signoff/knifefish_status.toml): SIGNOFF OPEN with 29 checks passed,
the frozen check among them (no cell added, removed, moved or resized), and every project
script passed on the changed layout. The open
check is electrical, and its only misses are the slew of the 19 output bond pad pins: the
sign-off command judges them against the core's 1.0 ns limit and will not take them as
board-facing pad pins. Those rows stand in [signoff/pending](signoff/pending) as limits of
the command ('tool:' rows), for both configurations, and the project's own `make
bondpad-slew` stands in for them and passes. Release 1.2 (R24) ended the same way. The
block carries 390 spare cells in 30 clusters for metal-only changes, six of them in use
from release 1.3; their map is [doc/spare_cells.csv](doc/spare_cells.csv) and their plan is
in the specification's spare cell section. The figures below are release 1.3's, from R30,
beside release 1.2's where they differ.

The picture is the routed chip of R24 (6,761 x 1,587 um; R27's GDS of release 1.3 gives the same image byte for byte, since its metal changes are below the picture's scale): seal ring, pad ring with the pixel
bus on the south edge and the link buses on the north, core supply pads spread along both
long edges, the two macro rows with their pin edges facing the central channel, and the
logic in the channel.

## Releases

| release | commit | clean run | release run | verdict | core power at readout |
|---|---|---|---|---|---|
| 1.0 | 64e3f7d | [R16](runs/r16_release_clean_run.rst) | [R17](runs/r17_release_run.rst) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 35.95 mW |
| 1.1 | 1c3e35d | [R19](runs/r19_release_clean_run.rst) | [R21](runs/r21_release_run.rst) ([R20](runs/r20_release_run.rst) failed its record check) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 27.70 mW |
| 1.2 | 022c4bc | [R24](runs/r24_release_clean_run.rst) ([R23](runs/r24_release_clean_run.rst) at 1b130ca stopped in a project script) | [R25](runs/r25_release_run.rst) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 27.49 mW |
| 1.3 | f0108ab | [R30](runs/r30_release_clean_run.rst) ([R27](runs/r30_release_clean_run.rst) at be847a2 failed two project targets, [R28](runs/r30_release_clean_run.rst) at bb7a7c7 was stopped) | [R29](runs/r29_release_run.rst) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 27.49 mW |

A release is the design at its commit, rebuilt from an empty folder. Each release is built
again with `git checkout COMMIT` in a fresh clone, an empty `build/`, and `make signoff`: release 1.0 from 64e3f7d (about 3.5 hours, R14's database bit
for bit in R16), release 1.1 from 1c3e35d (R19, 3 h 19 min beside another run; rebuilt to
the clock tree from 1c3e35d again for R24's tree comparison), and release 1.2 from 022c4bc
(R24, 1 h 28 min beside other work). Each holds, all rebuilt by `make` from the committed files:

- the GDS with seal ring and fill (`make gds`, `build/knifefish/6_final.gds`);
- the pad order, [doc/pad_order.csv](doc/pad_order.csv);
- the final netlist and the synthesized netlist;
- the hand-off views by `make views` (GDS, LEF, Liberty and SPEF for each corner, both
  netlists, SDC for each mode) and their read-back by `make views-check`, described in
  [doc/integration.rst](doc/integration.rst);
- the test-mode description, [doc/test_modes.rst](doc/test_modes.rst), with the scan chain
  map [doc/scan_chains.csv](doc/scan_chains.csv);
- from release 1.2, the spare cell map [doc/spare_cells.csv](doc/spare_cells.csv).

Release 1.3 is built with `make release-1.3` in a fresh clone of f0108ab with an empty
`build/`. It builds release 1.2's final database with the same flow, stops unless its
sha256 is release 1.2's (6868ec2bc438), copies it to `build/eco/start.odb`, applies the
change (`eco/status_bits.tcl`) and writes its GDS, synthesizes the patched RTL, runs the
sign-off of [signoff/knifefish_status.toml](signoff/knifefish_status.toml) with the
project's scripts (`make eco-signoff`), and writes and reads back the views of release 1.3
into `build/eco/views/`. Release 1.2 stays buildable at that commit: `make signoff` still
builds and signs release 1.2 from the same tree (R31: SIGNOFF OPEN on the 'tool:' rows,
R24's figures, every project script passed).

Release 1.1 put the register groups that hold most cycles behind eleven more clock gates
(805 flip-flops), for the reasons in the specification's power section, and sized the
clock tree's cells. The eleven are 22 gate cells in the netlist, since the bank gate stands
in each of the twelve banks, and the tree builder adds two copies of bank gates; release
1.1's records gave 23. With the older gates, which stand in every FIFO entry, slot and map,
the final database of release 1.2 holds 168 clock gate cells.

Release 1.3 is a metal-only change on release 1.2's masks. The base layers and their
fill are release 1.2's, and the masks of Metal1 to Metal5 and Via1 to Via4, with the metal
fill on Metal2 to Metal5, are new (`make mask-layers`, R30). STATUS gains bit 5, high while
the ROI at the head of the queue has waited for its frame and its record has not started,
and bit 6, set by a record with the wait-limit flag and cleared with the counters; release
1.2 reads both as 0 ([doc/interface.rst](doc/interface.rst)). The change lives in `eco/`:
a patch of the RTL, the model and a new bench (`eco/status_bits.patch`, applied to a copy in
`build/eco/src/`; `rtl/` stays release 1.2's), and the ECO stage, which takes six spares of
cluster 19 into use, names each tie pin cut and net joined, and reroutes the 19 nets that it
touches. The spare flop that holds bit 6 is stitched into chain 3. The specification's spare
section gives the change as built.

Release 1.2 changes no RTL. It adds spare cells in the base layers, so that a later change
can be made in the metal layers alone: 390 cells in 30 clusters placed after global
placement (`flow/spares.tcl`, settings under `spare` in `flow/config.tcl`), each cluster a
mix for one small change, inputs tied low, outputs open, fixed. `make check-spares` holds
the database to the map and to the plan, in CI on the placed database and in `make
signoff` on the final one. The chain heads share one sg13g2_inv_16 per group of eight on
the first net below the pix_clk pad driver, which brings the pix_clk port skew from
0.485 ns to 0.185 ns at slow. The gated branches' leaves are filled to eight sinks, which
takes the clock tree from 2,247 to 1,623 buffers and inverters at the tree stage (R24's
record). The commits after 022c4bc change only documents, records and scripts that the flow
does not read.

## RTL freeze

The RTL is frozen at commit 61deeda. A later change to `rtl/` needs a reason from a
report, a review or a failing test, and its commit names that reason. The one change since
is 2e4fe89, the clock gates of release 1.1, for the power report of R16 and after the
review of the power plan (P1 to P6 in the design review).

## Targets

Figures name the run that made them (see [runs](runs/README.rst)). Timing is at the slow
corner with a 5% derate unless a corner is named.

| target | specification | measured | run |
|---|---|---|---|
| core power at full readout | at most 28.0 mW (release 1.1's 27.70 mW and the spares' leakage), typical, pads aside | 27.49 mW (clock network 7.39, sequential 9.36, combinational 7.69, macros 3.06); pads 30.65 mW; release 1.2 the same but sequential 9.35 | R30, f0108ab |
| power with BIST on all macros | at most 115 mW | 112.6 mW (112.60; release 1.2 112.59) | R30, f0108ab |
| core clock | 120 MHz, slow corner, 5% OCV | +0.331 ns setup slack in func, capture and bist (release 1.2 +0.326 ns; +0.342 ns at fast) | R30, f0108ab |
| pixel, link clocks, TCK | 100, 50, 10 MHz | met at every corner in every mode | R30, f0108ab |
| link output | 4.0 ns per DDR edge, hold 0 | met in func and bist at every corner, hold +0.058 ns at fast (link_out_data[10]) | R30, f0108ab |
| hold | 50 ps uncertainty, slow and fast | met in every mode, link output +0.058 ns at fast, elsewhere +0.101 ns at fast (shift and capture) | R30, f0108ab |
| port skew | 0.5 ns of the mean (pix_clk; release 1.2 aims at 0.40 ns) | sign-off's port registers at slow: pix_clk 0.185 ns (a pixel receiver register; 0.485 ns in release 1.1), link_clk 0.394 ns (of 0.6) over the 9 link input registers; the 38 link output stage registers are judged by `make ddr-checks` instead (all 47 link_clk port registers of `make clock-report`: 0.530 ns from the mean at most) | R30, f0108ab |
| clock pin slew | 150 ps at typical | 135 ps | R30, f0108ab |
| cells | about 31,000 | 29,409 synthesized from the patched RTL, 29,133 by sign-off's count with the six spares in use (release 1.2: 29,391 and 29,115; ROI_QUEUE_DEPTH 40), and 390 spare cells with 120 ties | R30, f0108ab |
| spare cells | 1 to 2% of the standard cells, every register near a cluster | 390 (1.3%) in 30 clusters, six of cluster 19 in use from release 1.3, every register within 343 um of a cluster (plan: 350 um) | R30, f0108ab |
| core utilization | 52% | 51.45% routed, unchanged by the metal-only change | R30, f0108ab |
| outline | about 94 pads, die roughly 4:1 | 93 pads, die 6,761 x 1,587 um, core 6,060 x 884.5 um | R30, f0108ab |
| scan chains | within 10 flops | 8 chains of 1,063 to 1,064 scan flops and a head, chain 3 with the used spare flop, all shifting in simulation on the final netlist | R30, f0108ab |
| BIST | under 12,000 cycles | 11,322 (bench, polled upper bound) | R30, f0108ab |
| extraction | 0.95 words per cycle | 0.9984 | R30, f0108ab |
| link utilization | 90% | 98.83% | R30, f0108ab |
| static IR drop | 1.6% at the heavier load | 0.28% at BIST (112.6 mW); 0.12% at readout (58.1 mW) | R30, f0108ab |
| layers | signals on Metal1 to Metal5 | met, port terminals included | R30, f0108ab |
| DRC | clean | 0 markers; the kit's extra rules left out, as sign-off does above 10,000 cells | R30, f0108ab |
| LVS | clean | passed (25 of 25 items) | R30, f0108ab |
| equivalence | final netlist equal to RTL | proved against the patched RTL synthesized, and compared with the patched RTL | R30, f0108ab |
| gate-level simulation | every bench run on both netlists | passed (24 of 24), BIST on the final netlist included; the new STATUS bench passes on the final netlist by `make status-bench-gates` (3 of 3) | R30, f0108ab |
| coverage and mutants | 90% of lines and branches; the sign-off bars | 99.26% and 98.63% on the patched RTL (97.9% and 97.7% by the pin-level bench alone); 30 of 30 and 18 of 20 mutants caught (28 of 30 by the pin-level bench alone; control survivors 96 and 104) | R30, f0108ab |
| metal-only change | no cell added, removed, moved or resized; base layers and their fill as in 1.2 | 0, 0, 0 and 0 by sign-off's frozen check (8 of 8), 22 nets rerouted; `make mask-layers` finds every base layer equal | R30, f0108ab |

## Use

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with
OpenROAD-flow-scripts in `$FLOW_HOME` for the kit's bond-pad LEF and wire RC. `make model`
also needs rumur (Debian package).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off lock, design, bench, coverage and mutants, the March SS fault list and the STATUS bench with its bad inputs, beside the flow to placement, the early sign-off on the placed database, the floorplan and spare cell checks, the reset four-state check, the scan shift simulation and the failing cases of the project's checks |
| `make place` | synthesis, floorplan, power grid, placement, scan stitching and spare cells into `build/knifefish/` |
| `make gds` | clock tree with test-mode hold repair, routing, two ECO rounds each on parasitics extracted from its input, delay cells on the scan outputs and a third ECO round, final database and netlist, GDS with seal ring and fill |
| `make signoff` | the sign-off command at every check, writing its figures to `runs/signoff.csv`, then the project's own scripts on the final layout (below), the spare cell check and the clock tree count among them |
| `make views` | hand-off views in `build/knifefish/views/`: GDS, LEF, Liberty and SPEF for each corner, final and synthesized netlists, SDC for each mode |
| `make views-check` | reads every view back with a tool that uses it (`make test-views-check` runs its failing cases) |
| `make scan-shift` | scan shift through all eight chains on the netlist of a database (`make test-scan-shift` runs its two failing netlists, one of them the netlist form of mutant 24) |
| `make reset-xcheck` | four-state reset simulation in Icarus, RTL and synthesized or final netlist |
| `make check-floorplan` | holds a database to the frozen outline and the floorplan and scan targets, and measures utilization |
| `make clock-report` | insertion delay and skew of each clock, and at its port registers, at both corners (sign-off's parasitics in `make signoff`) |
| `make ddr-checks` | worst slack of the data checks at the link output muxes, every mode at both corners |
| `make pin-edge` | distances from the read data capture registers to their A_DOUT pins, and from each link output's stage to its pad |
| `make bondpad-slew` | the own check that stands in for sign-off at the output bond pad pins, at every corner |
| `make chain-map` | the scan chain map `doc/scan_chains.csv` from the final database, or release 1.3's `doc/scan_chains_1_3.csv` with `CHAIN_MAP_FILE` (`make check-chain-map` compares it with the shift script's trace) |
| `make check-spares` | holds a database of a release (`SPARE_RELEASE`, default 1.2) to the spare cell map and plan: cells and positions, cluster contents, the spares in use against the map's marks, tied inputs and open outputs of the others, supplies, fixed status and dont_touch, keep-outs, and every register within reach of a cluster (`make test-spares` runs its eight failing cases) |
| `make spare-map` | the spare cell map `doc/spare_cells.csv` from a database (`SPARE_DB`) |
| `make clock-tree-levels` | the clock tree's buffers and inverters by level and by gated branch, against a fanout-8 tree (`make test-clock-tree-levels` runs its failing case) |
| `make mbist-faults` | every March SS fault primitive through the RTL MBIST, with first failing bank and address checked |
| `make power-loads` | power and IR drop at both heavy loads |
| `scripts/power_breakdown.py` | sign-off's power by group and by unit, as tables for the run records |
| `scripts/power_estimate.tcl` | power of a placed or tree database with a sign-off run's activity, for choosing fixes |
| `make release-1.3` | release 1.3 from an empty build folder: release 1.2's database, its sha256 check, the change, its sign-off and its views, each part timed in `build/eco/logs/release_parts.txt` |
| `make eco-route` | the metal-only change on `build/eco/start.odb` into `build/eco/6_final.odb` (`make eco-gds` for its GDS, `make eco-synth` for the patched RTL synthesized) |
| `make eco-signoff` | the sign-off command with `signoff/knifefish_status.toml`, then the project's scripts on release 1.3's database |
| `make status-bench` | the bench of STATUS bits 5 and 6 on the patched RTL (`make test-status-bench` runs its three bad inputs, `make status-bench-gates` runs it on a netlist) |
| `make mask-layers` | GDS XOR by layer between releases 1.2 and 1.3, failing if a base layer differs (`make test-mask-layers` runs its failing cases) |
| `make drc` | quick DRC with the kit's deck on the GDS |
| `make model` | the Murphi models of the frame store, outside CI |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): everything seen at the pins and registers.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [doc/test_modes.rst](doc/test_modes.rst): scan, BIST and TAP sequences for the tester, and
  the March SS fault coverage.
- [doc/integration.rst](doc/integration.rst): outline, pads, supplies, clocks, resets, port
  timing and power for the module.
- [doc/pad_order.csv](doc/pad_order.csv): the pad order, generated by `scripts/pad_order.tcl`.
- [doc/scan_chains.csv](doc/scan_chains.csv) and [doc/scan_chains.rst](doc/scan_chains.rst):
  the scan chain map, generated by `scripts/chain_map.tcl`.
- [doc/spare_cells.csv](doc/spare_cells.csv): the spare cell map (name, cell, centre,
  cluster, nearest unit, release that uses it), generated by `scripts/spare_map.tcl` from
  release 1.3's final database.
- [doc/scan_chains_1_3.csv](doc/scan_chains_1_3.csv) and
  [doc/scan_chains_1_3.rst](doc/scan_chains_1_3.rst): release 1.3's scan chain map, with the
  used spare flop in chain 3.

## Open items

The open list in [signoff/pending](signoff/pending) holds two rows, both limits of the
sign-off command rather than of the design:

- Output bond pad slew at slow, and the same at typical. The 19 output bond pad pins are
  judged against the core's 1.0 ns slew limit (R24: tdo 1.983 ns and the link outputs
  1.563 ns at slow, 1.064 and 1.026 ns at typical). They lie on the board-facing node of the
  output pads' pad pins, which are listed under [[timing.macro_pin]] and held to the pads'
  tables, but the command takes only macro and pad pins there, and the kit's bond pad is a
  cover cell (signoff 1.6d: "matches no macro or pad pin"; the rows were tried again with
  signoff 1.6d in R22 and R24, with the same answer). Every output pad of the kit,
  by its own tables at slow, has an edge slower than 1.0 ns into a board load of 2 pF
  (sg13g2_IOPadOut30mA falls in 1.47 ns), so no choice of pad meets the core limit at that
  node. `make bondpad-slew` stands in: each bond pad pin's slew is at
  most its pad pin's (1.563 against 2.084 ns, tdo 1.983 against 2.643 ns at slow) and each
  pad works inside its own tables. It passed on R19's and R24's layout, and its failing case (a 20 pF
  board) fails.

Mutant survivors:

- Mutant 96 (control, the BIST observe sampling condition) and mutant 104 (control, a reset
  synchronizer's scan bypass) survive every bench. They change no pin under the
  specification's clocks, as argued in the [B02 record](runs/b02_mutant_survivors.rst).
- Mutant 29 (a packet dropped at a full command FIFO reported only beside a malformed one)
  entered the draw with the RTL change of release 1.1 and survived R18, R19 and R24. The link
  error bench of [B04](runs/b04_dropped_commands.rst) catches it, but it is an extra bench,
  which does not count at a release, and the pin-level bench is locked at release 1.0.
- Mutant 24 (scan_en stuck at 0 in bank 0's scan enable) is caught only by the internal
  bench's clock gate check, so it also survives the count that binds at a release. At RTL
  it only stops the forced clock of bank 0's read capture flops in shift, which no pin
  shows, as argued in B02, and the scan shift simulation catches its netlist form
  (`tests/cases/scan_shift_bank0_capture_gate.sed` in `make test-scan-shift` fails chain 7).
- No drawn mutant lies in a gate enable of release 1.1. The mutants check runs the benches
  on a flattened design, where the gating bench's unit checks cannot bind, so a mutant
  there would be caught only where it changes a pin ([B03](runs/b03_gating_bench.rst)).

Other weaknesses, which sign-off does not fail:

- Release 1.3 leaves the dead repair buffer wire17439 (sg13g2_buf_16, input on the pix_clk
  leaf clknet_4_0__leaf_pix_clk_core_regs, no load) as release 1.2 has it. Cutting its input
  in metal would leave a 16x input floating or need a 255 um tie wire from cluster 17, and
  would take a sink from the frozen pix_clk tree. Its removal belongs to the next release
  that changes the base layers.
- Release 1.3's bit 6 is set from ``record_flags[1]``, a level that stays high from the
  wait-limit decision until the next ROI is resolved. Every reset that clears bit 6 also
  resets the extractor, so no clear is undone; a later change that clears bit 6 by another
  means must take a pulse instead.
- The new bench of release 1.3 is an extra bench, so it does not count for coverage and
  mutants at a release, and the locked bench masks STATUS bits 5 and 6. A mutant drawn in
  the new logic would be caught at a release only where it changes another pin.
- The STATUS select wire of release 1.3 is 324 um without a repeater, over the plan's 300 um;
  its slack (+3.47 ns at slow) and sign-off's slew check did not call for one.
- ``make eco-wire-timing`` times the new wires without sign-off's derate, and in shift mode
  the hold of the paths into D pins is untimed there, since scan enable selects every scan
  input. Sign-off's slack check times every endpoint in every mode with its derate.

- Against release 1.1, three figures of release 1.2 are worse though within their limits:
  the link_clk port skew rose from 0.352 to 0.394 ns at slow (limit 0.6 ns), the hold
  slack at fast fell from +0.068 to +0.058 ns on link_out_data[10], and the clock pin
  slew rose from 128 to 135 ps at typical (a ROI queue register). The filled gated leaves
  account for them: R22, with spares and the shared head inverter on the tree builder's
  own tree, gave 0.318 ns, +0.066 ns and 127 ps. The link input registers sit near the
  link_clk root, and filling the leaves moved the mean of all link_clk registers, against
  which sign-off measures, 38 ps later. The fill was kept because R22 missed capture setup
  (below) and the fill removed 616 clock buffers; the paths behind the hold and slew
  figures were not traced further.
- The BIST observation parity path (bank observation flip-flops to
  `u_core.u_mbist.observe_sampled_reg`) is timed only in capture mode, which the ECO
  rounds do not repair, so its slack follows placement. With the tree builder's own tree
  (R22) it missed by 0.029 ns at slow; R24 meets it.
- The leaves of the gated clock branches are sg13g2_buf_8, not the plan's sg13g2_buf_4,
  because the tree builder's leaf buffer applies only to the nets it clusters. One
  sg13g2_buf_16 made by repair on a pix_clk leaf net (wire17439) drives nothing (see
  release 1.3 above).
- The worst register lies 343 um from a spare cluster against the plan's 350 um, so a
  placement change can break the spare check's reach.
- In the scan observation check on R23's database, bank 11's observation XOR takes
  A_DIN[32] from another branch of its buffered net than the macro pin. A stuck-at fault on
  the buffer wire13666 that alone feeds bank 11's pin, and on max_length13673 that alone
  feeds bank 5's, is seen by no observation flip-flop and not by BIST; only functional
  operation shows it (the test-mode description). The trees of the other 63 write data bits
  were not traced.
- Pixel input registers on port paths keep their tree net, since the ECO does not buffer
  registers on port paths.
- Supply port terminals are on the bond pads' Metal5 with the signal ports, so sign-off
  feeds its IR analysis there rather than on TopMetal2. IOVDD and IOVSS were not analysed
  for drop.
- The ECO rounds repair on the flow's own extraction, which matches sign-off's rules; each
  round then reroutes what it changed, and the next round's extraction is the judge. The
  line each round logs after its reroute is on global-route estimates for every net, and
  it reads -0.080 ns at slow on a path that no round changes and that the extraction finds
  met.
- Sign-off's DRC leaves out 1,076 markers inside the kit's pad cells where a bond pad meets
  its I/O cell (Pad.fR rules on Metal2 to TopMetal2), as black-box content, and the kit's
  extra rules, as sign-off does above 10,000 cells.
- The hand-off SPEF is the flow's own extraction, not sign-off's; the Liberty views carry
  func mode only; every supply pin of the LEF also lists the core ring and straps on
  TopMetal1 and TopMetal2, which are not bonding points.
- The TAP's IDCODE has manufacturer field 0; no JEDEC code is assigned.
- The chip has 93 pads against the specification's "about 94".
- `make clock-report` estimates wires from placement unless it is given sign-off's
  parasitics, as `make signoff` does.
- The chain map targets (`make chain-map`, `make check-chain-map`) run in `make signoff`
  but not in CI. `make spare-map` runs in neither; the committed map is checked against
  the placed database in CI and the final one in `make signoff`.
- `grant_sweep` cannot see its own meetings with the writer at the pins; they follow from
  the bench's fixed clock phases, and the probe in `tests/cases/grant_collision_probe.sv`
  must be run again by hand after a change of latency. The meetings of `sweep` were not
  counted again after its wait was changed to wait on the clock (B02). The plan's paragraph
  above its counterexample table still names `sweep` as the start sweep.
- The mutant scenarios of B02 were simulated with the mutations typed in by hand, from
  files kept outside the repository; mutant 24 was not simulated typed in.
- The GDS of two runs of the same commit differs in the date fields of its library and
  cell header records.
