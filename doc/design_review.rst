Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. A second review of the plan added the
cases R1 to R5, and the sign-off record of R09 added R6 and R7. Each finding below gives
the failing case, its severity, the fix now in the specification, and the test or run that
covers it. The testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A walk resolved once at the queue head outlives its frame. An ROI for frame 40 read
       under the hazard rule at write row 700 goes on after the ring completes as frame 42,
       so rows 643 to 767 of frame 42 go out as frame 40. A free walk of a full-width ROI
       overtaken by the writer of frame n+2 does the same.
     - serious
     - Validity is decided for every read in its grant cycle from the ROI's frame, the row
       and the ring state. The head decides only whether to start.
     - bench run ``boundary``; Murphi models
   * - DR2
     - The payload held only kept rows, so a receiver could not find the map, the CRC or
       the next header of back-to-back records with lost rows. link_out_valid also drops
       inside a record when the record FIFO runs empty.
     - serious
     - Every ROI row takes its payload place, lost rows filled with zero, so the length
       follows from the header. Expired and error records carry no payload. Beats with
       link_out_valid low carry nothing.
     - bench runs ``boundary`` and ``extract``
   * - DR3
     - BIST entered under live traffic: a functional A_MEN in the guard cycle, rows counted
       as written but not stored during a run, and rings that still claim complete frames
       after the final r0 element and return zeros unmarked.
     - serious
     - In bist the writer, extractor, queue and the whole read path are held in reset,
       A_MEN is low, one idle cycle lies on each side of A_BIST_EN, and on exit both rings
       are empty until the next pix_sof.
     - bench run ``bist_traffic``
   * - DR4
     - A toggle start crossing from the TAP starts BIST after trst_n, after five TMS-high
       clocks or after a core soft reset alone.
     - serious
     - Modes are levels held while the instruction is loaded and cleared by trst_n and
       Test-Logic-Reset. A run starts on the synchronized level's rising edge.
     - bench run ``bist_pass``
   * - DR5
     - A link soft-reset bit written over the link holds the link in reset, so the write
       that would clear it is never received.
     - serious
     - Soft resets are self-clearing pulses of 32 core cycles. The write that starts one
       gets no reply.
     - bench run ``resets``
   * - DR6
     - A 769-row frame writes row 768 over row 0. A frame cut short at row 500 leaves rows
       500 to 767 of an older frame readable as the new one, or an ROI waiting for it hangs.
       A stopped stream fills the queue.
     - serious
     - Beats past row 767 are dropped and flagged. Each ring keeps its count of complete
       rows. An early pix_sof ends a short frame whose missing rows are lost. A waiting
       ROI is released at frame end, abort or two frame periods.
     - bench run ``frames``
   * - DR7
     - The core sized from synthesized area at 52% is at about 54% once scan flops, 1,548
       tie cells, the clock tree, hold and repeater cells are placed.
     - serious
     - Utilization is measured on the placed database. The core is sized at RTL freeze
       from the first full pass.
     - ``scripts/check_floorplan.tcl`` on the placed database in CI (projected), and on the
       routed one: 52.42% in run R13 (52.50% in R09, 52.39% in R07, 52.19% in R06)
   * - DR8
     - Extractor-limited ROIs were stated as one column only. Two columns that straddle a
       word boundary also give one byte per read.
     - minor
     - Stated as fewer than 1.67 selected bytes per word read. The link-utilization
       workload uses wider ROIs.
     - bench runs ``workload`` and ``extract``
   * - DR9
     - set_max_delay -datapath_only does not exist in OpenSTA, so the constraints would
       not load.
     - minor
     - -ignore_clock_latency with set_false_path -hold.
     - ``signoff run --early`` in CI
   * - DR10
     - 5 pF on every output exceeds the output pads' 2.1 pF limit and 1.2 ns default
       transition, so the electrical check fails on 19 outputs.
     - minor
     - The pad pins are listed under [[timing.macro_pin]] with the board-load reason.
     - sign-off timing, electrical check
   * - DR11
     - SRAM setup and hold were read at the Liberty's 8 ps slew corner. A_ADDR hold is
       about 0.98 ns at realistic slews, and hold sized from the old figures misses.
     - minor
     - Budgets are read at the macro clock-slew target (0.15 ns) and the worst data slew.
     - sign-off timing, hold at slow and fast
   * - R1
     - Frame 10 is cut short after row 399, so ring 0 still holds rows 400 to 767 of frame
       8. Once frame 12 starts in ring 0, a read of row 500 of frame 10 met the second
       validity condition and sent frame 8's pixels as valid.
     - serious
     - The previous frame's count of complete rows is kept with its number and applies in
       the second validity condition. An aborted frame is treated alike.
     - bench run ``frames``; Murphi models
   * - R2
     - The pixel bus carries no frame number. A pixel reset that hides a pix_sof, a core
       reset or a BIST run shifts the chip's count against the trigger system's, and
       every later ROI returns the wrong frame with a good CRC.
     - serious
     - The number after each reset is specified. FRAME_NEXT loads the number of the next
       pix_sof. Until it is written after such an event, ROIs are answered as expired with
       the unaligned flag.
     - bench run ``resets``
   * - R3
     - After a reset cuts a record the receiver cannot find the next header, because
       nothing marks one.
     - serious
     - Every record starts with a marker cycle whose rising beat alone is valid. The core
       discards the rest of a record cut by a link reset.
     - bench runs ``link_reset``, ``resets`` and ``bist_traffic``
   * - R4
     - No production test observes the functional macro inputs (76 per macro) or the
       port mux and grant logic in front of them, so a stuck A_DIN bit escapes.
     - serious
     - Each bank captures XOR trees of its functional macro inputs in eight observation
       flip-flops that are in the scan chains. Their parity is readable in the BIST status.
       Placement buffering can leave the last segment of a macro input net beyond the XOR
       tap, and a stuck-at there still escapes (160 of 912 pins at placement).
     - ``make scan-observe`` on the placed netlist: bank 3's A_DIN[32] stuck at 0 is caught
       by its observation flop in every pattern
   * - R5
     - BIST entry left rows of an ROI in the output FIFO, which shifted every later record.
     - serious
     - bist mode holds the whole read path in reset, column packer and output FIFO too.
     - bench run ``bist_traffic``

   * - R6
     - The paths from the DDR beat registers through their mux data pins to the ports are
       false, and nothing else timed the half-cycle load of a beat register or the race at
       the edge where its mux stops selecting it, on which the same register loads again.
     - serious
     - Setup and hold data checks from each mux select to its data pins, in every mode
       and corner (flow/sdc/ports.sdc).
     - ``make ddr-checks`` on the final database with sign-off's parasitics (R13: 36 checks
       a mode, worst setup +6.343 ns at slow, worst hold +0.234 ns at fast); sign-off timing
   * - R7
     - R09 placed the link output drivers up to 1.3 mm from their pads and each bank's read
       data capture registers 300 um from their A_DOUT pins on average. The output pads'
       inputs reached 1.69 ns of slew and the A_DOUT pins 78 fF against 64 fF.
     - serious
     - The floorplan fixes each output's stage beside its pad and each capture register
       at its own pin, and keeps every bank's wrapper in a fence along its pin edge.
     - ``make pin-edge`` on the final database (R13: capture registers 30.5 to 31.3 um from
       their pins on average and 51.0 um at most, output drivers 65 to 671 um from their
       pads); sign-off electrical check (R13: no miss but the output bond pad pins)

Two cases were not worked in the review and are settled in the interface manual: a link
reset that cuts a record in progress, and a core reset alone in mid-frame.

The clock gates added in release 1.1 change the architecture, so the power plan was
reviewed in the same way before the RTL changed, with four cases worked step by step: BIST
start and stop, scan shift and capture, each domain's reset and soft reset, and a
configuration write in mid-traffic. Its findings are P1 to P6. The BIST cases, the scan
cases and the writes during traffic were worked clean apart from these.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - One gate serves the six error and frame counters. Without their own condition, the
       two link counters add the held command's low bytes on every frame start, short frame,
       overrun or dropped ROI. After an ROI for columns 0 to 31 and one frame start,
       LINK_ERRORS reads 0x00FC001F with no link error.
     - serious
     - Each counter adds only its own event, so its next value equals its old one whenever
       that event is absent. The link counters add with link_errors_valid alone.
     - ``knifefish_gating_tb`` run ``registers`` checks that each counter moves with its own
       event alone. tests/cases/counter_gate_unmasked.patch fails it with 4 errors and passes
       the pin-level runs ``registers``, ``frames`` and ``resets``.
   * - P2
     - The bank group holds 21 flip-flops, not 20, since bist_fail is one of them.
     - minor
     - The table gives 21 for each bank, 805 in all.
     - flip-flops counted on each new gate's clock in the synthesized netlist of 2e4fe89
       (21 on each ``u_bist_gate``, 805 in all)
   * - P3
     - bist_active stays high for the five cycles after mbist presents the last read, not
       after the read leaves the compare pipeline, which leaves one gated edge spare.
     - note
     - The plan states the window from the last read presented.
     - ``knifefish_gating_tb`` run ``bist_pass`` checks each BIST gate from the cycle before
       A_BIST_EN rises to five cycles after the last read.
       tests/cases/gating_tag_window_short.patch fails it with 14 errors and passes every
       pin-level BIST run.
   * - P4
     - The address, value and expect registers of a bank keep their last values between runs
       (511 after a full run), so the BIST registers do not all return to zero.
     - note
     - The plan claims zero only for the registers that act (A_BIST_EN, A_BIST_MEN,
       A_BIST_WEN, A_BIST_REN, the compare delay and bist_fail). Release 1.0 keeps the same
       values.
     - bench runs ``bist_pass``, ``bist_fault`` and ``bist_traffic``
   * - P5
     - take_word and command_pop decode FIFO entries from pix_clk and link_clk, so those two
       gate enables would end a crossing at a clock gate.
     - minor
     - The write gate is enabled by the pixel FIFO pop and the held command's gate by the
       command FIFO's empty flag, both core-side registers. The registers load on every pop
       and are read only under the valid set from the full condition.
     - sign-off crossings check on R18's netlist; ``knifefish_gating_tb`` checks both gates
       against the FIFO flags
   * - P6
     - The reset table put the BIST side of the banks under core_reset_n. The RTL uses
       core_por_n, and the BIST gates rely on the banks and mbist sharing one reset.
     - note
     - The table lists the BIST side of the banks under core_por_n.
     - not covered by a test: no bench run writes a core soft reset during a BIST run

