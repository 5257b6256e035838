# Knifefish-DHP

Knifefish-DHP is the region-of-interest data-handling chip of a DEPFET pixel vertex
detector, in IHP SG13G2. It stores the frames of one pixel readout chip (32 columns by 768
rows of 8-bit pixels, a row every 80 ns on a 32-bit bus at 100 MHz) in twelve 512x64
SRAMs, and answers ROI requests from an 8-bit, 50 MHz link with CRC-protected records on a
16-bit DDR output. The core runs at 120 MHz or 133.3 MHz. One layout is signed at both
core speed grades, each under a sign-off configuration of its own. Production test is full
scan in eight chains, March SS memory BIST on all twelve macros, and an IEEE 1149.1 TAP.

![layout](doc/images/knifefish_layout.png)

The design is not signed off. The current layout is R53, a full build of the flow at the
133.3 MHz period (7.5 ns), judged under `knifefish` (120 MHz) and `knifefish-133` (133.3
MHz), now with the kit's extra DRC rules. R53 ([record](runs/r53_fill_spacing_and_slits.rst))
is the flow of commit 6df6261 built from an empty build folder in a fresh clone, with the
two sign-offs run side by side and `make signoff-scripts` beside them. The flow reached the
GDS in 91 minutes of stage time (final database sha256 44a131cd32ba), and the project
scripts all passed. The `knifefish` sign-off ended SIGNOFF FAIL with 27 checks passed, open
on the bond pad rows below and failed on its drc, whose front-end part of the extra rules
had not finished after its 180-minute time-out. Every other part of the deck, the fill,
slit and density rules among them, gave no marker. The `knifefish-133` sign-off was stopped
by the machine's out-of-memory killer during its drc, after its other 26 checks had passed
or stood open on the same rows. Both drc runs stand in [signoff/pending](signoff/pending),
and the configurations now allow the deck more time (patience 8), which has not been run.
The `knifefish` figures in `runs/signoff.csv` are R53's and equal R50's. The release runs
on its build, R54 and R55, failed on the bond pad rows alone, and `make views-check` passed
72 of 72 checks and `make scan-observe` 6 of 6 on it. As in every release, the slew rows
of the 19 output bond pad pins stand open in [signoff/pending](signoff/pending) as limits
of the command ('tool:' rows), for both configurations, and the project's own `make
bondpad-slew` stands in for them.

The picture is the routed chip of R53 (6,761 x 1,587 um): seal ring, pad ring with the
pixel bus on the south edge and the link buses on the north, core supply pads spread along
both long edges, the two macro rows with their pin edges facing the central channel, and
the logic in the channel.

## Releases

| release | commit | clean run | release run | verdict | core power at readout (120 MHz) |
|---|---|---|---|---|---|
| 1.0 | 64e3f7d | [R16](runs/r16_release_clean_run.rst) | [R17](runs/r17_release_run.rst) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 35.95 mW |
| 1.1 | 1c3e35d | [R19](runs/r19_release_clean_run.rst) | [R21](runs/r21_release_run.rst) ([R20](runs/r20_release_run.rst) failed its record check) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 27.70 mW |
| 1.2 | 022c4bc | [R24](runs/r24_release_clean_run.rst) ([R23](runs/r24_release_clean_run.rst) at 1b130ca stopped in a project script) | [R25](runs/r25_release_run.rst) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 27.49 mW |
| 1.3 | f0108ab | [R30](runs/r30_release_clean_run.rst) ([R27](runs/r30_release_clean_run.rst) at be847a2 failed two project targets, [R28](runs/r30_release_clean_run.rst) at bb7a7c7 was stopped) | [R29](runs/r29_release_run.rst) | SIGNOFF OPEN on the two 'tool:' rows; the release run fails on them | 27.49 mW |
| 1.4 | 2ec7930 | [R38](runs/r38_release_clean_run.rst) ([R35](runs/r35_release_clean_run.rst) at 5da7a75 stopped in a project script, [R34](runs/r34_first_133_build.rst) at 9d88200, not recorded) | [R39 and R40](runs/r39_release_runs.rst) at b4e8dcb, on R38's build | SIGNOFF OPEN under both configurations on their two 'tool:' rows each; the release runs fail on them | 27.77 mW |

A release is the design at its commit, rebuilt from an empty folder in a fresh clone of
that commit. Releases 1.0 to 1.3 are each rebuilt from their own commit with the targets
of that commit, since later commits have removed the machinery of 1.3:

- releases 1.0, 1.1 and 1.2: `git checkout COMMIT`, an empty `build/` and `make signoff`.
  Release 1.0 from 64e3f7d took about 3.5 hours (R14's database bit for bit in R16),
  release 1.1 from 1c3e35d 3 h 19 min beside another run (R19), and release 1.2 from
  022c4bc 1 h 28 min beside other work (R24, final database sha256 6868ec2bc438);
- release 1.3: `make release-1.3` in a fresh clone of f0108ab (its records follow up to
  0b7c4c0). It builds release 1.2's final database, stops unless its sha256 is
  6868ec2bc438, applies the metal-only change, signs the result with that commit's
  `signoff/knifefish_status.toml` and writes its views into `build/eco/views/` (R30, 1 h
  51 min).

Release 1.4 and the current layout are built by `make signoff` in a fresh clone of their
commit with an empty `build/`. The target builds the flow at 7.5 ns to GDS, runs the
sign-off command under `signoff/knifefish.toml` and `signoff/knifefish-133.toml`, each with
`--record` so that `runs/signoff.csv` holds a row set for `knifefish` and one for
`knifefish-133`, and runs the project's scripts on the final layout (`make
signoff-scripts`). `make views` and `make views-check` then write and read back its views,
and `signoff run CONFIG --release` signs it for a release. Release 1.4 is commit 2ec7930,
and the current layout is commit 6df6261 (R53). A rebuild is not bit for bit across
machines: R38's final database differs from R35's, built from the same flow inputs on
another machine, by one flop's drive strength and a few routes, with figures within a few
picoseconds.

Release 1.3's metal-only change (its ECO stage, RTL patch, bench and sign-off
configuration) is kept in `eco/release-1.3/` as it stands at f0108ab. No make target or CI
step reads that folder, and it runs only at f0108ab, by `make release-1.3` in a fresh clone
of that commit.

The sign-off lock, which fixes the limits files and the pending list, now also holds
`signoff/knifefish-133.limits.toml`. Commits before 9d88200 lack that file, so release 1.0,
1.1, 1.2 or 1.3 rebuilt beside today's lock fails its lock check on that one missing file.
Every other check of those releases is judged as before.

Each release holds, all rebuilt by `make` from the committed files:

- the GDS with seal ring and fill (`make gds`, `build/knifefish/6_final.gds`);
- the pad order, [doc/pad_order.csv](doc/pad_order.csv);
- the final netlist and the synthesized netlist;
- the hand-off views by `make views` (GDS, LEF, Liberty and SPEF for each corner, both
  netlists, SDC for each mode, from release 1.4 at each grade) and their read-back by
  `make views-check`, described in [doc/integration.rst](doc/integration.rst);
- the test-mode description, [doc/test_modes.rst](doc/test_modes.rst), with the scan chain
  map [doc/scan_chains.csv](doc/scan_chains.csv);
- from release 1.2, the spare cell map [doc/spare_cells.csv](doc/spare_cells.csv).

Release 1.1 put the register groups that hold most cycles behind eleven more clock gates
(805 flip-flops), for the reasons in the specification's power section, and sized the
clock tree's cells. The eleven are 22 gate cells in the netlist, since the bank gate stands
in each of the twelve banks, and the tree builder adds two copies of bank gates; release
1.1's records gave 23. With the older gates, which stand in every FIFO entry, slot and map,
the final database of release 1.2 holds 168 clock gate cells.

Release 1.2 changes no RTL. It adds spare cells in the base layers, so that a later change
can be made in the metal layers alone: 390 cells in 30 clusters placed after global
placement (`flow/spares.tcl`, settings under `spare` in `flow/config.tcl`), each cluster a
mix for one small change, inputs tied low, outputs open, fixed. `make check-spares` holds
the database to the map and to the plan, in CI on the placed database and in `make
signoff` on the final one. The chain heads share one sg13g2_inv_16 per group of eight on
the first net below the pix_clk pad driver, which brings the pix_clk port skew from
0.485 ns to 0.185 ns at slow. The gated branches' leaves are filled to eight sinks, which
takes the clock tree from 2,247 to 1,623 buffers and inverters at the tree stage (R24's
record).

Release 1.3 was a metal-only change on release 1.2's masks: STATUS bits 5 and 6, the head
ROI's waiting flag and the wait-limit flag. It took six
spare cells of cluster 19 into use and stitched one spare flop into chain 3. Its ECO stage,
patch and configuration are the ones in `eco/release-1.3/`.

Release 1.4 is a new set of base layers, built by the whole flow at 7.5 ns and signed at
both grades. It changes the following against release 1.3:

- STATUS bits 5 and 6 are in `rtl/`, the model and the testbenches, with the bench
  `tb/knifefish_status_tb.sv` run as an extra bench under both configurations. The spares
  of release 1.3 are tied and open again, so the 390 spare cells are all free.
- The ROI wait limit is 16,400 core cycles, at least two frame periods at both grades,
  after review finding W1. The new bench `tb/knifefish_wait_limit_tb.sv` runs under both
  configurations.
- The link soft reset asserts at a link_clk edge through a two-flop synchronizer, so a cut
  record ends on a whole output cycle (review finding L1, seen by the locked testbench's
  `link_reset` run at 7.5 ns).
- The clock tree stage no longer leaves the repair buffer in front of a removed chain-head
  inverter (release 1.2's and 1.3's `wire17439`, which drove nothing), and `make
  check-dangling` fails on any cell whose outputs drive nothing. R38's final database passes
  it (0 of 42,802 cells).
- The observation folds of the macro inputs are mapped on their own in synthesis, and after
  each repair every fold input that sits on another branch of a macro input's buffer tree
  moves behind a buffer on the net of the pin itself (`flow/macro_taps.tcl`). `make
  check-macro-taps` traces all 912 functional macro inputs, and on R38's final database it
  finds none unobserved.
- A port register that the tree builder hangs on a branch net above the leaves gets a leaf
  buffer of its own. R38's link_clk port skew is 0.329 ns at slow, where R34 missed the
  0.6 ns limit with 0.718 ns.

The current layout is a new set of base layers, built and signed like release 1.4. It
changes the resets, for six cases in which release 1.4 broke the interface manual's rules
(review findings L1 to L5 and W8 in doc/design_review.rst):

- A reset, rst_n included, cuts the link output between two output cycles, and
  link_out_clk runs through every reset. The beat registers and the DDR stage have no reset.
- A SOFT_RESET write goes from the link receiver to the register file beside the command
  FIFO, so it acts when its packet ends even behind held register reads.
- A pixel reset with no frame being written resolves a waiting ROI again at once.
- A link reset leaves the record FIFO and the framer alone. The link transmitter drops the
  rest of the cut record, so later records are sent whole.
- The link receiver leaves reset with byte_valid high, so a packet in flight across a
  release is ignored.
- No reset reaches a domain other than its own. Only rst_n clears an async FIFO directly,
  and a soft reset of either side flushes it by a handshake. The sign-off crossing entry that
  waived every domain reset's fan-out is removed, and the crossings check passes without it.

The testbench `tb/knifefish_reset_tb.sv` (`make reset-bench`, nine runs at both core
periods) fails every run on release 1.4 and passes on the current RTL, and each mend
undone alone fails its run (`make test-reset-bench`).

The repairs added about 40 registers (8,580 to 8,620), mainly the flush handshakes of the
three async FIFOs and the soft reset synchronizers and toggle. The layout keeps the
readout core power under its cap with all of them in place:

- The flush handshake registers and the SOFT_RESET toggle and domains are clocked through
  clock gates (e4ad9f9), and the clock tree is held while later stages repair (c598b18).
- Placement's repair spaces repeaters 1,000 um apart and sizes them up to sg13g2_buf_4 at
  most (f68acc1).
- Each ECO round sizes up the driver of a slew or capacitance miss that its repairs left on
  the extracted wires (0b69ec4).
- A last ECO stage removes repair buffers that drive nothing and sizes cells up on the
  third round's extraction, and the flow stops unless its routed result meets setup and
  hold at both corners on its own extraction (04048c3).

The constraints of func, capture and bist read the core period from CORE_PERIOD. The flow
is driven at 7.5 ns (`CORE_PERIOD ?= 7.5` in the Makefile), and each sign-off configuration
sets the period of its grade. The specification's section on core speed grades gives the
configurations and the figures counted in core cycles at each grade.

## RTL freeze

The RTL is frozen at commit 61deeda. A later change to `rtl/` needs a reason from a
report, a review or a failing test, and its commit names that reason. Three changes have
been made since: 2e4fe89, the clock gates of release 1.1, for the power report of R16 and after
the review of the power plan (P1 to P6 in the design review), 9d88200, the RTL of
release 1.4, which takes STATUS bits 5 and 6 from release 1.3's change, sets the wait
limit after review findings G3 and W1, and synchronizes the link soft reset after finding
L1, the reset repairs after release 1.4 (d134dcd, 80f16f1 and 8db85a0), for review
findings L1 to L5 and W8, each a failing run of the reset testbench, and e4ad9f9, which
clocks the repairs' flush handshake registers and the SOFT_RESET toggle and domains
through clock gates, for R41's readout core power over its cap (`make power-loads`).

## Targets

Figures name the run that made them (see [runs](runs/README.rst)). They are those of R53,
the clean run of the current layout, with the project's scripts of its `make signoff` on
the final layout (release 1.4's are in R38's record). Timing is at the slow corner with a 5% derate unless a corner
is named. Both grades sign the same layout, so the cells without a grade hold for both.
The pin-level bench takes extraction as the reads of four back-to-back one-column ROIs of a
held frame over the core cycles from the end of the record before them to the end of the
last, and link utilization as the words of back-to-back ROI records over the link_out_clk
cycles from the first record's marker to the last record's end.

| target | specification | 120 MHz (`knifefish`) | 133.3 MHz (`knifefish-133`) | run |
|---|---|---|---|---|
| core clock | 8.333 ns with 0.25 ns setup uncertainty, or 7.5 ns with 0.225 ns; slow and fast corners, 5% OCV | +0.287 ns setup slack in func and bist at fast, +0.336 ns at slow (pix_data[6] to its scan head register in bist) | +0.262 ns in capture at slow (frame_writer write_data[14] to bank 11's observe_register[6]), +0.336 ns in func and bist | R53 |
| read capture and bank grant | one cycle each, held with the clock arrivals of the specification's read and grant budgets | worst read capture +1.211 ns (bank 3), worst grant +1.243 ns (bank 11) | worst read capture +0.403 ns (bank 3), worst grant +0.435 ns (bank 11), each bank's grant taken in func from a register | R53, `make path-classes` |
| pixel, link clocks, TCK | 100, 50, 10 MHz | met at every corner in every mode | the same | R53 |
| link output | 4.0 ns per DDR edge, hold 0 | met in func and bist at every corner (sign-off's port budgets) | the same | R53 |
| hold | 50 ps uncertainty, slow and fast | met in every mode, +0.082 ns at fast in func and bist, +0.094 ns in capture and shift | the same | R53 |
| port skew | sign-off's limits at slow: 0.5 ns of the mean for pix_clk, 0.6 ns for link_clk, 3 ns for tck | pix_clk 0.132 ns, link_clk 0.309 ns, tck 0.604 ns | the same | R53 |
| clock pin slew | 150 ps at typical | 147.7 ps | the same | R53 |
| core power at full readout | at most 28.0 mW at 120 MHz (release 1.1's 27.70 mW and the spares' leakage) and 31.0 mW at 133.3 MHz, typical, pads aside | 27.28 mW | 28.37 mW | R53, `make power-loads` |
| power with BIST on all macros | at most 115 mW at 120 MHz and 127 mW at 133.3 MHz | 113.05 mW | 124.81 mW | R53 |
| static IR drop | 1.6% at the heavier load | 0.28% at BIST (113.1 mW); readout 0.12% at 57.9 mW | 0.31% at BIST (124.8 mW); readout 0.13% at 59.0 mW | R53 |
| cells | about 31,000 | 29,467 synthesized, 29,192 by sign-off's count, 8,620 registers (ROI_QUEUE_DEPTH 40), and 390 spare cells with 120 ties | the same netlist | R53 |
| spare cells | 1 to 2% of the standard cells, every register within 350 um of a cluster | 390 (1.3%) in 30 clusters, none in use; reach 325.00 um (bank 3's read_data[28] to cluster 15) | the same | R53, `make check-spares` |
| core utilization | 52% | 51.08% routed | the same | R53 |
| outline | about 94 pads, die roughly 4:1 | 93 pads, die 6,761 x 1,587 um, core 6,060 x 884.5 um | the same | R53 |
| scan chains | within 10 flops | 8 chains of 1,069 to 1,070 scan flops and a head; the shift simulation on the final netlist measured 1,070 and 1,071 shift cycles | the same | R53, `make scan-shift` |
| observation of macro inputs | every functional macro input observed on the net of its pin | 0 of 912 inputs unobserved | the same | R53, `make check-macro-taps` |
| BIST | under 12,000 cycles | 11,322 (bench and final netlist, polled upper bound) | 11,313 | R53 |
| extraction | 0.95 words per cycle | 0.9984 | 0.9983 | R53 |
| link utilization | 90% | 98.83% | 98.85% | R53 |
| layers | signals on Metal1 to Metal5 | met, port terminals included | the same | R53 |
| DRC | clean | not met: the front-end part of the kit's extra rules had not finished after sign-off's 180-minute time-out; 0 markers in every other part, the fill, slit, latch-up and density rules included | the 133.3 MHz sign-off's drc was stopped by the out-of-memory killer; the same GDS | R53 |
| LVS | clean | passed (25 of 25 items) | the same | R53 |
| equivalence | final netlist equal to RTL | proved (6 of 6 items) | the same | R53 |
| gate-level simulation | every bench run on both netlists | passed (24 of 24), BIST on the final netlist included | passed (24 of 24) at 7.5 ns | R53 |
| coverage and mutants | 90% of lines and branches; the sign-off bars | 99.28% and 98.84%, 97.13% and 97.30% by the pin-level testbench alone; 27 of 30 of the draw and 17 of 20 of the control draw caught, 26 of 30 and 17 of 20 by the pin-level testbench alone (survivors 13, 23, 24 and 25, and 97, 104 and 109 in control logic) | the same | R53, R54 and R55; pin-level alone [B06](runs/b06_pin_level_mutants.rst) |

## Use

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with
OpenROAD-flow-scripts in `$FLOW_HOME` for the kit's bond-pad LEF and wire RC. `make model`
also needs rumur (Debian package). The flow and the project's timing scripts take the core
period from `CORE_PERIOD` (7.5 by default, 8.333 for the 120 MHz grade).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off lock, design, bench, coverage and mutants, the March SS fault list, and the STATUS, wait-limit and reset benches at both core periods with their bad inputs, beside the flow to placement, the early sign-off on the placed database under `knifefish` and `knifefish-133`, the floorplan and spare cell checks, the reset four-state check, the scan shift and observation simulations and the failing cases of the project's checks |
| `make place` | synthesis, floorplan, power grid, placement, scan stitching and spare cells into `build/knifefish/` |
| `make gds` | clock tree with test-mode hold repair, routing, two ECO rounds each on parasitics extracted from its input, delay cells on the scan outputs, a third ECO round, a last ECO stage (`make eco-final`) that removes repair buffers driving nothing and sizes cells up on the third round's extraction and then must meet setup and hold at both corners on its own, final database and netlist, GDS with seal ring and fill |
| `make signoff` | the sign-off command under `knifefish` and then `knifefish-133`, each writing its figures to `runs/signoff.csv`, with the project's scripts on the final layout (`make signoff-scripts`) beside the second; fails if any step fails |
| `make signoff-scripts` | the project's scripts alone: the STATUS, wait-limit and reset benches and their bad inputs, the STATUS bench on the final netlist, scan shift, reset four-state check, clock report, DDR data checks, pin edges, bond pad slew, chain map, floorplan, spare map and spare check, dangling cells, macro taps, clock tree count, path classes at both periods, and power and IR drop at both heavy loads under each configuration |
| `make views` | hand-off views in `build/knifefish/views/`: GDS, LEF, Liberty and SPEF for each corner, final and synthesized netlists, and the SDC of each mode at each grade (`sdc/knifefish.MODE.sdc`, `sdc/knifefish-133.MODE.sdc`) |
| `make views-check` | reads every view back with a tool that uses it, 72 checks (`make test-views-check` runs its seven failing cases) |
| `make status-bench` | the bench of STATUS bits 5 and 6 at 8.333 and 7.5 ns (`make test-status-bench` runs its three bad inputs, `make status-bench-gates` runs it on a netlist) |
| `make wait-limit-bench` | the bench of the ROI wait limit at 8.333 and 7.5 ns (`make test-wait-limit-bench` runs its bad inputs) |
| `make reset-bench` | the reset testbench at 8.333 and 7.5 ns: record cuts on the link output, SOFT_RESET behind held register reads, a pixel reset with a waiting ROI, records behind a cut one, packets in flight across a release (`make test-reset-bench` runs its five bad inputs) |
| `make scan-shift` | scan shift through all eight chains on the netlist of a database (`make test-scan-shift` runs its two failing netlists, one of them the netlist form of mutant 24) |
| `make scan-observe` | stuck macro inputs of bank 3 compared in capture against the fault-free netlist |
| `make check-macro-taps` | traces the 912 functional macro inputs and fails on any input whose pin net no observation fold reads (`make test-macro-taps` runs its failing case) |
| `make check-dangling` | fails on any cell whose outputs drive nothing, spares, ties and physical cells aside (`make test-dangling` runs its failing case) |
| `make path-classes` | failing core_clk setup endpoints by start and end unit, every bank's grant and read capture path, and the clock tree's insertion delay, at `PATH_CLASSES_PERIOD` (`CORE_PERIOD` by default; `make test-path-classes` runs its failing case) |
| `make reset-xcheck` | four-state reset simulation in Icarus, RTL and synthesized or final netlist |
| `make check-floorplan` | holds a database to the frozen outline and the floorplan and scan targets, and measures utilization |
| `make clock-report` | insertion delay and skew of each clock, and at its port registers, at both corners (sign-off's parasitics in `make signoff`) |
| `make ddr-checks` | worst slack of the data checks at the link output muxes, every mode at both corners |
| `make pin-edge` | distances from the read data capture registers to their A_DOUT pins, and from each link output's stage to its pad |
| `make bondpad-slew` | the project's check that stands in for sign-off at the output bond pad pins, at every corner |
| `make slew-scope` | holds the open slew rows of signoff/pending to the pads: fails on any other pin over its limit in sign-off's slew reports of both configurations (`make test-slew-scope` runs its failing case) |
| `make chain-map` | the scan chain map `doc/scan_chains.csv` from the final database (`make check-chain-map` compares it with the shift script's trace) |
| `make check-spares` | holds a database of a release (`SPARE_RELEASE`, default 1.4) to the spare cell map and plan: cells and positions, cluster contents, the spares in use against the map's marks, tied inputs and open outputs of the others, supplies, fixed status and dont_touch, keep-outs, and every register within reach of a cluster (`make test-spares` runs its eight failing cases) |
| `make spare-map` | the spare cell map `doc/spare_cells.csv` from a database (`SPARE_DB`) |
| `make clock-tree-levels` | the clock tree's buffers and inverters by level and by gated branch, against a fanout-8 tree (`make test-clock-tree-levels` runs its failing case) |
| `make mbist-faults` | every March SS fault primitive through the RTL MBIST, with first failing bank and address checked |
| `make power-loads` | power and IR drop at both heavy loads under `POWER_CONFIG` (`signoff/knifefish.toml` by default), and the readout core power against `POWER_CAP_MW` (28.0 mW by default, 31.0 mW for the 133.3 MHz grade; `make test-power-loads` runs its failing cases) |
| `scripts/power_breakdown.py` | sign-off's power by group and by unit, as tables for the run records |
| `scripts/power_estimate.tcl` | power of a placed or tree database with a sign-off run's activity, for choosing fixes |
| `make drc` | quick DRC with the kit's deck on the GDS |
| `make model` | the Murphi models of the frame store, outside CI |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and
  the core speed grades.
- [doc/interface.rst](doc/interface.rst): everything seen at the pins and registers, with
  the figures of each speed grade.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover
  them, the 133 MHz grade's among them (G1 to G4, W1 to W10), and the resets (L1 to L5).
- [doc/test_modes.rst](doc/test_modes.rst): scan, BIST and TAP sequences for the tester, and
  the March SS fault coverage.
- [doc/integration.rst](doc/integration.rst): outline, pads, supplies, clocks, resets, port
  timing, power and views for the module, at both grades.
- [doc/pad_order.csv](doc/pad_order.csv): the pad order, generated by `scripts/pad_order.tcl`.
- [doc/scan_chains.csv](doc/scan_chains.csv) and [doc/scan_chains.rst](doc/scan_chains.rst):
  the scan chain map, generated by `scripts/chain_map.tcl`. The committed map names the
  database it was written from, R53's final database (sha256 44a131cd32ba).
- [doc/spare_cells.csv](doc/spare_cells.csv): the spare cell map (name, cell, centre,
  cluster, nearest unit, release that uses it), generated by `scripts/spare_map.tcl`. `make
  signoff` writes it again from the final database before the spare check. The committed
  map is written from R53's final database (sha256 44a131cd32ba), with no spare in use.
- [runs/README.rst](runs/README.rst): the table of runs and their records.

## Open items

The open list in [signoff/pending](signoff/pending) holds six rows. Two are the drc runs of
R53 under each configuration:

- The front-end part of the kit's extra rules (well, Activ, gate, implant, contact and
  front-end fill rules among them), which sign-off runs flat on one thread, had not
  finished after sign-off's 180-minute time-out under `knifefish`, so the drc check
  failed. Its other
  parts took up to 92 minutes and gave no marker. Under `knifefish-133` the run was stopped
  by the machine's out-of-memory killer while its drc ran, when four sign-off runs shared
  the 48 GB machine, so that grade has no drc result of its own. Both configurations now
  set patience 8, which allows each KLayout run of the decks 1,440 minutes and multiplies
  every other time-out too; that setting has not yet been run.

The other four are the two bond pad slew rows under each configuration. They are limits of
the sign-off command rather than of the design:

- Output bond pad slew at slow, and the same at typical, under `knifefish` and under
  `knifefish-133`. The 19 output bond pad pins are judged against the core's 1.0 ns slew
  limit (R53 at both grades: tdo 2.075 ns and the link outputs 1.563 ns at slow, 1.081 and
  1.026 ns at typical). They lie on the board-facing node of the output pads' pad pins,
  which are listed under [[timing.macro_pin]] and held to the pads' tables, but the command
  takes only macro and pad pins there, and the kit's bond pad is a cover cell (signoff
  1.6d: "matches no macro or pad pin"; the rows were tried again with signoff 1.6d in R22,
  R24, R38, R50 and R53, with the same answer). Every output pad of the kit, by its own
  tables at slow, has an edge slower than 1.0 ns into a board load of 2 pF (sg13g2_IOPadOut30mA falls
  in 1.47 ns), so no choice of pad meets the core limit at that node. `make bondpad-slew`
  stands in: each bond pad pin's slew is at most its pad pin's (R53: 1.563 against
  2.084 ns, tdo 2.075 against 2.766 ns at slow) and each pad works inside its own tables.
  It passed on R19's, R24's, R35's, R38's, R50's and R53's layout, and its failing case (a
  20 pF board) fails. `make slew-scope` holds these rows to the pads: on R53 no other pin is over
  its limit at either grade.

A release run does not admit these rows as open. R54 and R55, the release runs on R53's
build, ended SIGNOFF FAIL on them alone with 29 checks passed, as the release runs of every
release did, and passed their record and mutants checks. A release run leaves the kit's
extra rules out at this size, so its drc passed.

After R53:

- Clock pin slew at typical is 147.7 ps against the 150 ps limit, as in R48 and R50 (R41:
  140.5 ps). The cause of the rise was not looked into, so a change to the clock tree or
  placement can reach the limit first.
- The last ECO stage repairs by sizing alone. A miss that needs a new buffer after the
  third round stops the flow at `make eco-final` rather than being mended there.
- The draw of mutants follows the RTL. Survivors of every bench: 13 (the scan-mode mask of
  the command FIFO's link flush stuck open), 23 (a reset synchronizer's scan bypass
  inverted, the class of release 1.4's survivor 104) and 25 (the soft reset counter's idle
  condition stuck at 1, which only lets the idle counter run). Control survivors: 97 (the
  BIST observe sampling condition, release 1.4's 96), 104 (the frame event of a pixel
  reset stuck at 1, which re-resolves a waiting ROI every cycle) and 109 (the pixel FIFO's
  write side never frozen during a flush, which matters only when a pointer is sampled in
  mid-change and so never in a zero-delay simulation). None has a better test yet. The
  pin-level testbench alone also leaves 24 (below). The reset testbench is a make target,
  not a sign-off extra bench, so it does not take part in the draw.
- rst_n asserts asynchronously. The beat registers in front of the DDR stage take the
  cleared logic at the next rising edge, which the reset testbench checks at eight phases,
  but an rst_n edge inside their setup window can still split one word in silicon.
- A link reset discards the rest of the cut record at one word per link cycle, so the link
  output is idle for as long as the rest would have taken (up to about 123 us).
- A SOFT_RESET write acts ahead of commands that wait in the command FIFO behind a held
  read, so a pixel reset can act before an earlier FRAME_NEXT write that still waits. The
  interface manual states the rule.
- A build of the inputs of R41 in the working folder stopped in the third ECO round with
  an error of the repair tool (RSZ-0074, no tree from the global routes for a framer net),
  as did R46. The clean runs R41, R50 and R53 passed that round. The stage was not changed.
- A local CI run at 35d55d9 in a fresh clone with an empty HOME passed in 21 min 44 s,
  against the aim of about 20 minutes. The reset bench and its six bad inputs add about two
  minutes to the function half.

Release 1.4 after R38:

- `make views`, the scan observation simulation, the failing netlists of `make
  test-scan-shift` and the release runs are not part of `make signoff`. They ran on R38's
  build after it ([R39 and R40](runs/r39_release_runs.rst)). `make views-check` passed 72
  of 72 checks, `make scan-observe` 6 of 6, both failing scan shift netlists failed as they
  must, and the release runs failed only on the bond pad rows, with their record checks
  passed (23 of 23 each).
- R35 at 5da7a75 stopped in its path-classes step, which handed the core period to a
  sub-make and rebuilt the flow (fixed in 444123a). Its figures stand in its record, and
  R38 replaces it as the clean run.
- CI adds the wait-limit runs of review rows W3, W4 and W10 and six failing cases. A local
  CI run at 1f547ae in a fresh clone with an empty HOME passed in 34 min 47 s beside R38's
  sign-off, on a machine where R38's stages ran about 1.8 times slower than R35's. Each
  bench case is now a make target of its own, and CI builds three at once (75ffe05), which
  has not yet run in CI.
- Coverage and mutants equal release 1.3's when counted alike ([B05](runs/b05_coverage_by_bench.rst)).
  Over every bench they are 99.26% of lines, 98.63% of branches and 30 of 30 mutants, and
  over the own testbench alone, which binds at a release, 97.9%, 97.7% and 28 of 30. The
  R36 record had set the second kind against R30's first kind.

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
- The STATUS and wait-limit benches are extra benches, so they do not count for coverage
  and mutants at a release, and the locked bench masks STATUS bits 5 and 6. A mutant drawn
  in their logic would be caught at a release only where it changes another pin.

Every case of the 133 MHz review has a test or a run (doc/design_review.rst). The runs of
W3 (a frame end between two frame periods and the wait limit), W4 (trailing pix_clk edges)
and W10 (a full queue behind a stopped stream, 5.469 ms at 120 MHz and 4.922 ms at 133.3
MHz) are in `make wait-limit-bench` only, not in sign-off's extra bench, because sign-off
repeats extra-bench runs for mutants and `queue_drain` alone takes about 15 s.

Other weaknesses, which sign-off does not fail:

- At 133.3 MHz BIST draws 124.81 mW (R53) against 127 mW, a margin of 1.7%, so a change that
  adds clock or macro activity can reach the limit at that grade first.
- The flow reads the kit's slow standard-cell Liberty (`sg13g2_stdcell_slow_1p08V_125C.lib`,
  revision 0.1.4), and sign-off reads the platform's copy in OpenROAD-flow-scripts
  (revision 0.1.3). The flow therefore reads setup worse than sign-off. In R35 the third ECO
  round found -0.048 ns at slow on its input's extraction at 7.5 ns (into crc32
  data_term[20]), and sign-off found +0.331 ns on the final database after that round's
  repair. The difference is left as margin.
- The BIST observation parity path (bank observation flip-flops to
  `u_core.u_mbist.observe_sampled_reg`) is timed only in capture mode, which the ECO
  rounds do not repair, so its slack follows placement. With the tree builder's own tree
  (R22) it missed by 0.029 ns at slow; R24, R34, R35, R38, R50 and R53 meet it. In R53 the
  worst setup path at 133.3 MHz is of the same kind, capture mode into bank 11's
  observation register (+0.262 ns).
- The leaves of the gated clock branches are sg13g2_buf_8, not the plan's sg13g2_buf_4,
  because the tree builder's leaf buffer applies only to the nets it clusters.
- The worst register lies 325.00 um from a spare cluster against the plan's 350 um (R53,
  343 um in release 1.3), so a placement change can break the spare check's reach.
- Pixel input registers on port paths keep their tree net, since the flow's ECO rounds do
  not buffer registers on port paths.
- Supply port terminals are on the bond pads' Metal5 with the signal ports, so sign-off
  feeds its IR analysis there rather than on TopMetal2. IOVDD and IOVSS were not analysed
  for drop.
- The ECO rounds repair on the flow's own extraction, which matches sign-off's rules. Each
  round then reroutes what it changed, and the next round's extraction is the judge. The
  line each round logs after its reroute is on global-route estimates for every net. The
  last ECO stage is judged by `flow/eco_check.tcl` on an extraction of its own routed
  result, at the flow's period (7.5 ns) and both corners, and the flow stops if it finds
  negative setup or hold slack. Its repair sizes cells only, so a miss that needs a new
  buffer stops the flow rather than being mended there.
- Sign-off's DRC leaves out 1,076 markers inside the kit's pad cells where a bond pad meets
  its I/O cell (Pad.fR rules on Metal2 to TopMetal2), as black-box content. A release run
  leaves out the kit's extra rules above 10,000 cells, so they are judged only by the
  sign-offs of `make signoff`, where their front-end part alone ran past 180 minutes in
  R53. Two sign-offs and two release runs at once need more than the machine's 48 GB.
- The hand-off SPEF is the flow's own extraction, not sign-off's; the Liberty views carry
  func mode only; every supply pin of the LEF also lists the core ring and straps on
  TopMetal1 and TopMetal2, which are not bonding points.
- The TAP's IDCODE has manufacturer field 0; no JEDEC code is assigned.
- The chip has 93 pads against the specification's "about 94".
- `make clock-report` estimates wires from placement unless it is given sign-off's
  parasitics, as `make signoff` does.
- The chain map targets (`make chain-map`, `make check-chain-map`) and `make spare-map` run
  in `make signoff` but not in CI. CI holds the placed database to the committed spare map,
  so a commit that moves the spares must commit the map again.
- `grant_sweep` cannot see its own meetings with the writer at the pins; they follow from
  the bench's fixed clock phases, and the probe in `tests/cases/grant_collision_probe.sv`
  must be run again by hand after a change of latency. The meetings of `sweep` were not
  counted again after its wait was changed to wait on the clock (B02). The plan's paragraph
  above its counterexample table still names `sweep` as the start sweep.
- The mutant scenarios of B02 were simulated with the mutations typed in by hand, from
  files kept outside the repository; mutant 24 was not simulated typed in.
- The GDS of two runs of the same commit differs in the date fields of its library and
  cell header records.
