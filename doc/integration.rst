Knifefish-DHP integration notes
===============================

Knifefish-DHP is a wire-bonded die with its own pad ring and seal ring. Four chips sit at
each end of a sensor module, across the module end, with the pixel bus on the south long
edge facing the readout chip and the link in and out on the north long edge facing the
flex. Clocks, reset and the test access port are on the west end, and the east end has no
pads. The chip is one flat level, ``knifefish``, and is handed over as the views listed
under "Hand-off views".

The design is not signed off. The current layout is a full build of the flow at the
133.3 MHz period, judged at two core speed grades. The figures in these notes are those of
its clean run R53, a build of commit 6df6261 in a fresh clone with an empty build folder
(final database sha256 44a131cd32ba). Its two sign-offs ran side by side on that build with
the kit's extra DRC rules, and ``make signoff-scripts`` ran the project scripts, which
measured the power of the readout load at each grade. Every check of both sign-offs other
than drc passed or stood open only on the bond pad slew rows that stand open in every
release (see "Open items"). The drc of ``knifefish`` failed when the front-end part of the
extra rules had not finished after sign-off's time-out, and that of ``knifefish-133`` was
stopped with its run by the machine's out-of-memory killer. The views were built and read
back on R53's build. Each figure names the run that made it.

Speed grades
------------

The same die is used at both grades. A module integrates it at one of them, which sets only
the rate of core_clk. Every other clock, the port timing, the pads and the outline are the
same at both.

.. list-table::
   :header-rows: 1

   * - grade
     - core_clk
     - sign-off configuration
     - SDC views
   * - 120 MHz
     - 8.333 ns, setup uncertainty 0.25 ns
     - ``knifefish``
     - ``sdc/knifefish.{func,shift,capture,bist}.sdc``
   * - 133.3 MHz
     - 7.5 ns, setup uncertainty 0.225 ns
     - ``knifefish-133``
     - ``sdc/knifefish-133.{func,shift,capture,bist}.sdc``

The two shift views hold the same constraints, since scan shift runs every functional clock
at 40 ns. The LEF, the Liberty and SPEF views and both netlists serve both grades. Times
that the chip counts in core cycles, such as the ROI wait limit, the soft-reset pulse and
the BIST run, are given at each grade in the interface manual (Knifefish-DHP interface,
section "Core speed grades"). The figures below that differ by grade are the core_clk setup
slack, the BIST power and its static drop, and the BIST cycle count that the testbench
measures.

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
the final database, here R13's. The pad ring is placed by the frozen outline script, and no
release since has moved a pad.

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
apart, and each has its own straps to the core ring. The IR figures below assume that all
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
     - 120 MHz or 133.3 MHz, by grade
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
each reset at the pins. The bench runs in the table are those of the locked testbench and,
after the semicolon, of the reset testbench (``knifefish_reset_tb``, ``make reset-bench``).
They pass under both configurations, the first in sign-off and the second at both core
periods (R53).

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
     - ``resets``; ``rst_n_cut``, ``rst_n_in_flight``
   * - core soft reset (SOFT_RESET bit 0)
     - ROI queue, read path, record in progress, counters and the three FIFOs, and the
       pixel domain with them. Both rings are marked empty.
     - any transfer that begins 1.0 us after the last byte of the SOFT_RESET packet
     - ``resets``, ``bist_pass``; ``reset_behind_reads``
   * - pixel soft reset (bit 1)
     - row in progress, pixel FIFO and aligned flag. The frame in progress is aborted and
       keeps its complete rows.
     - a pix_sof at the first pix_clk edge from 1.0 us after the last byte of the packet
     - ``resets``; ``pixel_reset_waiting``, ``pixel_reset_behind_reads``
   * - link soft reset (bit 2)
     - partial input packet and command FIFO. The record being sent is cut on a whole
       output cycle, and the link transmitter drops its remaining words as they come.
     - a packet that begins 1.0 us after the SOFT_RESET packet. The parser first waits
       for one cycle with link_in_valid low, so a packet in flight across the release is
       ignored.
     - ``link_reset``; ``link_cut``, ``link_reset_records``, ``link_reset_behind_reads``,
       ``link_in_flight``
   * - trst_n or Test-Logic-Reset
     - the TAP, which returns to IDCODE and leaves any test mode
     - TAP access after trst_n rises. No functional logic is reset and no BIST run starts.
     - ``bist_pass``

After a core or pixel soft reset and after a BIST run the aligned flag is clear, and every
ROI is answered with an expired record until FRAME_NEXT is written.

Port timing
-----------

The ports are held to the specification's budgets, which ``flow/sdc/ports.sdc`` applies
and sign-off checks. The budgets are the same at both grades. func and bist run the
interfaces at speed and take the interface budgets. Shift and capture allow 0 to 40% of
the period of the port's clock, which runs at 40 ns in shift. Delays count from the clock's
edge at its pad.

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
of 3% of the core period and 50 ps for hold.

.. list-table::
   :header-rows: 1

   * - signed-off item
     - result
     - run
   * - setup and hold in every mode, at each grade
     - met at every corner (sign-off's slack check, 78 of 78 items under each configuration)
     - R53
   * - port register skew from the mean, slow, over sign-off's port registers (for
       link_clk the 9 input registers; the output stages are judged by the DDR data checks)
     - pix_clk 0.132 ns and link_clk 0.309 ns against 0.5 and 0.6 ns, tck 0.604 ns
     - R53
   * - data checks at the DDR output multiplexers, 36 in each mode (``make ddr-checks``)
     - func, capture and bist setup 7.288 ns at slow, shift setup 16.687 ns at slow, hold
       0.173 ns at fast in every mode
     - R53

.. list-table:: Worst slack of each mode over the whole chip (ns)
   :header-rows: 1

   * - mode
     - setup at slow, typical, fast, 120 MHz
     - setup at slow, typical, fast, 133.3 MHz
     - hold at slow, typical, fast, both grades
   * - func and bist
     - 0.336, 0.303, 0.287
     - 0.336, 0.303, 0.287
     - 0.288, 0.172, 0.082
   * - capture
     - 0.562, 0.803, 0.787
     - 0.262, 0.803, 0.787
     - 0.288, 0.172, 0.094
   * - shift
     - 0.562, 2.903, 2.887
     - 0.562, 2.903, 2.887
     - 0.288, 0.172, 0.094

The slacks above and the port slacks below are those of R53's sign-off timing, on
sign-off's own extraction of the final database with 5% OCV, and include the port paths.
The pixel inputs at the scan heads set the setup slack of func and bist at both grades.
The worst core_clk path of those modes at slow keeps 0.342 ns at 133.3 MHz and 1.150 ns at
120 MHz (u_core.u_framer map_index[2] into out_word[17]). In capture at 133.3 MHz the
observation folds set the figure (u_core.u_frame_writer write_data[14] into
observe_register[6] of bank 11), because the observation flip-flops are clocked in scan
mode only. At slow, tdo sets the figure of shift at both grades and of capture at 120 MHz.
func and bist take the same port budgets and give the same port slacks, which are equal at
both grades.

.. list-table:: Port slacks in func and bist, R53 sign-off, both grades (ns)
   :header-rows: 1

   * - corner
     - pixel inputs setup
     - link inputs setup
     - link outputs setup, hold
     - tdo setup
   * - slow
     - 0.336
     - 6.077
     - 1.733, 0.805
     - 0.562
   * - typical
     - 0.303
     - 7.364
     - 3.130, 0.309
     - 3.074
   * - fast
     - 0.287
     - 8.033
     - 3.836, 0.082
     - 4.340

The worst pixel input setup is at a scan chain head (pix_data[6] to scan_head_6), on the
falling edge of pix_clk, and at every corner it is also the worst setup path of func and
bist. The worst link output hold is link_out_data[11] at the fast corner.
Sign-off's reports list five paths a clock, which hold no input hold path, so the input
hold slacks are not given here. Sign-off's hold check passed on every endpoint. In shift
the scan outputs on link_out_data[7:0] keep 0.211 ns of hold at fast (link_out_data[3])
against link_out_clk at its pad (R53). Two delay cells (``sg13g2_dlygate4sd3_1``) between
each chain's last flip-flop and its scan-out gate, added on the routed database, give that
hold. The strobe point is given in the test-mode description (Knifefish-DHP test modes,
section "Shift").

The Liberty views give the delays below at the board load of 5 pF. The forwarded clock has
edge arcs from link_clk like the data, so a module's timing takes the data against
link_out_clk from the two delays. They are those of abstract timing models, and so
estimates of the flat timing. No clock in these arcs changes with the grade. The table
gives the views of R53's build as read by ``make views-check``.

.. list-table::
   :header-rows: 1

   * - corner
     - link_clk to link_out_data and valid
     - link_clk to link_out_clk
     - tck to tdo
   * - slow
     - 7.709 to 9.380 ns
     - 6.015 to 6.825 ns
     - 6.141 ns
   * - typical
     - 4.528 to 5.760 ns
     - 3.473 to 4.169 ns
     - 3.738 ns
   * - fast
     - 2.966 to 3.926 ns
     - 2.260 to 2.839 ns
     - 2.534 ns

Power and static IR drop
------------------------

Sign-off measures power at the typical corner (1.20 V, 25 C) on the final netlist with
extracted parasitics, over the bench's own windows of each workload, and the static drop on
the core grid fed at the ten core supply bond pads. Each configuration runs the workload
at its own core period. The pads' own current is left out. ``make power-loads`` runs these
checks once for each load, and ``make signoff`` runs it under both configurations.

.. list-table::
   :header-rows: 1

   * - load
     - grade
     - power
     - of which pads
     - static drop
     - run
   * - BIST on all twelve macros
     - 120 MHz
     - 113.05 mW
     - 3.65 mW
     - VDD 0.26%, VSS 0.28% (3.38 mV)
     - R53
   * - BIST on all twelve macros
     - 133.3 MHz
     - 124.81 mW
     - 3.65 mW
     - VDD 0.29%, VSS 0.31% (3.74 mV)
     - R53
   * - full readout with extraction at link rate
     - 120 MHz
     - 57.93 mW (core 27.28 mW)
     - 30.65 mW
     - VDD 0.12%, VSS 0.12% (1.43 mV)
     - R53
   * - full readout with extraction at link rate
     - 133.3 MHz
     - 59.02 mW (core 28.37 mW)
     - 30.65 mW
     - VDD 0.12%, VSS 0.13% (1.51 mV)
     - R53

The core at full readout, pads aside, is held to 28.0 mW at 120 MHz and 31.0 mW at
133.3 MHz, and the chip with BIST on all macros to 115 mW and 127 mW. The readout rows come
from ``make power-loads`` under each configuration, which R53's ``make signoff-scripts`` ran
among the project scripts.

BIST is the heavier load, and it is heaviest at 133.3 MHz. The specification allows 2% per
rail at 1.25 times that load, which is 1.6% at the load itself. Static drop scales with
current, so at 1.25 times the BIST load the die drops 0.35% on VSS at 120 MHz and 0.39% at
133.3 MHz (R53). The drop between the module's supply and the bond pads adds to this, so
the module's share of the 2% is 1.61% at the current of the faster grade. Taken as core
current, 124.81 mW is about 104 mA at 1.20 V, and 130 mA at 1.25 times, which is about
26 mA for each VDD pad.

Test access
-----------

Production test uses the TAP (tck, tms, tdi, tdo, trst_n) and scan_en on the west edge.
Scan data enters on pix_data[7:0] and leaves on link_out_data[7:0], with core_clk, pix_clk
and link_clk driven in phase at 25 MHz at both grades. Memory BIST runs March SS on all
twelve macros in about 11,300 core cycles at the grade's core rate and reports through the
TAP. The sequences are in the test-mode description (Knifefish-DHP test modes).

On the module, trst_n held low keeps the TAP in Test-Logic-Reset with IDCODE loaded, which
is the func mode. scan_en is read only in scan mode and should be tied low. To run BIST on
the module, release trst_n and load MBIST_RUN through the TAP. A BIST run resets the frame
store and the numbering, as given under "Resets".

Hand-off views
--------------

``make views`` builds the views from the final database into ``build/knifefish/views``.
Each Liberty and SPEF corner and each SDC view is written in an OpenROAD session of its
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
     - timing model of func mode at each corner, with the view's SPEF, written with the
       func constraints at the flow's core period of 7.5 ns
     - OpenROAD: in a wrapper with the func clocks and input budgets, pins and directions
       equal to the LEF's, link output delay ordered slow, typical, fast
   * - ``knifefish.{slow,typ,fast}.spef``
     - parasitics by the kit's OpenRCX rules, wire capacitance 12% above and below typical
     - OpenROAD: on the final database with the func SDC view, every routed net
       annotated
   * - ``sdc/knifefish.{func,shift,capture,bist}.sdc`` and
       ``sdc/knifefish-133.{func,shift,capture,bist}.sdc``
     - the constraints of each mode at each grade as read on the final database, clocks
       propagated
     - OpenROAD: clocks, worst paths, total negative slack and violating endpoints equal to
       those of the flow's own constraints at the grade's core period, and core_clk's
       period and setup uncertainty equal to the grade's limits
   * - ``knifefish.v``
     - final netlist, without fill, pad fillers, corners and bond pads
     - Yosys: against the kit's cells, 12 macros, 93 pad cells, ports equal to the LEF's
       71 signal pins
   * - ``knifefish.synth.v``
     - synthesized netlist
     - Yosys: as the final netlist

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make views-check`` on R53's final database (sha256 44a131cd32ba), in a second
       clone of 6df6261 on R53's build
     - 72 of 72 checks passed, with the SDC views of both grades
   * - ``make test-views-check``, the same views
     - each of the seven damaged copies in ``tests/cases/views_*.sh`` fails at its named check
   * - ``make views-check`` on release 1.2's final database (sha256 6868ec2bc438), commit
       d37cfa0
     - 72 of 72 checks passed, with the SDC views of both grades
   * - ``make test-views-check``, the same views and commit
     - each of the seven damaged copies in ``tests/cases/views_*.sh`` fails at its named
       check, among them a 120 MHz SDC view under the 133 MHz name
   * - ``make views-check`` before the second grade, on the builds of R13, R16, R18 (a
       copy), R24, and release 1.3's views in R27 and R30
     - 52 of 52 checks passed each time

``make signoff`` does not write the views, so those of R53 were written by ``make views``
and read back by ``make views-check`` in a second clone on its build, with the damaged
cases, beside its sign-offs. Together with the scan observation and damaged scan shift
runs that followed in the same clone, this took 2,486 s. Some of the hand-off is not
checked by the read-back. The SPEF is the flow's own extraction, not sign-off's, and the
Liberty models carry func mode only. Every supply pin of the LEF also lists the core ring
and straps on TopMetal1 and TopMetal2, which are not bonding points. IOVDD and IOVSS were
not analysed for drop.

The 71 nets that carry no parasitics each join a pad cell to its bond pad by abutment. In
R53's final database every cell output drives a load except the 390 spare cell outputs,
which are open by design (``make check-dangling`` finds 0 of 42,581 cells).

Open items
----------

The rows of R53's sign-off that stand open under either configuration are the slew of the
19 output bond pad pins, at the slow and typical corners in every mode, and the drc run.
The slew rows stand in ``signoff/pending`` with a ``tool:`` reason for each configuration
and in the run records. The front-end part of the kit's extra DRC rules had not finished
after sign-off's 180-minute time-out under ``knifefish``, and every other part gave no
marker. A release run leaves the extra rules out at this size and does not accept the slew
rows. The release runs of R53's build, R54 under ``knifefish`` and R55 under
``knifefish-133``, failed on these rows alone, with 29 checks passed and their record
checks passed (23 of 23 each).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - output bond pad slew, slow
     - 19 pins against the core slew limit of 1.0 ns, tdo 2.075 ns and the link outputs
       1.563 ns, at both grades
     - R53
   * - output bond pad slew, typical
     - 19 pins against the core slew limit of 1.0 ns, tdo 1.081 ns and the link outputs
       1.026 ns, at both grades
     - R53

The bond pad pin is the board-facing node of its output pad. The sign-off command takes
the output pads' own pad pins under ``[[timing.macro_pin]]`` and holds them to the pads'
delay tables, but it will not take the bond pad pins, because the kit's bond pad is a
COVER cell, so it judges them by the core limit. ``make bondpad-slew`` stands in for
these rows. It requires each bond pad pin's slew to be at most that of its pad's listed
pin, with the pad inside its tables. In R53 it passed for all 19 output pads at slow,
typical and fast, and its failing case, a board of 20 pF, failed as it must.

.. list-table:: make bondpad-slew on R53, 5 pF load (tdo 5.25 pF at slow, 5.24 pF otherwise)
   :header-rows: 1

   * - corner
     - link outputs, pad pin and bond pad
     - tdo, pad pin and bond pad
   * - slow
     - 2.084, 1.563 ns
     - 2.766, 2.075 ns
   * - typical
     - 1.368, 1.026 ns
     - 1.441, 1.081 ns
   * - fast
     - 0.978, 0.734 ns
     - 1.014, 0.760 ns
