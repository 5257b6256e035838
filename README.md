# Knifefish-DHP

Knifefish-DHP is the region-of-interest data-handling chip of a DEPFET pixel vertex
detector, in IHP SG13G2. It stores the frames of one pixel readout chip (32 columns by 768
rows of 8-bit pixels, a row every 80 ns on a 32-bit bus at 100 MHz) in twelve 512x64
SRAMs, and answers ROI requests from an 8-bit, 50 MHz link with CRC-protected records on a
16-bit DDR output. The core runs at 120 MHz. Production test is full scan in eight chains,
March SS memory BIST on all twelve macros, and an IEEE 1149.1 TAP.

![layout](doc/images/knifefish_layout.png)

The picture is the routed chip of run R06 (6,764 x 1,587 um): seal ring, pad ring with the
pixel bus on the south edge and the link buses on the north, the two macro rows along the
long edges with their pin edges facing the central channel, and the logic in the channel.

The design is not signed off. It has been routed to a GDS with seal ring and fill, and the
sign-off command has been run on it in groups (run R06); RTL freeze has not been declared.

## Targets

Figures name the run that made them (see [runs](runs/README.rst)). Timing is at the slow
corner with a 5% derate; before the clock tree it uses ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 120 MHz, slow corner, 5% OCV | -0.627 ns setup slack, 19 endpoints | R06 |
| pixel, link clocks, TCK | 100, 50, 10 MHz | met at every corner | R06 |
| link output | 4.0 ns per DDR edge | setup met in func; hold -0.642 ns slow, -0.534 ns fast | R06 |
| hold | 50 ps uncertainty, slow and fast | met in func; shift -2.78 ns at the scan inputs | R06 |
| cells | about 31,000 | 29,907 synthesized (ROI_QUEUE_DEPTH 40), 29,707 by sign-off's count | R03, R06 |
| core utilization | 52% | 52.19% routed | R06 |
| outline | about 94 pads, die roughly 4:1 | 93 pads, die 6,764 x 1,587 um (4.26:1) | R06 |
| scan chains | within 10 flops | 8 chains of 1,056 flops, all shifting in simulation | R06 |
| BIST | under 12,000 cycles | 11,322 (bench, polled upper bound) | B01 |
| extraction | 0.95 words per cycle | 0.9984 | B01 |
| link utilization | 90% | 98.83% | B01 |
| static IR drop | 1.6% at the heavier load | VDD 3.70%, VSS 5.79% at BIST (120 mW); VSS 2.81% at readout (66.6 mW) | R06 |
| layers | signals on Metal1 to Metal5 | routed so; port terminals on TopMetal2 pad pins | R06 |
| LVS | clean | passed (25 of 25 items) | R06 |
| DRC | clean | not finished in R06; density and top-metal fill failed in R05 | R05 |
| equivalence | final netlist equal to RTL | proved, 8,391 registers | R06 |
| gate-level simulation | every bench run on both netlists | passed, BIST on the final netlist included | R06 |

## Use

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, with
OpenROAD-flow-scripts in `$FLOW_HOME` for the kit's bond-pad LEF and wire RC. `make model`
also needs rumur (Debian package).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | sign-off lock, design, bench, coverage and mutants, beside the flow to placement, the early sign-off on the placed database, the floorplan check, the reset four-state check and the scan shift simulation |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching into `build/knifefish/` |
| `make gds` | clock tree, routing, extraction, ECO, final database and netlist, GDS with seal ring and fill |
| `make signoff` | the sign-off command at every check, then the project's own scripts on the final layout |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-xcheck` | four-state reset simulation in Icarus, RTL and synthesized netlist |
| `make scan-shift` | scan shift through all eight chains on the placed netlist |
| `make model` | the Murphi models of the frame store, outside CI |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): everything seen at the pins and registers.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.

## Open items

Every miss of run R06 stands in [signoff/pending](signoff/pending) with its figure. The
main ones:

- The DDR outputs miss hold against the forwarded clock by 0.64 ns, and a 40-way mux at
  the ROI queue head misses setup by 0.63 ns.
- Static IR drop is 3.7% (VDD) and 5.8% (VSS) at the BIST load against 1.6%.
- Hold in shift mode is not repaired, and the SRAM input slews and output loads exceed the
  macro tables.
- The link outputs in capture and bist mode have 2 ns per DDR beat under the
  specification's 40% test-mode budget, against 6 ns in func.
- make builds the GDS, DEF, netlist and routed SPEF; the hand-off LEF and Liberty views are
  not written yet.
- DRC of R06 had not finished. The density and top-metal fill rules failed in R05.
- Four mutants in test logic survive (see run B01): the functional bench cannot reach the
  observation registers, the clock gates' test enable or the reset bypass. The scan shift
  simulation on the netlist is the test meant to reach them.
