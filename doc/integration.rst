Knifefish-DHP integration notes
===============================

Knifefish-DHP is a wire-bonded die with its own pad ring and seal ring. Four chips sit at
each end of a sensor module, across the module end, with the pixel bus on the south long
edge facing the readout chip and the link in and out on the north long edge facing the
flex. Clocks, reset and the test access port are on the west end, and the east end has no
pads. The chip is one flat level, ``knifefish``, and is handed over as the views listed
under "Hand-off views".

The design is not signed off. Figures below come from run R09 (commit 74dde8c), the latest
full sign-off, and from the views built and read back on R09's final database. Each figure
names the run that made it.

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
     - 25 to 36.4 um from the die edge, inside a margin of 70 um (R09 GDS)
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
the final database (R09).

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
   * - func port setup and hold
     - met at every corner
     - R09
   * - bist link output setup
     - -3.03 ns slow, -1.28 ns typical, -0.31 ns fast under the former test budget of
       40%, not yet run with the interface budget that bist now takes
     - R09
   * - shift output hold
     - -0.097 ns at fast, link_out_data[2] and [3]
     - R09
   * - port register skew from the mean, slow
     - pix_clk 0.336 ns, link_clk 0.385 ns
     - R09

The views of R09's final database give the port slacks below, flat, with the func SDC view
and its OCV and with the SPEF view of each corner. The SPEF is the flow's own extraction,
on which the func setup slack at slow is 0.202 ns against sign-off's +0.344 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - pixel inputs setup, hold
     - link inputs setup, hold
     - link outputs setup, hold
   * - slow
     - 0.472, 0.568 ns
     - 7.485, 2.224 ns
     - 0.935, 1.001 ns
   * - typical
     - 0.402, 0.315 ns
     - 8.200, 2.136 ns
     - 2.690, 0.384 ns
   * - fast
     - 0.365, 0.171 ns
     - 8.606, 2.107 ns
     - 3.669, 0.100 ns

The worst pixel input setup is at a scan chain head (pix_data[6] to scan_head_6), on the
falling edge. The Liberty views give the delays below at the board load of 5 pF. The
forwarded clock has edge arcs from link_clk like the data, so a module's timing takes the
data against link_out_clk from the two delays. The last column is that difference over
both edges, which the output budget bounds to 0 to 6.0 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - link_clk to link_out_data and valid
     - link_clk to link_out_clk
     - data after link_out_clk
     - tck to tdo
   * - slow
     - 8.116 to 9.974 ns
     - 6.589 to 7.348 ns
     - 0.768 to 3.385 ns
     - 6.057 ns
   * - typical
     - 4.762 to 6.086 ns
     - 3.824 to 4.512 ns
     - 0.250 to 2.262 ns
     - 3.695 ns
   * - fast
     - 3.113 to 4.051 ns
     - 2.496 to 3.071 ns
     - 0.042 to 1.555 ns
     - 2.521 ns

Both tables are from ``make views-check`` on R09's final database at commit f5e2b5b.

Power and static IR drop
------------------------

Sign-off measures power at the typical corner (1.20 V, 25 C) on the final netlist with
extracted parasitics, over the bench's own windows of each workload, and the static drop on
the core grid fed at the ten core supply bond pads. The pads' own current is left out.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - static drop
     - run
   * - BIST on all twelve macros at 120 MHz
     - 121.7 mW
     - VDD 0.31%, VSS 0.33% (3.95 mV)
     - R09
   * - full readout with extraction at link rate
     - 67.9 mW
     - 0.18% on the worse rail
     - R09

BIST is the heavier load. The specification allows 2% per rail at 1.25 times it, which is
1.6% at the load itself. Static drop scales with current, so at 1.25 times the BIST load
the die drops 0.41% on VSS. The drop between the module's supply and the bond pads adds to
this, so the module's share of the 2% is 1.59% at that current. Taken as core current,
121.7 mW is about 101 mA at 1.20 V, and 127 mA at 1.25 times, which is about 25 mA for
each VDD pad.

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
     - KLayout: one top cell, outline equal to the LEF's, one seal ring on the die edge,
       fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
   * - ``knifefish.lef``
     - abstract: bond pad pins on Metal5, obstructions on Metal1 to TopMetal2
     - OpenROAD: class BLOCK, every pin with shapes, obstruction on every layer, pins and
       directions equal to each Liberty view's
   * - ``knifefish.{slow,typ,fast}.lib``
     - timing model of func mode at each corner, with the view's SPEF
     - OpenROAD: in a wrapper with the func clocks and input budgets, pins and directions
       equal to the LEF's, link output delay ordered slow, typical, fast
   * - ``knifefish.{slow,typ,fast}.spef``
     - parasitics by the kit's OpenRCX rules, wire capacitance 12% above and below typical
     - OpenROAD: on the final database with the func SDC view, every net with a wire
       annotated (port slacks above)
   * - ``sdc/knifefish.{func,shift,capture,bist}.sdc``
     - the mode's constraints as read on the final database, clocks propagated
     - OpenROAD: clocks, worst paths, total negative slack and violating endpoints equal to
       those of the flow's own constraints
   * - ``knifefish.v``
     - final netlist, without fill, pad fillers, corners and bond pads
     - Yosys: against the kit's cells, 12 macros, ports equal to the LEF's signal pins
   * - ``knifefish.synth.v``
     - synthesized netlist
     - Yosys: as the final netlist

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make views-check`` on R09's final database, commit f5e2b5b
     - 52 of 52 checks passed
   * - ``make test-views-check``, the same views and commit
     - each of the six damaged copies in ``tests/cases/views_*.sh`` fails at its named check

Some of the hand-off was not checked. The views were written by running ``flow/views.tcl``
directly on R09's final database, not by ``make views``, whose stamped stages would rebuild
the chip. The GDS view is a copy of the file that passed R09's DRC and LVS and was not
checked again. The SPEF is the flow's own extraction, not sign-off's, and the Liberty
models carry func mode only. Every supply pin of the LEF also lists the core ring and
straps on TopMetal1 and TopMetal2, which are not bonding points. IOVDD and IOVSS were not
analysed for drop.

Of the 72 nets that carry no parasitics, 71 join a pad cell to its bond pad by abutment.
The other is the output of a repair buffer on a link_clk leaf net (``wire17751``,
``sg13g2_buf_16``, net ``net17750``) that drives nothing in R09's final netlist.

Open items
----------

Every miss of R09 is listed with its figure in ``signoff/pending`` and in the run records.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - bist link output setup
     - -3.03 ns slow, -1.28 ns typical, -0.31 ns fast, 17 of 18 outputs, under the former
       test budget. The constraints now give bist the interface budget, and no sign-off
       run has measured it.
     - R09
   * - shift output hold
     - -0.097 ns at fast, link_out_data[2] and [3]
     - R09
   * - slew, slow
     - 32 pins: 19 output bond pad pins (tdo 1.99 ns, link outputs 1.56 ns) against 1.0 ns,
       7 output pad inputs and 5 scan-out gates up to 1.69 ns, one SRAM A_DIN at 0.73 ns
     - R09
   * - slew, typical
     - 19 output bond pad pins, tdo 1.06 ns and link_out_data[0] 1.03 ns
     - R09
   * - capacitance
     - 10 SRAM A_DOUT pins at slow and 2 at typical, up to 78.1 fF against 64 fF
     - R09
   * - layout after the shift constraint change
     - R09's layout predates the narrower hold cut in shift, so the next build reruns from
       detailed placement, and the closing run's figures will replace those given here
     - R09
