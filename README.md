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
| core clock | 120 MHz | +0.034 ns setup slack after repair, ideal clocks | R04 |
| pixel clock | 100 MHz | +2.551 ns | R04 |
| link clock | 50 MHz | +2.007 ns | R04 |
| TCK | 10 MHz | +2.380 ns | R04 |
| link output | 4.0 ns per DDR edge | -0.944 ns with an ideal forwarded clock, not yet judged | R02 |
| hold | 50 ps uncertainty, slow and fast | -0.42 ns before hold repair | R02 |
| cells | about 31,000 | 29,907 synthesized (ROI_QUEUE_DEPTH 40) | R03 |
| core utilization | 52% | 52.37% placed, before the clock tree | R03 |
| scan chains | within 10 flops | 8 chains of 1,054 or 1,055 flops, all shifting in simulation | R03 |
| BIST | under 12,000 cycles | 11,322 (bench, polled upper bound) | B01 |
| extraction | 0.95 words per cycle | 0.9984 | B01 |
| link utilization | 90% | 98.83% | B01 |
| static IR drop | 1.6% at the heavier load | not measured | |
| DRC, LVS | clean | not run | |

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
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-xcheck` | four-state reset simulation in Icarus, RTL and synthesized netlist |
| `make scan-shift` | scan shift through all eight chains on the placed netlist |
| `make model` | the Murphi models of the frame store, outside CI |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): everything seen at the pins and registers.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.

## Open items

- Clock tree, routing, GDS, DRC, LVS, power and IR drop have not been run.
- The link outputs in capture and bist mode have 2 ns per DDR beat under the
  specification's 40% test-mode budget, against 6 ns in func; they are expected to fail
  there.
- Four mutants in test logic survive (see run B01): the functional bench cannot reach the
  observation registers, the clock gates' test enable or the reset bypass. The scan shift
  simulation on the netlist is the test meant to reach them.
