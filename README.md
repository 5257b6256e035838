# Knifefish-DHP

Knifefish-DHP is the region-of-interest data-handling chip of a DEPFET pixel vertex
detector, in IHP SG13G2. It stores the frames of one pixel readout chip (32 columns by 768
rows of 8-bit pixels, a row every 80 ns on a 32-bit bus at 100 MHz) in twelve 512x64
SRAMs, and answers ROI requests from an 8-bit, 50 MHz link with CRC-protected records on a
16-bit DDR output. The core runs at 120 MHz. Production test is full scan in eight chains,
March SS memory BIST on all twelve macros, and an IEEE 1149.1 TAP.

![layout](doc/images/knifefish_layout.png)

The picture is the routed chip of run R13 (6,761 x 1,587 um): seal ring, pad ring with the
pixel bus on the south edge and the link buses on the north, core supply pads spread along
both long edges, the two macro rows with their pin edges facing the central channel, and
the logic in the channel.

The design is not signed off. The full `make signoff` of run R14, a clean checkout of
commit fe5710b with an empty build folder, ended in SIGNOFF OPEN with 28 checks passed,
and its final database is bit for bit that of run R13, whose figures the table below
gives. The one open check is electrical, and its only misses
are the slew of the 19 output bond pad pins, which the sign-off command judges against the
core's 1.0 ns limit and will not take as board-facing pad pins. Those rows stand in
[signoff/pending](signoff/pending) as limits of the command, and the project's own `make
bondpad-slew` stands in for them and passes. Every project script passed on R13's layout.

Release 1.0 is not marked. The release run R15 (`signoff run --release`) ended in SIGNOFF
FAIL on the electrical check alone, since the release bars admit no open row, and the bond
pad slew rows stay open while the sign-off command cannot take the bond pad pins.

## RTL freeze

The RTL is frozen at commit 61deeda. A later change to `rtl/` needs a reason from a
report, a review or a failing test, and its commit names that reason.

## Targets

Figures name the run that made them (see [runs](runs/README.rst)). Timing is at the slow
corner with a 5% derate unless a corner is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz, slow corner, 5% OCV | +0.313 ns setup slack in func, capture and bist | R13 and R14, fe5710b |
| pixel, link clocks, TCK | 100, 50, 10 MHz | met at every corner in every mode | R13 and R14, fe5710b |
| link output | 4.0 ns per DDR edge, hold 0 | met in func and bist at every corner, hold +0.048 ns at fast (link_out_data[11]) | R13 and R14, fe5710b |
| hold | 50 ps uncertainty, slow and fast | met in every mode, +0.048 ns at fast; shift +0.112 ns at fast | R13 and R14, fe5710b |
| port skew | 0.5 ns of the mean (pix_clk) | pix_clk 0.322 ns, link_clk 0.368 ns (of 0.6) at slow | R13 and R14, fe5710b |
| clock pin slew | 150 ps at typical | 122 ps | R13 and R14, fe5710b |
| cells | about 31,000 | 29,853 synthesized, 29,577 by sign-off's count (ROI_QUEUE_DEPTH 40) | R13 and R14, fe5710b |
| core utilization | 52% | 52.42% routed | R13 and R14, fe5710b |
| outline | about 94 pads, die roughly 4:1 | 93 pads, die 6,761 x 1,587 um, core 6,060 x 884.5 um | R13 and R14, fe5710b |
| scan chains | within 10 flops | 8 chains of 1,063 to 1,064 scan flops and a head, all shifting in simulation on the final netlist | R13 and R14, fe5710b |
| BIST | under 12,000 cycles | 11,322 (bench, polled upper bound) | R13 and R14, fe5710b |
| extraction | 0.95 words per cycle | 0.9984 | R13 and R14, fe5710b |
| link utilization | 90% | 98.83% | R13 and R14, fe5710b |
| static IR drop | 1.6% at the heavier load | 0.31% at BIST (120.3 mW); 0.16% at readout (66.6 mW) | R13 and R14, fe5710b |
| layers | signals on Metal1 to Metal5 | met, port terminals included | R13 and R14, fe5710b |
| DRC | clean | 0 markers, 591 rules with density; the kit's extra rules left out, as sign-off does above 10,000 cells | R13 and R14, fe5710b |
| LVS | clean | passed (25 of 25 items) | R13 and R14, fe5710b |
| equivalence | final netlist equal to RTL | proved | R13 and R14, fe5710b |
| gate-level simulation | every bench run on both netlists | passed (24 of 24), BIST on the final netlist included | R13 and R14, fe5710b |

## Use

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with
OpenROAD-flow-scripts in `$FLOW_HOME` for the kit's bond-pad LEF and wire RC. `make model`
also needs rumur (Debian package).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off lock, design, bench, coverage and mutants and the March SS fault list, beside the flow to placement, the early sign-off on the placed database, the floorplan check, the reset four-state check, the scan shift simulation and the failing cases of the project's checks |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching into `build/knifefish/` |
| `make gds` | clock tree with test-mode hold repair, routing, two ECO rounds each on parasitics extracted from its input, delay cells on the scan outputs and a third ECO round, final database and netlist, GDS with seal ring and fill |
| `make signoff` | the sign-off command at every check, writing its figures to `runs/signoff.csv`, then the project's own scripts on the final layout (below) |
| `make views` | hand-off views in `build/knifefish/views/`: GDS, LEF, Liberty and SPEF for each corner, final and synthesized netlists, SDC for each mode |
| `make views-check` | reads every view back with a tool that uses it (`make test-views-check` runs its failing cases) |
| `make scan-shift` | scan shift through all eight chains on the netlist of a database |
| `make reset-xcheck` | four-state reset simulation in Icarus, RTL and synthesized or final netlist |
| `make check-floorplan` | holds a database to the frozen outline and the floorplan and scan targets, and measures utilization |
| `make clock-report` | insertion delay and skew of each clock, and at its port registers, at both corners (sign-off's parasitics in `make signoff`) |
| `make ddr-checks` | worst slack of the data checks at the link output muxes, every mode at both corners |
| `make pin-edge` | distances from the read data capture registers to their A_DOUT pins, and from each link output's stage to its pad |
| `make bondpad-slew` | the own check that stands in for sign-off at the output bond pad pins, at every corner |
| `make chain-map` | the scan chain map `doc/scan_chains.csv` from the final database (`make check-chain-map` compares it with the shift script's trace) |
| `make mbist-faults` | every March SS fault primitive through the RTL MBIST, with first failing bank and address checked |
| `make power-loads` | power and IR drop at both heavy loads |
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

## Open items

The open list in [signoff/pending](signoff/pending) holds two rows, both limits of the
sign-off command rather than of the design:

- The 19 output bond pad pins are judged against the core's 1.0 ns slew limit (R13: tdo
  1.989 ns and the link outputs 1.563 ns at slow, 1.064 and 1.026 ns at typical). They lie on
  the board-facing node of the output pads' pad pins, which are listed under
  [[timing.macro_pin]] and held to the pads' tables, but the command takes only macro and pad
  pins there, and the kit's bond pad is a cover cell (signoff 1.6d: "matches no macro or pad
  pin"). `make bondpad-slew` stands in: each bond pad pin's slew is at most its pad pin's
  (1.563 against 2.084 ns, tdo 1.989 against 2.652 ns at slow) and each pad works inside its
  own tables. It passed on R13's layout, and its failing case (a 20 pF board) fails.

Other weaknesses, which sign-off does not fail:

- R13's build was started from an empty folder at commit 107cc8e and resumed twice in the
  first ECO round, after fixes to flow/eco.tcl (commits 0101778 and fe5710b). R14 then ran
  `make signoff` on a clean checkout of fe5710b without a stop and gave the same final
  database and the same sign-off figures.
- Three pixel input registers sit 307 to 389 um from their tree buffer, since the ECO no
  longer buffers registers on port paths; the worst clock pin slew is 122 ps at typical.
- Two mutants survive: the BIST observe sampling condition and a reset synchronizer's
  scan bypass change no pin under the specification's clocks, as argued in the B02 record.
  The release run R15, which counts the design's own bench alone, lists a third, mutant 24
  (scan_en stuck at 0 in a bank's scan enable), which no bench run sees yet.
- Supply port terminals are on the bond pads' Metal5 with the signal ports, so sign-off
  feeds its IR analysis there rather than on TopMetal2.
- The ECO rounds repair on the flow's own extraction, which matches sign-off's rules; each
  round then reroutes what it changed, and the next round's extraction is the judge.
- Sign-off's DRC leaves out 1,076 markers inside the kit's pad cells where a bond pad meets
  its I/O cell (Pad.fR rules on Metal2 to TopMetal2), as black-box content (R13).
- `make clock-report` estimates wires from placement unless it is given sign-off's
  parasitics, as `make signoff` does.
