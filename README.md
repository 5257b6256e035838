# Knifefish-DHP

Knifefish-DHP is the region-of-interest data-handling chip of a DEPFET pixel vertex
detector, in IHP SG13G2. It stores the frames of one pixel readout chip (32 columns by 768
rows of 8-bit pixels, a row every 80 ns on a 32-bit bus at 100 MHz) in twelve 512x64
SRAMs, and answers ROI requests from an 8-bit, 50 MHz link with CRC-protected records on a
16-bit DDR output. The core runs at 120 MHz. Production test is full scan in eight chains,
March SS memory BIST on all twelve macros, and an IEEE 1149.1 TAP.

![layout](doc/images/knifefish_layout.png)

The picture is the routed chip of run R09 (6,761 x 1,587 um): seal ring, pad ring with the
pixel bus on the south edge and the link buses on the north, core supply pads spread along
both long edges, the two macro rows with their pin edges facing the central channel, and
the logic in the channel.

The design is not signed off. The full `make signoff` of run R09 (commit 74dde8c) ended in
SIGNOFF OPEN: everything that failed is on the open list in
[signoff/pending](signoff/pending), each with its figure. The shift constraints changed
after R09 (see the open items), so the next `make` rebuilds from detailed placement.

## RTL freeze

The RTL is frozen at commit 61deeda. A later change to `rtl/` needs a reason from a
report, a review or a failing test, and its commit names that reason.

## Targets

Figures name the run that made them (see [runs](runs/README.rst)). Timing is at the slow
corner with a 5% derate unless a corner is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz, slow corner, 5% OCV | +0.344 ns setup slack in func, capture and bist | R09 |
| pixel, link clocks, TCK | 100, 50, 10 MHz | met at every corner in every mode | R09 |
| link output | 4.0 ns per DDR edge, hold 0 | met in func at every corner; bist -3.03 ns under the test-mode budget (open) | R09 |
| hold | 50 ps uncertainty, slow and fast | met in every mode, +0.114 ns at fast; shift output hold -0.097 ns at two outputs (open) | R09 |
| port skew | 0.5 ns of the mean (pix_clk) | pix_clk 0.336 ns, link_clk 0.385 ns (of 0.6) at slow | R09 |
| clock pin slew | 150 ps at typical | 139 ps | R09 |
| cells | about 31,000 | 29,853 synthesized, 29,577 by sign-off's count (ROI_QUEUE_DEPTH 40) | R09 |
| core utilization | 52% | 52.50% routed | R09 |
| outline | about 94 pads, die roughly 4:1 | 93 pads, die 6,761 x 1,587 um, core 6,060 x 884.5 um | R09 |
| scan chains | within 10 flops | 8 chains of 1,063 to 1,064 scan flops and a head, all shifting in simulation on the final netlist | R09 |
| BIST | under 12,000 cycles | 11,322 (bench, polled upper bound) | R09 |
| extraction | 0.95 words per cycle | 0.9984 | R09 |
| link utilization | 90% | 98.83% | R09 |
| static IR drop | 1.6% at the heavier load | 0.33% at BIST (121.7 mW); 0.18% at readout (67.9 mW) | R09 |
| layers | signals on Metal1 to Metal5 | met, port terminals included | R09 |
| DRC | clean | 0 markers, density included (591 rules); the kit's extra rules left out, as at a release | R09 |
| LVS | clean | passed (25 of 25 items) | R09 |
| equivalence | final netlist equal to RTL | proved | R09 |
| gate-level simulation | every bench run on both netlists | passed (22 of 22), BIST on the final netlist included | R09 |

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

Every miss of run R09 stands in [signoff/pending](signoff/pending) with its figure, but for
its port-hold miss in shift, which the constraints now settle (below):

- In bist mode the link outputs miss by 3.03 ns at slow (1.28 ns typical, 0.31 ns fast).
  The specification's test-mode budget of 40% counts from the link period, so each edge of
  the DDR output gets 8 ns of outside delay and 2 ns of each 10 ns beat, against 6 ns under
  the func budget of 4.0 ns per edge. The requirements give no test-mode output budget, and
  this limit misstates them.
- In shift, two chain ends (link_out_data[2] and [3]) miss output hold by 97 ps at fast:
  the test-mode hold sessions leave the link outputs out.
- Electrical: the 19 output bond pad pins are judged against the 1.0 ns default slew
  although they share the board-facing node of the listed output pad pins (tdo 1.99 ns at
  slow, 1.06 ns at typical); 7 output pad inputs and 5 scan-out NAND outputs reach 1.69 ns,
  their drivers sitting up to 1.3 mm from the pads on wires that repair leaves alone for the
  matched DDR paths; one SRAM A_DIN is at 0.73 ns; 10 SRAM A_DOUT pins carry up to 78.1 fF
  against 64 fF at slow.

Other weaknesses, which sign-off does not fail:

- R09's layout was built with shift constraints that cut hold at the scan flip-flops' D pins
  from every start point, which took the hold check from 35 input ports (sign-off's
  constrained check). The cut now starts at registers only; sign-off's timing checks on
  R09's layout with these constraints are in its record. The constraints are inputs of every
  stage after placement, so the next `make` rebuilds from detailed placement.
- The clock pin slew is 139 ps against 150 ps at one pixel receiver register, 568 um from
  its tree buffer; the ECO buffers only pins over 1 mm away.
- Two mutants survive: the BIST observe sampling condition and a reset synchronizer's
  scan bypass change no pin, so no bench can see them.
- Supply port terminals are on the bond pads' Metal5 with the signal ports, so sign-off
  feeds its IR analysis there rather than on TopMetal2.
- The ECO's first round reads the nets it changes from their global routes and judged
  setup 0.3 ns better than sign-off did (R08); the second round, on extracted parasitics,
  closed it.
- Sign-off's DRC leaves out 1,076 markers inside the kit's pad cells where a bond pad meets
  its I/O cell (Pad.fR rules on Metal2 to TopMetal2), as black-box content.
- `make clock-report` estimates wires from placement, so its port skew differs from
  sign-off's, which reads extracted parasitics.
