Knifefish-DHP specification
===========================

Knifefish-DHP is the region-of-interest data-handling chip of a DEPFET pixel vertex
detector. It stores the frames of one readout chip and returns the regions of interest
(ROIs) that the trigger system asks for. The detector carries 160 of these chips, four at
each end of a sensor module. Each chip serves 32 columns by 768 rows of 8-bit pixels.

Rows arrive on a 32-bit pixel bus at 100 MHz and are written into a frame store of twelve
512x64 SRAMs. ROI requests arrive later on an 8-bit, 50 MHz link, wait in a queue, and are
answered by ROI records with CRC-32 on a 16-bit DDR output. The chip is one flat level,
``knifefish``, with its pad ring, in IHP SG13G2. One layout is signed at two core speed
grades, 120 MHz and 133.3 MHz (section "Core speed grades"). Everything seen at the pins is
given in the interface manual (Knifefish-DHP interface), which this specification does not
repeat.

Rates
-----

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - row
     - 256 bits, 8 beats, 80 ns
     - 32 columns x 8 bits on 32 bits at 100 MHz
   * - row period
     - 9.6 core cycles at 120 MHz, 10.7 at 133.3 MHz
     - 80 ns over the core period
   * - frame
     - 768 rows, 61.44 us, 7,373 core cycles at 120 MHz, 8,192 at 133.3 MHz
     -
   * - store writes
     - 4 words per row, 42% of core cycles at 120 MHz, 37.5% at 133.3 MHz
     - one bank of one ring at a time
   * - extractor peak
     - one 64-bit word per core cycle, 7.68 Gb/s at 120 MHz, 8.53 Gb/s at 133.3 MHz
     - one read per cycle
   * - output link
     - 32 bits per link cycle, 1.6 Gb/s
     - 16 bits on each edge of 50 MHz

The output link limits a sustained readout whenever an ROI selects at least 1.67 bytes per
word read at 120 MHz (200 MB/s over 120 M reads per second), or 1.5 bytes at 133.3 MHz.
ROIs that select fewer, such as one column or two columns that straddle a word boundary,
are limited by the extractor. A record costs one marker cycle on the link in addition to
its words.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - pixel_receiver
     - pix_clk
     - input registers, row assembly into four 64-bit words, row counting, overrun and short frames
   * - async_fifo
     - two
     - Gray-pointer FIFO: pixel words (pixel to core), commands (link to core), record words (core to link)
   * - frame_writer
     - core_clk
     - frame numbers, ring state, bank and address of each word, write pointer
   * - link_receiver
     - link_clk
     - packet parser: ROI, register write, register read, malformed packets, SOFT_RESET writes
   * - command_decoder
     - core_clk
     - ROI push or drop, register writes, register read requests
   * - register_file
     - core_clk
     - control and status registers, soft-reset pulses, the aligned flag
   * - roi_queue
     - core_clk
     - ROI descriptors, depth ROI_QUEUE_DEPTH
   * - extractor
     - core_clk
     - resolution at the queue head, rectangle walk, one word address per cycle
   * - hazard_unit
     - core_clk
     - bank grant with the write first, read validity, stall
   * - sram_bank (12)
     - core_clk
     - macro wrapper: port mux, read capture register, BIST compare, observation register
   * - read_mux
     - core_clk
     - bank mux of the twelve captured words
   * - column_packer
     - core_clk
     - column select, byte packing, row staging and commit
   * - output_fifo
     - core_clk
     - packed words and row marks for the framer
   * - framer
     - core_clk
     - header, payload, row map, CRC-32 (crc32)
   * - link_transmitter
     - link_clk
     - record marker, 32-bit words to two 16-bit DDR beats, forwarded link_out_clk
   * - mbist
     - core_clk
     - March SS on all twelve macros through their BIST ports
   * - tap_controller
     - tck
     - IEEE 1149.1 state machine, instruction register, BYPASS, IDCODE, mode and BIST registers
   * - test_control
     - none
     - scan-mode muxes, reset bypass, pad sharing, mode synchronizer

Every SRAM sits in ``sram_bank``, every clock gate in ``clock_gate`` (kit cell
sg13g2_slgcp_1), every synchronizer in ``sync_cell`` or ``reset_sync`` and every DDR
output in ``ddr_output``.

Frame store
-----------

Frame n is written into ring n mod 2. Ring 0 is banks 0 to 5 and ring 1 is banks 6 to 11.
Row r goes to bank r mod 6 of its ring at address 4(r div 6) + k, where word k holds
columns 8k to 8k+7 and byte j of the word is column 8k+j. A bank holds 128 rows, so a ring
holds exactly one frame. Counters, not dividers, track r mod 6 and r div 6.

For each ring the frame writer keeps the frame number it holds, its count of complete
rows and whether the frame ended complete, short or aborted. For the ring being written it
also keeps the previous frame's number and its count of complete rows, and the write
pointer (row, word). Frame numbers are 8 bits and are compared modulo 256.

A row is complete when its word 3 has been written. A pix_sof before row 768 ends a short
frame, and a rising pixel reset aborts the frame being written. In both cases the count of
complete rows stands and the other rows are lost. Beats beyond row 767 are dropped and
flagged, never written, so a long frame cannot wrap onto row 0.

Read pipeline
-------------

One stage per core cycle:

1. address register (extractor)
2. grant, validity check and macro enable (hazard_unit)
3. SRAM access, captured at the macro (sram_bank)
4. read bus and bank mux (read_mux)
5. column select (column_packer)
6. pack and row commit (column_packer)
7. output FIFO write (output_fifo)

From the address of a row's last word to that row's entry in the output FIFO the latency is
at most 8 core cycles without contention. The column packer stalls the extractor early
enough that every read in flight finds room.

ROI resolution and read validity
--------------------------------

At the head of the queue the extractor resolves the ROI once, to decide whether to start,
by the table in the interface manual (section "ROI requests"). A walk can outlive its frame
(a link-limited walk of a full frame takes 123 us, two frame periods), so validity is
decided again for every read, in its grant cycle, by the rule of the interface manual
(section "Walk and lost rows"). The rule keeps the previous frame's count of complete rows,
so a short or aborted frame whose ring is being overwritten still reads its missing rows
as lost.

An ROI that waits for its frame is resolved again when a frame ends, is cut short or is
aborted by a pixel reset, and the wait limit releases it at the latest. The limit is 16,400
core cycles from the cycle in which the ROI is first resolved to wait to the cycle in which
its record is requested, which is 136.7 us at 120 MHz and 123.0 us at 133.3 MHz. It must be
at least two frame periods (122.88 us) at both grades, because an ROI for the frame after
the one arriving can wait that long for its frame to end. The 120 ns above two frame periods
at 133.3 MHz cover three cycles of synchronizer quantization and about 790 ppm of pix_clk
running slow against core_clk. The extractor's WAIT_LAST is 16,398, two less than the limit,
because its 15-bit wait counter starts from zero at the end of the decision cycle and the
record is requested at the edge after the counter reaches WAIT_LAST. The ROI is then walked with the wait-limit flag, and each of its reads is checked
by the validity rule as in any other walk.

In every cycle the hazard unit takes at most one write and one read. The write always
gets its bank in the cycle it asks, and a read of the same bank stalls. A read that is not
valid is not performed. The column packer stages one row until its last read has been
granted and then commits either its bytes or, for a lost row, zero bytes of the same
count, so the marks are exact and a record's length follows from its header.

Protocol models
---------------

The frame store's read protocol is checked in two Murphi models. The message model (``model/murphi/store_messages.m``) holds the frame
writer, the ring table, ROI resolution at the queue head, the per-read validity
check and the record back end as separate processes that exchange messages. A
message that arrives in a state that does not expect it is an error. The
pipeline model (``model/murphi/store_pipeline.m``) advances the grant, stall and
mark pipeline one core cycle per rule, with frame start, row word write and
pixel reset as the writer's action in that cycle.

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with four threads. A model fails when it reports an
error, when rumur or the compiler is missing, or when it runs longer than 300 s.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - message
     - 2 rings, 2 rows of 2 words, frame numbers modulo 4, one ROI in flight,
       one frame start during a walk
     - 983,352
     - 18 s
   * - pipeline
     - 2 rings of 2 banks, 4 rows of 2 words (row r in bank r mod 2), frame
       numbers modulo 6, one ROI walk, two frame starts during a walk
     - 637,757
     - 15 s

Both models store a state with the next frame number at 0, because renumbering
every frame by one and swapping the rings gives an equivalent state. Each word
of the store carries a checker tag (written by its ring's current frame, by the
frame before it, or older), so a read can be judged without the frame number
coming round.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - a row committed as valid holds only words written by the ROI's frame
   * - exact marks
     - a row is committed as lost exactly when one of its reads was lost in its
       grant cycle
   * - order
     - read results reach the column packer in row and word order of the walk,
       inside an open record, after its record command
   * - stall bound
     - a read waits no more consecutive cycles than a row has words
   * - answer
     - from every state a waiting or walking ROI is answered, also after the pixel
       stream stops for good (message model)
   * - no needless wait
     - an ROI never waits for a frame that its ring holds and is not writing
       (message model)

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL follows these rules, which the models needed and which complete the
interface manual's sections on ROI requests and lost rows.

* An ROI waits when (frame − F) mod 256 is 0 to 127, where F is the frame being
  written or, when none is, the number that the next pix_sof will take. A frame
  that has ended, complete, short or aborted, is resolved at once. Measuring the
  distance from the last frame started, as a first draft of the interface
  manual did, makes an ROI for a frame that has just ended wait for the next
  frame or for the wait limit.
* When frame n starts in ring n mod 2, the ring's frame number and written-row
  count are copied to its previous-frame entry before the ring is cleared. A
  ring that held nothing leaves the entry empty, and every read of that ring is
  then lost while it is written.
* A short frame keeps its complete rows as its written-row count. A pixel reset
  does the same for the frame it aborts. A row that was partly written is not
  counted, although its written words have already replaced the older frame's.
* Row r has been begun once the write pointer is past (r, word 0). With the
  pointer at (r, 0) the row is not begun, and the write of that word in the same
  cycle stalls any read of the bank.
* The grant cycle uses the registered ring table and write pointer. They are
  updated at the clock edge that performs the write they record, and a frame
  start changes the ring table at the edge that writes row 0, word 0 of the new
  frame.
* Reads of a frame that is still being written are lost, also for rows already
  written. This happens only to a walk started by the wait limit.
* A waiting ROI is resolved again after every frame end, short end and pixel
  reset, with the ring table after that event. After a pixel reset it is
  answered with an expired record with the unaligned flag set. A walk in
  progress goes on and its reads are checked as usual.
* The framer takes a record command before the extractor issues the first read
  of that record.
* A core reset and a BIST run reset the address register, every read in flight,
  the column packer's staged row, the output FIFO and the framer together with
  the frame writer and ring table.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has no ROI queue, dropped ROIs, register reads, overrun beats,
link reset or read_stall. It writes FRAME_NEXT only with the next number or the
one after it. The wait limit may expire at any time, which includes its real
length of 16,400 cycles. Of the error cases only a reversed row range is sent.

The pipeline model starts a walk for any frame number without resolution, which
includes walks started by the wait limit. It has no FRAME_NEXT writes, aligned
flag or read_stall. The SRAM access, capture register, bank mux and column select
are one stage, and a row is committed as a whole rather than as packed bytes.
The writer may write in every cycle, more often than the 42% of cycles that the
pixel rate allows.

Both models keep the writer from starting a frame whose successor number is
still held by its ring, and limit the frame starts during one walk. In the chip
either takes 256 frames (15.7 ms), far longer than a wait and a walk together.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule above was removed in turn, and the checker then gave the
counterexample below. Each one is a testbench case, in the bench run named in the last
column.

.. list-table::
   :header-rows: 1

   * - rule removed
     - counterexample
     - test
     - bench run
   * - previous frame's written-row count
     - frame 0 and frame 1 end short with no rows and frame 2 starts in ring 0.
       An ROI for frame 0 row 0 is read before the writer reaches row 0, and the
       older contents go out as valid.
     - frame n cut short at row 500 by pix_sof (and again aborted by a pixel soft
       reset at row 500, then FRAME_NEXT written), frame n+1 full, then an ROI for
       frame n rows 490 to 520 issued just after the pix_sof of frame n+2. Rows
       490 to 499 are valid and rows 500 to 520 are lost.
     - ``frames`` (short frame, ring rewritten), ``resets`` (aborted frame)
   * - validity in the grant cycle (decided at the address register instead)
     - frame 0 ends short with one row, frame 1 starts and the read of frame 0
       row 0 is registered. In the next cycle frame 2 starts and writes row 0,
       word 0 of ring 0, so the read stalls. In the cycle after, it is granted
       and returns frame 2's word as frame 0.
     - walks of frame n whose start is swept over 200 cycles around the pix_sof
       of frame n+2, so that reads meet the writer's first word of a row on
       their bank. Every valid row must equal frame n.
     - ``grant_sweep`` (walk across the rewriting writer)
   * - per-read frame check (ring and mode fixed at the queue head, the plan
       before review)
     - a walk of frame 0, held short in ring 0, starts. Frame 2 starts and writes
       row 0 of ring 0, and the stalled read of row 0 is then granted as valid
       and returns frame 2's word.
     - a free walk of frame n overtaken by the writer of frame n+2, and a walk
       of frame n under the hazard while frame n+2 completes and n+3 starts.
       Rows the writer has begun are lost.
     - ``boundary`` (free walk overtaken, walk across frame end)
   * - resolution from the frame number that FRAME_NEXT gives
     - frame 0 starts and is aborted by a pixel reset, FRAME_NEXT is written, an
       ROI for frame 0 waits although ring 0 holds it
     - frame n completes and the pixel bus stays idle. An ROI for frame n gets
       a data record at once, without the wait-limit flag. The same after a frame
       aborted by a pixel reset and a write of FRAME_NEXT.
     - ``sweep`` (ROI just after the frame end), ``grant_sweep`` (aborted frame on an
       idle bus)
   * - wait limit
     - an ROI for the next frame waits, the pixel stream stops, the ROI is never
       answered
     - an ROI for frame n+1 with the pixel bus stopped after frame n is answered
       within 16,400 core cycles with the wait-limit flag and every row lost
     - ``frames`` (stopped frame)
   * - read path held in reset with the writer
     - a read is in flight when a core reset or BIST run starts, and it reaches
       the column packer with no record open
     - a BIST run entered during a walk with reads in flight, then a frame
       written after exit and an ROI for it. The record is correct and nothing
       of the cut record follows it.
     - ``bist_traffic`` (frame written after BIST), ``resets`` (record cut by core
       reset)

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - core_clk
     - pad, west
     - 8.333 ns (120 MHz grade) or 7.5 ns (133.3 MHz grade)
   * - pix_clk
     - forwarded, pad in the pixel bus
     - 10 ns
   * - link_clk
     - pad in the link-in bus
     - 20 ns
   * - link_out_clk
     - generated from link_clk on its output pad
     - 20 ns
   * - tck
     - pad, west
     - 100 ns

All four sources are asynchronous. Words cross in the three async FIFOs and levels through
two-flop synchronizers. Gray pointers are bounded by set_max_delay -ignore_clock_latency at
the smaller of the two periods, with set_false_path -hold. Test modes cross from the TAP as
levels, never as toggles, so that a reset of either side alone cannot start a mode. BIST
status is read by the TAP only after its done flag has been synchronized.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - resets
   * - core_por_n
     - rst_n
     - soft-reset pulse generator, aligned flag, mbist, BIST side of the banks, core side of
       the three FIFOs
   * - core_reset_n
     - rst_n or core soft reset
     - register file, command decoder
   * - core_func_reset_n
     - core_reset_n, bist mode or A_BIST_EN
     - frame writer, ROI queue, extractor, hazard unit, banks, read mux, column packer, output FIFO, framer
   * - pixel_por_n
     - rst_n
     - pixel side of the pixel FIFO, pixel soft-reset synchronizer
   * - pixel_reset_n
     - rst_n, pixel or core soft reset
     - pixel receiver
   * - link_por_n
     - rst_n
     - link side of the command and record FIFOs, link soft-reset synchronizer, SOFT_RESET
       writes in the link receiver
   * - link_reset_n
     - rst_n or link soft reset
     - link receiver, link transmitter
   * - trst_n
     - pad or Test-Logic-Reset
     - TAP

Each reset asserts asynchronously and releases through a ``reset_sync`` in its own clock,
and no reset reaches a domain other than its own. A soft reset is a self-clearing pulse of
32 core cycles, which covers at least eight cycles of the slowest functional clock, so a
link reset cannot hold the link that would clear it. The pixel and link pulses pass a
two-flop synchronizer in their own clock before they assert. A SOFT_RESET write is taken
from the link receiver beside the command FIFO, as a toggle and the domains it sets, so it
never waits behind a held register read.

Only rst_n clears an async FIFO directly, on both sides at once. A soft reset of either side
flushes it instead. The flush is a level in that side's clock, and a four-phase handshake
carries it to the other side. Each side clears its own pointer on its own clock while the
other side is frozen, and a frozen side reads empty or full. A side stays frozen for two
cycles after the handshake, until its synchronizers hold the other pointer again. Thus no
pointer jumps under a synchronizer whose output is in use. A link reset does not flush the
record FIFO. The link transmitter drops the words up to the next record start instead, so
that only the record on the link is cut. Its beat registers and the DDR stage have no
reset: the logic in front of them is cleared, so a reset falls between two output cycles
and the forwarded clock keeps running. What each reset does at the pins is given in the
interface manual (section "Resets").

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - selected by
     - clocks
   * - func
     - TAP in IDCODE, BYPASS or another functional instruction
     - as above
   * - shift
     - TAP SCAN_MODE, scan_en high
     - core_clk, pix_clk and link_clk at 40 ns from their pads, tck 100 ns
   * - capture
     - TAP SCAN_MODE, scan_en low
     - functional periods
   * - bist
     - TAP MBIST_RUN or MBIST_STATUS
     - core_clk at the grade's period, tck 100 ns

Each mode is a level that the TAP holds while its instruction is in the instruction
register, and that trst_n and Test-Logic-Reset clear. The core synchronizes it. On entering
bist the frame writer, ROI queue, extractor, read path and framer are held in reset, every
functional A_MEN is low, at least one idle cycle lies on each side of every A_BIST_EN
change, and a run starts on the rising edge of the synchronized level. On leaving bist both
rings are empty and the writer starts again at the next pix_sof, since March SS leaves
zeros in every word.

Full scan covers every flip-flop outside the tck domain (the TAP, the BIST status crossing
and its reset synchronizer) in eight chains, stitched in placement order after global
placement, with chain lengths within 10 flops. Scan inputs share pix_data[7:0] and scan
outputs share link_out_data[7:0] after the DDR mux. A lockup latch is placed where a chain
passes from one clock to another on the same edge, and a flop on the falling edge of
pix_clk heads each chain. The heads take pix_data[7:0] like the pixel receiver, so each
head's clock inverter hangs on the pix_clk tree at the net whose falling arrival brings the
head nearest the mean arrival of the pix_clk port registers. In scan mode rst_n drives the asynchronous resets directly and
scan_en drives every clock gate's test enable.

Scan observes flip-flops only, and BIST drives the macros through their BIST pins. To
reach the functional macro inputs as well, each ``sram_bank`` captures XOR trees of its
A_DIN, A_ADDR, A_MEN, A_WEN and A_REN pins in eight observation flip-flops, which are in
the scan chains and are clocked only in scan mode. A stuck functional input of a macro
therefore shows in capture.

``mbist`` runs March SS from "March SS: A Test for All Static Simple RAM Faults" (section
4.2), one operation per core cycle on all twelve macros with solid backgrounds, which is
22 x 512 = 11,264 cycles plus the A_BIST_EN guard cycles and the pipeline. Each
``sram_bank`` compares its captured word with the expected one. The first failure in time
is kept, with the lowest bank index among banks failing in that cycle, its address and its
operation.

Floorplan
---------

From the die edge inward lie the seal-ring offset (70 um), the bond pads (70 um), the pad
cells (180 um) and a margin of 30 um for the core ring. Utilization is standard cells and
macros over the core, measured on the routed database after scan replacement, ties, clock
tree and repair. The core was sized from the synthesized cell area, grown by 1.15 to
placement and by 1.16 more to the routed database (the growth measured in the first routed
pass), for 52%. The twelve macros take 1.80 mm2 (784.48 x 191.34 um each). Since RTL
freeze the outline is fixed: die, core and every pad position stand in
``flow/outline.tcl``, taken from the floorplan of run R09, because the pad order is an
interface of chip integration. The floorplan check holds the database to it.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 6,761 x 1,587 um
   * - core
     - 6,060 x 884.5 um
   * - channel between the macro rows
     - 502 um
   * - centre gap in each row
     - 500 um
   * - pads
     - 71 signal, 5 VDD, 5 VSS, 6 IOVDD, 6 IOVSS

The pad order is in ``doc/pad_order.csv``, written from the final database. Signal and I/O
supply pads keep their order at a pitch of 100 um, centred on each edge. The five core supply
pads of a long edge are centred instead on equal fifths of the core's length (near x = 956,
2,169, 3,381, 4,594 and 5,806 um), VDD first on the south edge and VSS first on the north, and
one that falls among the signal pads takes the nearest slot of their pitch. Each net
therefore has a pad every fifth of the core on alternate edges, and each core end lies a
tenth of the core (about 600 um) from a pad of each net.

The macros form two rows along the long edges: ring 1 (banks 6 to 11) on the north edge in
orientation R0 and ring 0 (banks 0 to 5) on the south edge in MX, so that every pin edge
faces the central channel. Each row has three macros west and three east of a central gap
through which the pixel bus enters from the south and the link buses from the north. Along
each macro's pin edge lie its port mux, capture register and BIST compare. The hazard unit,
read mux, extractor, packer, output FIFO and framer sit at the channel's centre, so no read
bus is longer than half the core. The pixel receiver and frame writer sit at the south gap,
the link units and ROI queue at the north gap, and the TAP, clock entry and reset logic at
the west end.

Each bank's registers at the macro pins are fixed before placement in the six rows beyond
the keep-out, each at the free place nearest its pin, the read data capture registers
first and at their own A_DOUT pins. The rest of the bank's wrapper (port mux, BIST compare
and observation logic) is kept in an exclusive region along the pin edge, as wide as the
macro and deep enough for the wrapper at half density (eight rows).

The link output stage is fixed beside the pads. For each of the 18 forwarded outputs, the
two beat registers, the mux, the delay cells and, on link_out_data[7:0], the scan-out gates
stand in one row behind a buf_8 that drives the pad wire. No signal layer crosses a macro
upright (Metal4 is blocked over it and Metal5 runs horizontal), so a pad above the north
row is reached through a gap beside the macros. The floorplan script takes for each output
the nearest rows by way of the gaps: the top rows of the centre gap for link_out_data[15:8],
link_out_valid and link_out_clk, and the channel below the 20 um gaps between banks 9, 10
and 11 for link_out_data[7:0]. Each scan chain ends on the rising-edge beat register of its
own scan output, so scan data leaves from the stage like the forwarded clock. Two delay
cells (sg13g2_dlygate4sd3_1) stand between each chain's last flop and its scan-out gate,
because in shift the scan data changes on the edge at which the forwarded clock rises, and
the output pad falls about 0.44 ns sooner than it rises at the fast corner. They are added
on the routed database, ahead of the last ECO round.

The core ring is on TopMetal1 and TopMetal2, with TopMetal1 vertical and TopMetal2
horizontal straps over the core, Metal5 straps across each macro's Metal4 supply pins, and
Metal1 rails. Signals stay on Metal1 to Metal5.

The ring meets the pad rows of the short edges along their length, but it would meet the long
edges only at the corners, through the pad cells' own supply bus (TopMetal1, 18 um wide).
Each core supply pad on a long edge therefore has its own strap to the ring. A VDD pad joins
the outer ring with two TopMetal2 straps of 29.5 um, 6 um apart, across its TopMetal2 pin
(65 um). A VSS pad joins the inner ring with TopMetal1 straps that leave its bus, pass under
the VDD ring clear of the core straps by 3 um, and land on the ring through TopVia2 arrays.
No strap is wider than 29.5 um: the kit's slit rules (Slt.c) require slits in metal wider
than 30 um, so a wider span is drawn as straps at least 5 um apart. The macro grid's halo is 2 um
narrower than the placement keep-out, so that the rails along the keep-out keep their vias to
the TopMetal1 straps. At the BIST load of the routed R06 database (116 mW at 1.2 V) the static
drop is 0.30% on VDD and 0.33% on VSS with this grid, against 3.70% and 5.79% with the ring
fed from the corners. Sign-off measured 0.31% on the routed R13 database at its BIST load of
120.3 mW, and 0.16% at the full readout (66.6 mW).

Spare cells
-----------

The base layers carry spare cells, so that a late functional change can be made in the
metal layers alone. They are placed after global placement by ``flow/spares.tcl``, with the
settings under ``spare`` in ``flow/config.tcl``, and are fixed once legalized.

Each cluster holds the cells that one small change of this design needs. The likely changes
are a register field or status bit, a counter or compare condition, a state machine
transition, a mux select, and an output's polarity or enable.

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - sg13g2_inv_2
     - 2
     - polarity of an output or enable, the inverted input of a compare
   * - sg13g2_nand2_1
     - 2
     - an added term of an enable or a decoded state
   * - sg13g2_nor2_1
     - 2
     - an added term of a clear or hold condition
   * - sg13g2_a21oi_1
     - 1
     - a next-state term with a priority input
   * - sg13g2_o21ai_1
     - 1
     - a compare condition qualified by a valid
   * - sg13g2_mux2_1
     - 1
     - a changed select, or a field taken from another source
   * - sg13g2_xor2_1
     - 1
     - one bit of an equality compare, or a programmable polarity
   * - sg13g2_buf_2
     - 1
     - a repeater on a new wire longer than about 300 um
   * - sg13g2_sdfrbpq_1
     - 2
     - a status bit or a state bit, with asynchronous reset
   * - sg13g2_tielo
     - 4
     - tie of the 32 inputs, at the kit's fanout of 8

A cluster has 13 spare cells. A register field of two bits with its decode uses about half
a cluster, and a state transition with a new condition uses the gates of one cluster and
none of its flops, so one cluster serves one change and two neighbouring clusters serve the
largest change expected. The customary budget of 1 to 2% of the standard cells (29,115 in
release 1.1) is 290 to 580 cells. Thirty clusters give 390 spare cells (1.3%) and 120 ties,
about 7,800 um2 or 0.3 points of utilization.

Three clusters stand at the registers nearest the pads of each port group (pixel bus on the
south edge, link buses on the north edge, clock, reset and test ports on the west edge). The
other 27 are seeded farthest first from the register positions after global placement,
then each is moved to the centre of its registers' Manhattan extent until the longest reach
no longer shrinks, and then a quarter of the way to the mean of its registers on each pass
while the reach stays within 350 um. Clusters therefore sit along the channel where the
units' registers are, and more closely where registers are dense. Every register lies
within 350 um (Manhattan) of a cluster centre; the stage stops with an error otherwise. On
the 1.1 netlist the reach was 300 um after the extent passes and 346 um after the density
passes. In release 1.2's final database (run R24) the farthest register lies 343 um from
the mean position of its nearest cluster's cells. The macro keep-outs are hard blockages
and the pad ring lies outside the rows, so detailed placement puts no spare cell in
either.

Every spare input is tied low through its cluster's tie cells, and every output is left
unconnected. The spare cells, their ties and their tie nets are dont_touch, and all are
FIRM after detailed placement, so that neither repair nor the tree builder moves them.
Their supply pins are joined before dont_touch is set, because global_connect passes over
dont_touch cells. The spare flops are not dont_touch, because the tree builder stops on a dont_touch flop
(ODB-0370). Their clock, reset, data, scan data and scan enable pins are tied low, so the
tree leaves them out and they are held in reset. The scan shift simulation and the chain map
count an unused spare flop apart from the chains, count a used one that is stitched into a
chain as a chain element, and fail on a spare flop that is clocked but not stitched.

A spare flop that a change uses is a scan flop, so the change can stitch it into the nearest
chain in metal: the flop's scan data input takes the previous chain element's output, the
next element's scan data input takes the flop's output, and its scan enable joins the
nearest scan_en buffer. That chain grows by one flop, which the balance of 10 flops allows,
and the scan patterns are regenerated. A used flop left out of the chains has its output
observed only through the logic it feeds, and its stuck-at faults on the data side are not
covered by scan.

Using a spare means cutting its inputs from the tie net in metal and wiring them to the
logic. The map of every spare cell, with its position, the unit whose registers are nearest
and the release that took it into use, is generated from the final database into
``doc/spare_cells.csv`` by ``scripts/spare_map.tcl``. ``make check-spares`` holds a database
of a given release (``SPARE_RELEASE``) to that map and to this plan: every spare present with
its cell and position, each cluster complete, the spares that the map marks for that release
or an earlier one wired to logic and every other spare with its inputs on a tie of its own
cluster and its output open, supplies joined, cells fixed with dont_touch as above, none in
a macro keep-out or outside the core, and every register within 350 um of a cluster. A
spare in use that the map does not mark fails the check.

Worked examples
~~~~~~~~~~~~~~~

The two changes below were worked through the map of release 1.2. Distances are Manhattan,
between cell centres of the final database, and are the length of each new wire before
routing detours.

A sticky frame overrun flag in bit 16 of ``ROI_DROPPED``, whose upper half reads zero. The
flag is set by the frame writer's ``frame_overrun`` pulse and cleared only by reset. Bit 16
of the register read data is a NAND of two select terms
(``register_read_data[16]_sg13g2_nand2_1_Y``, 16 um from its load, the read request
register of the command decoder). The flag is added as a third term, with the select that
already takes ``roi_dropped_count[0]`` into bit 0. Cluster 12 is the nearest, 169 um from
the read data gate, and one cluster holds the whole change.

.. list-table:: Sticky overrun flag
   :header-rows: 1

   * - spare
     - function
     - new wires
   * - spare_12_sdfrbpq_1_0
     - the flag, on core_clk with the register file's reset
     - CLK to the leaf clkbuf_leaf_14_core_clk_core_regs (six loads), 145 um; RESET_B to the
       reset buffer fanout9123, 147 um
   * - spare_12_nor2_1_0
     - NOR of the flag and ``frame_overrun``
     - from the frame overrun register's Q, 331 um; from the flag, 31 um
   * - spare_12_inv_2_0
     - the flag's next state (flag or overrun)
     - 19 um from the NOR, 42 um to the flag's D
   * - spare_12_nand2_1_0
     - the new select term, low when ``ROI_DROPPED`` is read and the flag is set
     - from the flag, 38 um; from the select net9249 (nearest pin 218 um)
   * - spare_12_inv_2_1
     - the old bit 16, inverted
     - from the old NAND's output, 138 um
   * - spare_12_nand2_1_1
     - the new bit 16
     - 13 and 15 um from the two inputs in the cluster, 129 um to the read request register

The old NAND's output is cut from its load and drives only the inverter. The new wire from
the frame overrun register is the longest, at 331 um, but it carries a registered pulse
with a whole core_clk cycle and one load, so the cluster's buffer is not needed. The flag
is a scan flop and is stitched into the chain of its nearest neighbour as described above.
After the change the register read path and the flag's inputs must be timed again at the
slow corner in func and capture mode, and the register description gains the bit.

An inverted link_out_valid. The valid bit leaves the DDR output stage through
``u_ddr_data.gen_bit[16].u_mux`` and two delay cells (``gen_delayed.gen_bit[16]``) to its
pad. An inverter between the mux and the first delay cell inverts it. In reset both stage
registers are low, so the inverted pin is high, which is idle for an active-low valid.

.. list-table:: Inverted link_out_valid
   :header-rows: 1

   * - spare
     - function
     - new wires
   * - spare_1_inv_2_0
     - inverts the mux output
     - from the mux, 117 um; to the first delay cell, 113 um

The change adds the inverter's delay and about 230 um of wire to link_out_valid alone,
which moves it against link_out_clk at the pad. ``make ddr-checks`` and the sign-off's
output timing at both corners must therefore be run on the changed database. If the data
checks lose margin, the cluster's buffer (spare_1_buf_2_0) can delay link_out_clk by about
as much.

Release 1.3: two STATUS bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds STATUS bit 5 (waiting) and bit 6 (wait limit seen) with six spares of
cluster 19, by the ECO stage ``eco/status_bits.tcl`` on release 1.2's final database. In
release 1.2 both bits read 0, so the read data of bits 5 and 6 is 0 whenever STATUS is
read. Each new term is therefore added on the STATUS select, which already exists as
net9610 (register address 0x04, behind the buffer wire9611, two loads). Bit 5 takes the
extractor's ``waited`` register through a mux. Bit 6 is a spare flop, set by the record's
wait-limit flag (``record_flags[1]``, high from the wait-limit decision until the next ROI is
resolved) and cleared by the core reset, read through an AND-OR term. Cluster 19 is the
nearest cluster to the read request registers (117 and 129 um) and to the extractor's
registers (180 to 243 um), so one cluster holds the change.

.. list-table:: STATUS bits 5 and 6
   :header-rows: 1

   * - spare
     - function
     - inputs and output
   * - spare_19_mux2_1_0
     - new bit 5: STATUS select ? ``waited`` : old bit 5
     - S on net9610, A0 on the old bit 5 net, A1 on ``u_core.u_extractor.waited``, X to the D
       pin of ``read_request_data[5]_reg``
   * - spare_19_a21oi_1_0, spare_19_inv_2_0
     - new bit 6: old bit 6 or (STATUS select and the flag)
     - A1 on net9610, A2 on the flag, B1 on the old bit 6 net; the inverter drives the D pin
       of ``read_request_data[6]_reg``
   * - spare_19_nor2_1_0, spare_19_inv_2_1
     - the flag's next state, flag or ``record_flags[1]``
     - NOR of the flag and ``u_core.record_flags[1]``, inverted into the flop's D
   * - spare_19_sdfrbpq_1_0
     - the flag ``u_core.u_register_file.wait_limit_seen``
     - CLK on the ungated core_clk leaf clknet_leaf_31_core_clk_core_regs (six sinks), RESET_B
       on net9132 of the core reset tree, SCE on net10715, stitched into chain 3

The flop's clock comes from an ungated leaf, so it samples the flag in every cycle and no
gate needs to be open when the flag is set. Of the ungated core_clk leaves near cluster 19,
clknet_leaf_31 has room under the kit's fanout of 8 (six sinks) and leaf 30 (four sinks) is
farther. Its reset net9132 is a branch of ``u_core.core_reset_n``, the reset of the counters,
which rst_n and a core soft reset assert and a BIST run does not. The flop is stitched
between ``map_bits[6]_reg`` and ``map_bits[17]_reg`` of chain 3, which share its leaf. The
nearer chain neighbours, map_data flops on gated map_clock leaves that arrive later, gave a
hold miss of 0.18 ns at slow on the flop's scan output.

Timing budgets
--------------

Budgets are at the slow corner (1.08 V, 125 C) with a 5% derate and a setup uncertainty of
3% of the core period on core_clk. The SRAM figures are read from the kit's Liberty at the clock slew
set for macro pins (0.15 ns) and the worst data slew up to 0.6 ns, as
``scripts/sram_budgets.py 0.15`` prints them, not at the tables' 8 ps corner.

.. list-table::
   :header-rows: 1

   * - path or pin
     - figure
     - consequence
   * - A_CLK to A_DOUT
     - 6.49 ns, 6.81 ns derated
     - the capture register sits at the pin edge and is clocked no earlier than the macro
       (section "Read and grant budgets")
   * - capture register to read data register
     - one cycle
     - up to 2.8 mm of read bus and the bank mux
   * - bank grant
     - one cycle
     - registered row and write pointers, compare, grant, port mux and A_MEN/A_WEN/A_REN
       across half the core (section "Read and grant budgets")
   * - A_MEN, A_WEN setup
     - up to 0.84 ns
     -
   * - A_ADDR hold
     - up to 0.98 ns slow, 0.46 ns fast
     - hold buffers on the address bus
   * - A_DIN hold
     - up to 1.09 ns slow, 0.44 ns fast
     - hold buffers on the data bus
   * - A_BM, A_BIST_BM, A_DLY
     - tied high
     - 1,548 tie connections
   * - DDR output
     - 10 ns per edge less 4.0 ns
     - pad to pad against link_out_clk through sg13g2_IOPadOut16mA at 5 pF, matched on data and
       clock. Each beat register is loaded half a cycle before the mux selects it, so every
       port transition comes from the select, and three delay cells on the data give the hold.
       Data checks at each mux time that load (setup to the selecting edge, 10 ns) and the
       race at the deselecting edge, on which the same register loads again (hold 0)

Core speed grades
-----------------

One layout is signed at two core speed grades. Only core_clk differs between them. pix_clk
(10 ns), link_clk and link_out_clk (20 ns) and tck (100 ns) keep their periods, scan shift
runs core_clk, pix_clk and link_clk at 40 ns (25 MHz) at both grades, and every mode, port
budget and target is the same. Each grade has its own sign-off configuration, limits file and design file, so
the testbench and the power workload run at its core period.

.. list-table::
   :header-rows: 1

   * - grade
     - core_clk period
     - setup uncertainty
     - configuration
     - limits
     - design file
   * - 120 MHz
     - 8.333 ns
     - 0.25 ns
     - ``knifefish``
     - ``signoff/knifefish.limits.toml``
     - ``design.json``
   * - 133.3 MHz
     - 7.5 ns
     - 0.225 ns
     - ``knifefish-133``
     - ``signoff/knifefish-133.limits.toml``
     - ``design-133.json``

The constraints of func, capture and bist read the core period from CORE_PERIOD, which each
configuration sets, so the uncertainty and the crossing bounds follow the grade. The flow
synthesizes and builds the layout at 7.5 ns.

Figures in core cycles
~~~~~~~~~~~~~~~~~~~~~~

Every figure of the RTL that is counted in core cycles and stands for a time, or that is
set against the rate of another clock, is listed below with its time at each grade. The
rate figures of the data path (row period, frame, share of store writes, extractor peak)
are given under "Rates". Pipeline depths that only order events in the core, such as the
BIST compare delay of five cycles, have no meaning in time and are not listed.

.. list-table::
   :header-rows: 1

   * - figure
     - core cycles
     - 120 MHz
     - 133.3 MHz
     - requirement and result
   * - wait limit (``extractor``, WAIT_LAST)
     - 16,400
     - 136.7 us
     - 123.0 us
     - at least two frame periods (122.88 us). Holds with 13.79 us to spare at 120 MHz
       and 120 ns at 133.3 MHz
   * - soft-reset pulse (``register_file``, SOFT_RESET_LAST = 31)
     - 32
     - 266.7 ns
     - 240 ns
     - at least eight cycles of link_clk (160 ns). Holds with 13.3 and 12 cycles
   * - end of a soft reset after the last byte of its packet
     - about 40, with 5 link_clk cycles
     - about 0.43 us
     - about 0.40 us
     - at most 1.0 us at the pins. Holds
   * - two-flop synchronizer and reset synchronizer into core_clk
     - 2
     - 16.7 ns
     - 15 ns
     - one period of settling per stage. Holds, the settling time is 0.83 ns shorter at
       133.3 MHz
   * - crossing bound (set_max_delay on Gray pointers, FIFO entries, levels and rst_n)
     - 1
     - 8.333 ns
     - 7.5 ns
     - the smaller period of the two clocks, which is core_clk in every crossing. Timed by
       each configuration
   * - pixel FIFO, 8 entries of one 64-bit word
     - one entry every 2.4 or 2.67 cycles, popped in the cycle it is seen
     - at most 5 entries occupied as the writer sees them
     - at most 5 entries occupied as the writer sees them
     - no entry dropped at full rate. Holds
   * - record FIFO, 8 entries of one 32-bit word
     - pop to refill about 4 core and 4 link_clk cycles
     - 5.7 link_clk cycles
     - 5.5 link_clk cycles
     - one word per link_clk cycle needs a refill within 8 link_clk cycles. Holds
   * - command FIFO, 8 entries
     - one command taken per cycle
     - packets at least 7.2 cycles apart
     - packets at least 8 cycles apart
     - fills only behind a held register read. Holds
   * - read pipeline, address of a row's last word to its output FIFO entry
     - 8
     - 66.7 ns
     - 60 ns
     - a cycle bound that keeps the marks exact. Holds
   * - bank grant
     - 1
     - 8.333 ns
     - 7.5 ns
     - section "Read and grant budgets"
   * - read stall behind writes
     - at most 4 in a row
     - 33.3 ns
     - 30 ns
     - a cycle bound of the models. Holds
   * - BIST run, Update-IR to done (``mbist``, 11,264 operations)
     - 11,274 at most
     - 94.0 us
     - 84.6 us
     - under 12,000 cycles. Holds. The done flag then takes 3 tck cycles (300 ns) to
       reach the TAP

The wait limit has the least margin at 133.3 MHz. The longest wait that the resolution
rule allows is that of an ROI for frame n+1 resolved just after frame n-1 ends, which lasts
until frame n+1 ends, two frame periods later at full rate. At 7.5 ns the limit exceeds that
wait by 120 ns (16 cycles). A count of 16,384 cycles would have equalled it, so such an ROI
could have reached the limit in the cycle that its frame ends and been walked with every
row lost.

The power figures under "Power" are at 120 MHz. Dynamic power grows with the core rate,
by about 11% at 133.3 MHz, so the heavier load for static IR drop is that of the faster
grade. Each configuration measures power and IR drop at its own core period.

Read and grant budgets
~~~~~~~~~~~~~~~~~~~~~~

The derivation below gives the terms of the bank grant and of the read capture. The routed
slack of both at each grade comes from ``make path-classes`` on the final database with
sign-off's parasitics, which lists every bank's paths with the clock arrival at each end.
On the current layout (run R53) the worst read capture is bank 3's, +1.211 ns at 120 MHz
and +0.403 ns at 133.3 MHz, with A_CLK at 3.129 ns and the capture register's clock at
3.241 ns at slow. Each bank's grant is taken as the worst path from a register to A_MEN in
func. At 133.3 MHz the grants have +0.435 ns (bank 11) to +2.307 ns (bank 3), and all
twelve start at the extractor's registered request.

The bank grant takes one cycle. The registered request of the extractor and the registered
ring table and write pointer of the frame writer launch it. The hazard unit at the centre
of the channel compares row age, grants the bank with the write first, and drives the port
mux and A_MEN, A_WEN, A_REN and A_ADDR of a macro up to half the core away. The budget is
the period less the uncertainty and the A_MEN setup of up to 0.84 ns, which leaves 7.24 ns
at 120 MHz and 6.43 ns at 133.3 MHz for clock to output, logic and wire, less any lead of
the macro's A_CLK over the launching clock.

The read capture is bounded by the macro's read access at slow (A_CLK to A_DOUT) and the
capture register's setup, against the period plus the arrival of the capture register's
clock after A_CLK. The capture register is clocked through its own clock gate
(``u_capture_gate``), so its clock normally arrives after A_CLK. The terms from the slow
Liberty, at the clock slew set for macro pins (0.15 ns) and 9 fF on A_DOUT, are:

.. list-table::
   :header-rows: 1

   * - term
     - 120 MHz
     - 133.3 MHz
   * - period
     - 8.333 ns
     - 7.5 ns
   * - setup uncertainty
     - 0.25 ns
     - 0.225 ns
   * - A_CLK to A_DOUT, 6.49 ns with the 5% derate
     - 6.81 ns
     - 6.81 ns
   * - setup of the capture register (sg13g2_sdfrbpq_1, D)
     - 0.31 ns
     - 0.31 ns
   * - left for the A_DOUT wire with the capture clock arriving with A_CLK
     - 0.96 ns
     - 0.15 ns

Over the whole table of the macro's slow Liberty (clock slew 8 ps to 0.6 ns, load 0.8 to
64 fF), A_CLK to A_DOUT is 6.42 to 6.73 ns for a rising output, and a falling output is
about 0.11 ns faster. The capture register's setup is 0.31 ns for both edges at a data slew
of 0.06 to 0.08 ns, which A_DOUT has at 9 fF. With the Liberty alone, 0.15 ns is left at
7.5 ns, so the read capture at 133.3 MHz rests on the capture clock's arrival after A_CLK
and on the short A_DOUT wire. The capture register must stay at its A_DOUT pin, and the
clock arrivals at A_CLK and at the capture registers of every bank must be held whenever
the clock tree is rebuilt or changed by an ECO.

Timing exceptions inside one clock
----------------------------------

Three exceptions in the constraints lie inside one clock, and each rests on the design as
follows.

The false path through the DDR mux data pins to the link outputs holds because a beat
register changes only while its mux selects the other register. The rising beat register
is clocked by the inverse of link_clk and the mux passes it while link_clk is high. The
falling beat register is clocked by link_clk and passed while link_clk is low. A change
at a data pin therefore never reaches the port, provided it arrives after the edge that
deselects the register and settles before the edge that selects it. Those two conditions
are the hold and setup data checks at each mux, so STA proves the false path wherever the
data checks pass.

The two multicycle settings on the same pins only place those data checks. STA makes a
data check zero-cycle, which would compare the register's launch with the select edge half
a cycle before it. A setup multiplier of 1 moves the setup check to the next selecting
edge, and a hold multiplier of -1 keeps the hold check on the deselecting edge, which is
the edge that loads the register. ``make ddr-checks`` prints the data checks'
worst slack for every mode and corner.

In shift, the hold checks from registers to the scan flip-flops' D pins are cut, because
with scan_en high a scan flip-flop takes SCD and never D. ``make scan-shift`` on the final
netlist shifts every chain with scan_en high and shows each flip-flop taking SCD.

Size
----

``ROI_QUEUE_DEPTH`` (16 to 40, planned 32) moves the cell count most. The flat-level cell
limit is 62,000. Static IR drop is held to 1.6% at the heavier of two loads, which is the
specification's 2% at 1.25 times that load. BIST on all twelve macros at once (about 11 mW
each at 120 MHz, typical) is expected to outweigh a readout.

Power
-----

The detector's cooling removes the readout power of 160 chips, so the core power at full
readout is budgeted and measured at two loads. Readout is the bench's sustained workload
in func mode (``make power-loads``, readout side). BIST runs March SS on all twelve macros.
Both are sign-off's power check at the typical corner. The 18 output pads driving the 5 pF
board load at 100 MT/s are set by the interface and are left out of the core figure.

.. list-table:: Power by group (mW), release 1.0 measured (R16) and release 1.1 budget
   :header-rows: 1

   * - group
     - readout, 1.0
     - readout, 1.1 budget
     - BIST, 1.0
     - BIST, 1.1 budget
   * - clock network
     - 11.80
     - 7.5
     - 14.41
     - 14.4
   * - sequential
     - 13.14
     - 10.4
     - 12.21
     - 12.2
   * - combinational
     - 7.95
     - 7.7
     - 1.59
     - 1.6
   * - macros
     - 3.06
     - 3.1
     - 88.47
     - 88.5
   * - core (all but pads)
     - 35.95
     - 28.7
     - 116.68
     - 116.7
   * - pads
     - 30.65
     - 30.7
     - 3.65
     - 3.7

Release 1.1 measured 27.70 mW for the core at readout and 110.38 mW at BIST (R18, equal
to R19), with the clock network at 7.57 and 10.79 mW and the flip-flops at 9.36 and
9.70 mW.

Three causes account for the readout figure of release 1.0.

The free-running clock trees carry 1,703 core_clk register sinks, 152 macro and clock gate
sinks and the pix_clk and link_clk registers. The tree builder gave every leaf and every
trunk buffer its largest allowed cell, sg13g2_buf_8, and the leaves and trunks alone draw
9.9 mW. A leaf drives at most eight clock pins of 2.9 fF and about 22 fF of wire, which
sg13g2_buf_4 drives inside the clock slew limit. The leaves and the tree buffers are
therefore sg13g2_buf_4, and a gated branch's root is sg13g2_buf_8.

About 810 always-clocked flip-flops hold their value in most cycles. A held flip-flop still
draws its clock pin's internal power (about 5 uW at 120 MHz), and its share of a leaf
buffer. The groups below are moved behind clock gates, each through ``clock_gate`` with
scan_en on its test enable, like the existing gates.

.. list-table:: Clock gates added in release 1.1
   :header-rows: 1

   * - unit
     - registers
     - gate
     - flip-flops
     - clock
     - gate enable
   * - ``sram_bank`` (each of 12)
     - BIST pin, compare and expect registers, bist_fail
     - ``u_bist_gate``
     - 21
     - core_clk
     - mbist's bist_active
   * - ``mbist``
     - operation and address delay lines
     - ``u_tag_gate``
     - 70
     - core_clk
     - bist_active
   * - ``register_file``
     - scratch
     - ``u_scratch_gate``
     - 32
     - core_clk
     - a write to SCRATCH
   * - ``register_file``
     - the six error and frame counters
     - ``u_counter_gate``
     - 96
     - core_clk
     - any counted event
   * - ``command_decoder``
     - held command
     - ``u_command_gate``
     - 48
     - core_clk
     - command FIFO not empty
   * - ``command_decoder``
     - read request address and data
     - ``u_request_gate``
     - 40
     - core_clk
     - a register read taken
   * - ``extractor``
     - ROI descriptor
     - ``u_descriptor_gate``
     - 46
     - core_clk
     - the queue head taken in IDLE
   * - ``framer``
     - pending record type, flags and descriptor
     - ``u_pending_gate``
     - 52
     - core_clk
     - accept
   * - ``frame_writer``
     - write data and address
     - ``u_write_gate``
     - 73
     - core_clk
     - pixel FIFO pop
   * - ``pixel_receiver``
     - FIFO entry data
     - ``u_entry_gate``
     - 64
     - pix_clk
     - an entry written (word done, flushed start, first overrun)
   * - ``pixel_receiver``
     - low half word
     - ``u_low_half_gate``
     - 32
     - pix_clk
     - an even beat taken

bist_active is mbist's state decoded as not IDLE. It is high from the cycle after a run
starts until five cycles after mbist presents the last read, whether the run ends or is
left. The banks' compare registers are zero from the fourth of those cycles and bist_fail
from the fifth, so one gated edge is spare. Every gated BIST register that acts (the
A_BIST_EN, A_BIST_MEN, A_BIST_WEN and A_BIST_REN pins, the compare delay and bist_fail)
therefore holds zero between runs. The address, value and expect registers keep their last
values, as in release 1.0, which is harmless with A_BIST_EN low. The banks' BIST side and
mbist share core_por_n, so a core soft reset during a run touches neither.

Inside a gated group a register loads on every gated edge, and the enable is its only
hold, so a gate that passed too many edges would change the function. The counter group is
the exception, because one gate serves six counters: each counter adds only its own event,
so its next value equals its old one whenever that event is absent (the link counters add
only with link_errors_valid). The held command and the write data load on every pop and
may take a word that is never used, because they are read only under command_valid and
a bank's write select, which are set at the same edge from the full condition. This keeps
every gate enable a register or a decode of registers in the gate's own clock, so no FIFO
entry from another clock reaches a gate. Asynchronous resets are unchanged and act
without a clock. In shift, scan_en opens every gate. In capture, a group loads only where
its enable is true, as for the existing gates.

The fixes were chosen on the tree database with scripts/power_estimate.tcl, which reads
sign-off's readout activity of release 1.0 by pin name. For the gated branches each gate
took its share of passed edges from the RTL workload run. On that basis the core drew
35.4 mW on R16's tree and 27.4 mW on R18's, and the tree's cell sizes alone gave 2.6 mW of
the difference on R16's placement. Two further changes were measured and left out.
Downsizing on positive setup slack after the tree (repair_timing -recover_power) saved
0.4 mW, but left 412 endpoints within 0.5 ns of failing against 65, which global routing's
pessimism would have turned into repairs. A tree of sg13g2_buf_4 throughout saved another
0.6 mW, but left 23 clock pins above 150 ps of slew on the tree against 5.

The third cause is data. The 64-bit write bus from the frame writer to all twelve banks
toggles with the pixel data and is buffered along 4 mm, and its repeaters draw 2.9 mW. Its
register now loads only with a write, and the bus is a fixed cost of the floorplan otherwise.
