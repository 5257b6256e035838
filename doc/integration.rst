Knifefish-DHP integration notes
===============================

Knifefish-DHP is a wire-bonded die with its own pad ring and seal ring. Four chips sit at
each end of a sensor module, across the module end, with the pixel bus on the south long
edge facing the readout chip and the link in and out on the north long edge facing the
flex. Clocks, reset and the test access port are on the west end, and the east end has no
pads. The chip is one flat level, ``knifefish``, and is handed over as the views listed
under "Hand-off views".

The design is not signed off. Release 1.2 is the layout of commit 022c4bc, built from an
empty folder by ``make signoff`` in run R24 (final database sha256 6868ec2bc438; run R23
at commit 1b130ca gave the same database). R24's sign-off ended in SIGNOFF OPEN with 28
checks passed and only the bond pad slew rows open, each a limit of the sign-off command
with the project's own check in its place (see "Open items"). Release 1.2 adds 390 spare
cells, a chain-head inverter shared in the pix_clk tree and a clock tree whose gated
branches end in leaves of eight sinks to release 1.1 (commit 1c3e35d, run R19, final
database that of R18), which added clock gates and a resized clock tree to release 1.0
(commit 64e3f7d, run R16, final database that of R13). The timing, port, power and
hand-off view figures are release 1.2's. The pad order and the seal ring give release
1.0's (R13), since no release since has moved a pad.
Each figure names the run that made it.

Release 1.3 (commit f0108ab, final database sha256 d98b0b4654ad, clean run R30) is release
1.2's base layers with new masks of Metal1 to Metal5 and Via1 to Via4 and new metal fill
on Metal2 to Metal5. It adds STATUS bits 5 and 6 with six spare cells and changes no pin,
pad, outline or port timing budget. The LEF, the pad order and the pin positions are release
1.2's. The figures that differ from release 1.2's are in the table below, and every other
figure in these notes holds for both releases.

.. list-table:: Figures of release 1.3 that differ from release 1.2's
   :header-rows: 1

   * - figure
     - release 1.2 (R24)
     - release 1.3 (R30)
   * - worst setup slack at slow, func, capture and bist
     - +0.326 ns
     - +0.331 ns
   * - power with BIST on all macros
     - 112.59 mW
     - 112.60 mW (core power at readout stays 27.49 mW)
   * - cells counted by sign-off, registers
     - 29,115 and 8,574
     - 29,133 and 8,575 (the six spares in use)
   * - scan chain 3
     - 1,063 scan flip-flops
     - 1,064, with spare_19_sdfrbpq_1_0 at position 514

The views of release 1.3 are written by ``make views VIEWS_BUILD=build/eco`` into
``build/eco/views/``, from the changed database and the patched RTL's synthesized netlist,
and read back by ``make views-check VIEWS_BUILD=build/eco``: 52 of 52 checks passed on
R27's build, and the six damaged copies of ``make test-views-check`` failed as they must.
The LEF equals release 1.2's. Of the 382 timing tables of each Liberty view, 11 differ from
release 1.2's: core_clk's clock tree path, 12 ps shorter at slow in both its minimum and
maximum (8 ps at typical, 5 ps at fast), and the arcs of rst_n and link_out_data[7], by
0.4 ps at most. The new paths of STATUS bits 5 and 6 lie inside the core.

Outline
-------

Coordinates are in um from the lower-left corner of the die, which is the outer corner of
the seal ring. The south edge is at y = 0. The outline is frozen in ``flow/outline.tcl``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 6,761 x 1,587 um (10.73 mm2)
   * - core
     - (350.40, 351.54) to (6,410.40, 1,236.06), 6,060.00 x 884.52 um
   * - seal ring
     - 25 to 36.4 um from the die edge, inside a margin of 70 um (R13 GDS)
   * - bond pads
     - 93, each 70 x 70 um on Metal5, centred 105 um from the die edge
   * - pad cells
     - 180 um deep, behind the bond pads
   * - pad pitch
     - signal and I/O supply pads at 100 um on the long edges and 90 um on the west
       edge; core supply pads near each fifth of the core length

Pad order
---------

The pads are counted counter-clockwise from the south-west corner: the south edge from west
to east, the north edge from east to west and the west edge from north to south. The
position is the centre of the bond pad along its edge, x on the long edges and y on the
west edge. The table is ``doc/pad_order.csv``, which ``scripts/pad_order.tcl`` writes from
the final database, here R13's.

.. csv-table::
   :file: pad_order.csv
   :header-rows: 2

.. list-table::
   :header-rows: 1

   * - edge
     - signal
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - total
   * - south
     - 35 (pixel bus)
     - 3
     - 2
     - 3
     - 3
     - 46
   * - north
     - 28 (link in and out)
     - 2
     - 3
     - 2
     - 2
     - 37
   * - west
     - 8 (clock, reset, scan_en, TAP)
     - 0
     - 0
     - 1
     - 1
     - 10

Inputs use ``sg13g2_IOPadIn``, tdo uses ``sg13g2_IOPadTriOut16mA`` and the other outputs
use ``sg13g2_IOPadOut16mA``.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - pad cell
     - pads
     - typical
     - slow, fast corner
     - feeds
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 5
     - 1.20 V
     - 1.08 V, 1.32 V
     - logic and SRAMs
   * - VSS
     - ``sg13g2_IOPadVss``
     - 5
     - 0 V
     -
     - logic and SRAMs
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 6
     - 3.3 V
     - 3.0 V, 3.6 V
     - pad drivers and receivers
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 6
     - 0 V
     -
     - pad drivers and receivers

The five VDD and five VSS pads alternate along both long edges, about a fifth of the core
apart, and each has its own strap to the core ring. The IR figures below assume that all
ten are bonded. Four corner cells and pad fillers close the pad ring, so IOVDD and IOVSS
run around the whole die, the east end included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - frequency
     - edge
     - source on the module
   * - core_clk
     - in
     - 120 MHz
     - rising
     - free-running oscillator
   * - pix_clk
     - in
     - 100 MHz
     - rising (falling at the scan heads)
     - forwarded by the readout chip with the pixel bus
   * - link_clk
     - in
     - 50 MHz
     - both
     - link input
   * - link_out_clk
     - out
     - 50 MHz
     - both
     - forwarded from link_clk with the DDR output
   * - tck
     - in
     - 10 MHz at most
     - rising in, falling out
     - tester or slow control

core_clk, pix_clk, link_clk and tck are asynchronous to each other and may take any phase.
pix_data[7:0] also reach the scan chain heads, which are clocked on the falling edge of
pix_clk in every mode, so the Liberty views give those eight inputs checks to both edges.
Both are met inside the bus's valid window of 4.5 ns to 10 ns after the rising edge, at
every corner (pixel input slacks below).

Resets
------

rst_n and trst_n are active low and assert asynchronously. Each functional domain leaves
reset through a synchronizer in its own clock, so the clocks must run for a release to take
effect. A soft reset is started by a write of SOFT_RESET on the link, which gets no reply,
and lasts 32 core cycles. No port accepts a transfer while the logic behind it is in reset.
The interface manual (Knifefish-DHP interface, section "Resets") gives the full effect of
each reset at the pins.

.. list-table::
   :header-rows: 1

   * - reset, alone
     - clears
     - first access after it
     - bench run
   * - rst_n
     - the whole chip but the TAP
     - a pixel beat and a link byte at the fourth rising edge of their clock after rst_n
       rises, and the first frame starts with the first pix_sof
     - ``resets``
   * - core soft reset (SOFT_RESET bit 0)
     - ROI queue, read path, record in progress, counters and the three FIFOs, and the
       pixel domain with them. Both rings are marked empty.
     - any transfer that begins 1.0 us after the last byte of the SOFT_RESET packet
     - ``resets``, ``bist_pass``
   * - pixel soft reset (bit 1)
     - row in progress, pixel FIFO and aligned flag. The frame in progress is aborted and
       keeps its complete rows.
     - a pix_sof at the first pix_clk edge from 1.0 us after the last byte of the packet
     - ``resets``
   * - link soft reset (bit 2)
     - partial input packet and command FIFO. The record being sent is cut.
     - a packet that begins 1.0 us after the SOFT_RESET packet. The parser first waits
       for one cycle with link_in_valid low, so a packet in flight across the release is
       ignored.
     - ``link_reset``
   * - trst_n or Test-Logic-Reset
     - the TAP, which returns to IDCODE and leaves any test mode
     - TAP access after trst_n rises. No functional logic is reset and no BIST run starts.
     - ``bist_pass``

After a core or pixel soft reset and after a BIST run the aligned flag is clear, and every
ROI is answered with an expired record until FRAME_NEXT is written.

Port timing
-----------

The ports are held to the specification's budgets, which ``flow/sdc/ports.sdc`` applies
and sign-off checks. func and bist run the interfaces at speed and take the interface
budgets. Shift and capture allow 0 to 40% of the period of the port's clock, which runs at
40 ns in shift. Delays count from the clock's edge at its pad.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - func and bist
     - shift and capture
   * - pix_valid, pix_sof, pix_data
     - rising edge of pix_clk
     - input delay 0 to 4.5 ns
     - 0 to 40% of the period
   * - link_in_valid, link_in_data
     - rising edge of link_clk
     - input delay 2.0 to 10.0 ns
     - 0 to 40% of the period
   * - link_out_valid, link_out_data
     - each edge of link_out_clk
     - output delay 0 to 4.0 ns
     - rising edge only, at the chain ends on link_out_data[7:0] in shift. The masked
       outputs, and every output in capture, are bounded by one link cycle without hold.
   * - tms, tdi, tdo
     - tck
     - 0 to 40 ns
     - 0 to 40 ns

Every input is driven by ``sg13g2_buf_4`` and every output drives 5 pF. Timing holds at
the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with 5% OCV, setup uncertainty
of 3% of the period and 50 ps for hold.

.. list-table::
   :header-rows: 1

   * - signed-off item
     - result
     - run
   * - setup and hold in every mode
     - met at every corner (sign-off's slack check, 78 of 78 items)
     - R24
   * - port register skew from the mean, slow, over sign-off's port registers (for
       link_clk the 9 input registers; the output stages are judged by the DDR data checks)
     - pix_clk 0.185 ns, link_clk 0.394 ns, tck 0.579 ns (release 1.1, R18: 0.485, 0.352
       and 0.437 ns)
     - R24
   * - data checks at the DDR output multiplexers, 36 in each mode (``make ddr-checks``)
     - func, capture and bist setup 6.744 ns at slow, shift setup 16.144 ns at slow, hold
       0.181 ns at fast in every mode (release 1.1, R18: 6.744, 16.144 and 0.220 ns)
     - R24

.. list-table:: Worst slack of each mode over the whole chip
   :header-rows: 1

   * - mode
     - setup at slow, typical, fast
     - hold at slow, typical, fast
     - run
   * - func and bist
     - 0.326, 0.370, 0.342 ns
     - 0.278, 0.174, 0.058 ns
     - R24
   * - capture
     - 0.326, 0.870, 0.842 ns
     - 0.278, 0.174, 0.101 ns
     - R24
   * - shift
     - 0.521, 2.970, 2.942 ns
     - 0.278, 0.174, 0.101 ns
     - R24

The worst slacks above and the port slacks below are those of R24's sign-off timing, on
sign-off's own extraction of the final database with 5% OCV. func and bist take the same
port budgets and give the same port slacks, which sign-off gives as below.

.. list-table:: Port slacks in func and bist, R24 sign-off
   :header-rows: 1

   * - corner
     - pixel inputs setup, hold
     - link inputs setup, hold
     - link outputs setup, hold
     - tdo setup
   * - slow
     - 0.440, 0.673 ns
     - 5.879, 3.393 ns
     - 1.706, 0.642 ns
     - 0.521 ns
   * - typical
     - 0.370, 0.440 ns
     - 7.222, 2.869 ns
     - 3.033, 0.238 ns
     - 3.030 ns
   * - fast
     - 0.342, 0.290 ns
     - 7.964, 2.564 ns
     - 3.751, 0.058 ns
     - 4.309 ns

The worst pixel input setup is at a scan chain head (pix_data[6] to scan_head_6), on the
falling edge, and at the typical and fast corners it is also the worst setup path of the
chip. The worst link output hold is link_out_data[10] at the fast corner. In shift the
scan outputs on link_out_data[7:0] keep 20.0 ns of setup at slow and 0.215 ns of hold at
fast (link_out_data[2]) against link_out_clk at its pad (R24). Two delay cells
(``sg13g2_dlygate4sd3_1``) between each chain's last flip-flop and its scan-out gate,
added on the routed database, give that hold. The strobe point is given in the test-mode
description (Knifefish-DHP test modes, section "Shift").

The views of R24's final database give the port slacks below, flat, with the func SDC view
and its OCV and with the SPEF view of each corner. The SPEF is the flow's own extraction,
on which the func setup slack at slow is 0.080 ns against sign-off's 0.326 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - pixel inputs setup, hold
     - link inputs setup, hold
     - link outputs setup, hold
   * - slow
     - 0.422, 0.657 ns
     - 5.865, 3.377 ns
     - 1.668, 0.614 ns
   * - typical
     - 0.357, 0.431 ns
     - 7.212, 2.858 ns
     - 3.005, 0.216 ns
   * - fast
     - 0.330, 0.279 ns
     - 7.956, 2.554 ns
     - 3.727, 0.041 ns

The Liberty views give the delays below at the board load of 5 pF. The forwarded clock has
edge arcs from link_clk like the data, so a module's timing takes the data against
link_out_clk from the two delays. They are those of abstract timing models, and so
estimates of the flat timing.

.. list-table::
   :header-rows: 1

   * - corner
     - link_clk to link_out_data and valid
     - link_clk to link_out_clk
     - tck to tdo
   * - slow
     - 7.844 to 9.881 ns
     - 6.107 to 6.869 ns
     - 6.158 ns
   * - typical
     - 4.609 to 6.064 ns
     - 3.532 to 4.198 ns
     - 3.753 ns
   * - fast
     - 3.015 to 4.129 ns
     - 2.298 to 2.861 ns
     - 2.543 ns

Both tables are from ``make views-check`` on R24's build at commit 03eadd2, which differs
from the release commit 022c4bc only in recorded figures and generated maps. Its parasitics
step counts the 390 open spare outputs apart, as pins without a net, since commit 6c99f3d;
before that it stopped there on R23's database.

Power and static IR drop
------------------------

Sign-off measures power at the typical corner (1.20 V, 25 C) on the final netlist with
extracted parasitics, over the bench's own windows of each workload, and the static drop on
the core grid fed at the ten core supply bond pads. The pads' own current is left out.
``make power-loads`` runs these checks once for each load. On R24's final database it
passed 3 of 3 checks, including the check that BIST is the heavier load.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - of which pads
     - static drop
     - run
   * - BIST on all twelve macros at 120 MHz
     - 112.6 mW (release 1.1: 114.0 mW)
     - 3.7 mW
     - VDD 0.26%, VSS 0.28% (3.33 mV)
     - R24
   * - full readout with extraction at link rate
     - 58.1 mW (release 1.1: 58.4 mW)
     - 30.7 mW
     - VDD 0.11%, VSS 0.12% (1.41 mV)
     - R24

BIST is the heavier load. The specification allows 2% per rail at 1.25 times it, which is
1.6% at the load itself. Static drop scales with current, so at 1.25 times the BIST load
the die drops 0.39% on VSS in release 1.0 (R13), 0.35% in release 1.1 (R18) and 0.35% in
release 1.2 (R24). The drop between the module's supply and the bond pads adds to this, so
the module's share of the 2% is 1.61% at that current. Taken as core current, 112.6 mW is
about 94 mA at 1.20 V, and 117 mA at 1.25 times, which is about 23 mA for each VDD pad.

Test access
-----------

Production test uses the TAP (tck, tms, tdi, tdo, trst_n) and scan_en on the west edge.
Scan data enters on pix_data[7:0] and leaves on link_out_data[7:0], with core_clk, pix_clk
and link_clk driven in phase at 25 MHz. Memory BIST runs March SS on all twelve macros in
about 11,300 core cycles and reports through the TAP. The sequences are in the test-mode
description (Knifefish-DHP test modes).

On the module, trst_n held low keeps the TAP in Test-Logic-Reset with IDCODE loaded, which
is the func mode. scan_en is read only in scan mode and should be tied low. To run BIST on
the module, release trst_n and load MBIST_RUN through the TAP. A BIST run resets the frame
store and the numbering, as given under "Resets".

Hand-off views
--------------

``make views`` builds the views from the final database into ``build/knifefish/views``.
Each Liberty and SPEF corner and each mode's SDC is written in an OpenROAD session of its
own, because corners loaded together gave the fast model slow delays and modes read into
one session merged their constraints. ``make views-check`` reads every view back with a tool
that uses it and fails on a view that is missing, empty, does not read without an error or
warning, or disagrees with another view.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read back
   * - ``knifefish.gds``
     - the final GDS with seal ring and fill, as written by the flow's GDS stage
     - KLayout: one top cell, outline equal to the LEF's (6,761 x 1,587 um), one seal ring
       on the die edge, fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
   * - ``knifefish.lef``
     - abstract: bond pad pins on Metal5, obstructions on Metal1 to TopMetal2
     - OpenROAD: class BLOCK, 75 pins, every pin with shapes, obstruction on every layer,
       pins and directions equal to each Liberty view's
   * - ``knifefish.{slow,typ,fast}.lib``
     - timing model of func mode at each corner, with the view's SPEF
     - OpenROAD: in a wrapper with the func clocks and input budgets, pins and directions
       equal to the LEF's, link output delay ordered slow, typical, fast
   * - ``knifefish.{slow,typ,fast}.spef``
     - parasitics by the kit's OpenRCX rules, wire capacitance 12% above and below typical
     - OpenROAD: on the final database with the func SDC view, every routed net
       annotated (port slacks above)
   * - ``sdc/knifefish.{func,shift,capture,bist}.sdc``
     - the mode's constraints as read on the final database, clocks propagated
     - OpenROAD: clocks, worst paths, total negative slack and violating endpoints equal to
       those of the flow's own constraints
   * - ``knifefish.v``
     - final netlist, without fill, pad fillers, corners and bond pads
     - Yosys: against the kit's cells, 46,636 cells, 12 macros, 93 pad cells, ports equal
       to the LEF's 71 signal pins
   * - ``knifefish.synth.v``
     - synthesized netlist
     - Yosys: as the final netlist, 29,887 cells

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make views-check`` on R13's final database, commit fe5710b
     - 52 of 52 checks passed
   * - ``make views-check`` on R16's final database, commit c9090cf (release 1.0 is
       64e3f7d; the two differ only in a run record)
     - 52 of 52 checks passed; the views equal R13's but for the date fields of the SPEF
       and GDS files
   * - ``make test-views-check``, the same views and commit
     - each of the six damaged copies in ``tests/cases/views_*.sh`` fails at its named
       check
   * - ``make views-check`` on a copy of R18's build (release 1.1's database), commit
       a76ddb1
     - 52 of 52 checks passed
   * - ``make test-views-check``, the same views and commit
     - each of the six damaged copies fails at its named check
   * - ``make views-check`` on R24's build (release 1.2), commit 03eadd2
     - 52 of 52 checks passed
   * - ``make test-views-check``, the same views and commit
     - each of the six damaged copies fails at its named check

The views were built by ``make views`` on R13's final database, on the copy of R18's
build and on R24's build, none of which rebuilt a stage.
Some of the hand-off was not checked. Release 1.2's GDS view is a copy of the file that
passed R24's DRC and LVS (the same sha256, 75bd7346df5e) and was checked again only by the
read-back above. The SPEF is the flow's own extraction, not sign-off's, and the Liberty models carry
func mode only. Every supply pin of the LEF also lists the core ring and straps on
TopMetal1 and TopMetal2, which are not bonding points. IOVDD and IOVSS were not analysed
for drop.

The 71 nets that carry no parasitics each join a pad cell to its bond pad by abutment.
Every cell output in R24's final netlist has a load except the 390 spare cell outputs,
which are open by design, and one repair buffer (``wire17439``, an sg13g2_buf_16 on a
pix_clk leaf net) that drives nothing.

Open items
----------

The only rows of R24's sign-off that are not met are the slew of the 19 output bond pad
pins, at the slow and typical corners in every mode. They stand in ``signoff/pending``
with a ``tool:`` reason and in the run records.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - output bond pad slew, slow
     - 19 pins against the core slew limit of 1.0 ns, tdo 1.983 ns and the link outputs
       1.563 ns
     - R24
   * - output bond pad slew, typical
     - 19 pins against the core slew limit of 1.0 ns, tdo 1.064 ns and the link outputs
       1.026 ns
     - R24

The bond pad pin is the board-facing node of its output pad. The sign-off command takes
the output pads' own pad pins under ``[[timing.macro_pin]]`` and holds them to the pads'
delay tables, but it will not take the bond pad pins, because the kit's bond pad is a
COVER cell, so it judges them by the core limit. ``make bondpad-slew`` stands in for
these rows. It requires each bond pad pin's slew to be at most that of its pad's listed
pin, with the pad inside its tables, and it passed for all 19 output pads at slow,
typical and fast on R13 and again on R24.

.. list-table:: make bondpad-slew on R24, 5 pF load (tdo 5.25 pF at slow, 5.24 pF otherwise)
   :header-rows: 1

   * - corner
     - link outputs, pad pin and bond pad
     - tdo, pad pin and bond pad
   * - slow
     - 2.084, 1.563 ns
     - 2.644, 1.983 ns
   * - typical
     - 1.368, 1.026 ns
     - 1.419, 1.064 ns
   * - fast
     - 0.978, 0.734 ns
     - 1.014, 0.760 ns
