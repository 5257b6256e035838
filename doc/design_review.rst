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
     - Every record starts with a marker cycle whose rising beat alone is valid. The link
       transmitter drops the rest of a record cut by a link reset, up to the next record
       start.
     - bench runs ``link_reset``, ``resets`` and ``bist_traffic``; ``knifefish_reset_tb``
       runs ``link_cut`` and ``link_reset_records``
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


The 133 MHz grade of release 1.4 was reviewed before it was built, against the requirements
and the plan, for faults against the budgets and at mode changes. Its findings are G1 to G4.
The wait limit is an architecture rule, so its change was reviewed again on its own with
concrete cases at both grades (W1 to W10), and W1 changed the count from 16,384 to 16,400
core cycles before it was built. L1 was found by the locked testbench at 7.5 ns. L2 to L5,
and the second part of L1 and of W8, came from directed reset cases against the interface
manual after release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A second configuration on design.json runs the testbench at 8.333 ns, so its goals
       are measured at 120 MHz, and its power workload is 11% off a 7.5 ns SDC, so power
       and IR drop fail.
     - high
     - Each grade has its own design file (design.json, design-133.json), and each
       configuration sets the SDC's core period through CORE_PERIOD.
     - knifefish-133's bench, goals, power and IR items, run at 7.5 ns (the bench check
       reports the period each run applied)
   * - G2
     - By the Liberty alone the read capture has about 0.15 ns at 7.5 ns. Sign-off measured
       +1.58 ns at 120 MHz because the capture clock arrives after A_CLK, so a tree change
       can spend the margin.
     - low
     - The read budget is derived from the clock arrivals and held while the tree changes
       (specification, section "Read and grant budgets").
     - ``make path-classes`` at both grades: every bank's grant and read capture path with
       the clock arrival at each end
   * - G3
     - The wait limit of 14,746 core cycles is 1.8 frame periods at 7.5 ns. An ROI for
       frame n+1 that reaches the head 5 us into frame n is walked before its frame ends,
       and its rows come back lost.
     - medium
     - A limit of at least two frame periods at both grades (W1), reviewed as an
       architecture change. pix_clk can stop with the stream, so it does not count alone.
     - ``knifefish_wait_limit_tb`` runs ``frame_end`` and ``stream_stopped`` under both
       configurations. tests/cases/wait_limit_14746.patch fails ``frame_end`` at 7.5 ns.
   * - G4
     - Global route reads 0.6 to 0.8 ns worse than sign-off, so a gate of zero WNS at
       global route would hold back databases that close.
     - medium
     - Global route is judged against release 1.3's own global-route reading at 7.5 ns.
     - ``make path-classes`` on release 1.2's global-route database and each run's global
       route, in the run records
   * - W1
     - With frames back to back, an ROI for frame n+1 resolved between the last row of
       frame n-1 and the first of frame n waits until frame n+1 ends, 122.88 us later
       within a cycle of synchronizer quantization and 12.3 ns more for every 100 ppm
       that pix_clk runs slow. A count of 16,384 cycles ends at exactly 122.88 us at
       133.3 MHz, so the limit and the frame end can fall in the same cycle and the ROI is
       walked with every row lost.
     - medium
     - 16,400 cycles (WAIT_LAST = 16,398 in a 15-bit counter): 123.0 us at 133.3 MHz,
       which leaves 120 ns, and 136.7 us at 120 MHz.
     - ``knifefish_wait_limit_tb`` run ``stream_stopped`` measures the wait to 16,400 +- 8
       cycles at both grades, and tests/cases/wait_limit_16384.patch fails it. The
       worst-case ROI, resolved in the cycles between two frames, is not run end to end,
       since the queue head time cannot be placed that exactly from the pins.
   * - W2
     - The locked testbench expects a wait-limit ROI's record by 20 us after two frame
       periods at 120 MHz. At 16,400 cycles 6.2 us remain for the walk and the send, so a
       full-width ROI of more than 37 rows, or a one-column ROI of all 768 rows, would be
       late. No count that holds two frame periods at 133.3 MHz meets the deadline for
       such records.
     - medium
     - The interface manual gives the wait's length at each grade, and a record's end
       follows from its length.
     - the locked testbench's wait-limit case passes at both grades, and
       ``knifefish_wait_limit_tb`` run ``stream_stopped`` ends its record within 142.88 us
       at both. Larger wait-limit ROIs are not run.
   * - W3
     - The interface manual and the specification gave the wait as at most two frame
       periods. No single core count is at most two frame periods at 120 MHz and at least
       two at 133.3 MHz, so for a frame that ends between two frame periods and the count
       the record differs between the grades.
     - medium
     - Both documents give the count and its time at each grade. A frame that ends within
       two frame periods of the wait's start is always walked without the flag, and for a
       frame that ends later within the count the outcome depends on the grade.
     - ``knifefish_wait_limit_tb`` run ``late_frame_end``: frame 1 ends 129.5 us after its
       ROI. At 120 MHz the record starts 0.19 us after the frame end without the flag and
       with all 32 rows held. At 133.3 MHz it starts 123.2 us after the ROI with the flag
       and all 32 rows lost, with frame 1 at row 689. tests/cases/wait_limit_last_started.patch
       fails it at 120 MHz.
   * - W4
     - The last word of a frame needs pix_clk edges after its last beat. If pix_clk stops
       on the last beat, or one edge later, the frame never ends in the core, and an ROI
       for it waits the whole limit and comes back with every row lost.
     - medium
     - The interface manual states that two pix_clk edges must follow the last beat of a
       frame.
     - ``knifefish_wait_limit_tb`` runs ``two_trailing_edges``, ``one_trailing_edge`` and
       ``no_trailing_edge`` at both grades. With two edges the record starts 0.2 us after
       the last beat with every row held. With one or none it comes with the flag and
       every row lost, 136.9 us after the ROI at 120 MHz and 123.2 us at 133.3 MHz.
       tests/cases/wait_limit_input_stage.patch (three edges needed) fails
       ``two_trailing_edges``, wait_limit_entry_unregistered.patch (one edge ends a frame)
       fails ``one_trailing_edge``, and wait_limit_last_word_early.patch fails
       ``no_trailing_edge``.
   * - W5
     - The interface manual said that after the limit every row that the store does not
       hold is lost. By the validity rule every read of a frame still being written is
       lost, rows already written too.
     - low
     - The text follows the validity rule.
     - ``knifefish_wait_limit_tb`` run ``stream_stopped`` (every row of the stopped frame
       lost, with 383 rows written)
   * - W6
     - STATUS bit 6 is set at the wait-limit decision, so a BIST entry or a link reset that
       cuts the record still leaves it set.
     - low
     - The interface manual sets bit 6 at the decision. The flag is on core_reset_n and an
       ungated clock.
     - ``knifefish_status_tb`` runs ``limit_held`` and ``limit_cleared``. BIST entered just
       after a decision is not run.
   * - W7
     - Frames back to back and an ROI for frame n+1 at the head 5 us into frame n: it
       waits 117.88 us, and the limit leaves 5.1 us at 133.3 MHz and 18.8 us at 120 MHz.
     - none
     - Sound.
     - ``knifefish_wait_limit_tb`` run ``frame_end`` under both configurations
   * - W8
     - A pixel soft reset during a wait resolves the ROI at once, also with pix_clk
       stopped and with no frame being written. A core soft reset of 32 cycles lasts 240 ns
       at 7.5 ns (12 link cycles) and drops the waiting ROI. BIST holds the extractor and
       the queue in reset.
     - none
     - Every pixel reset is a frame event for the extractor, also between frames.
     - bench runs ``resets`` and ``bist_traffic`` at both grades; ``knifefish_reset_tb``
       run ``pixel_reset_waiting``, which tests/cases/reset_bench_pixel_idle_no_event.patch
       fails
   * - W9
     - A walk started by the limit reads a frame still being written, and each read is
       judged by the validity rule in its grant cycle, so a late start changes nothing in
       the rule.
     - none
     - Sound.
     - bench runs ``boundary`` and ``grant_sweep``; the Murphi models do not depend on the
       count
   * - W10
     - Each ROI's limit starts when it reaches the head, so a full queue of 40 behind a
       stopped stream drains in 4.92 ms at 133.3 MHz and 5.47 ms at 120 MHz. No answer
       time is required for ROIs behind the head.
     - none
     - Sound.
     - ``knifefish_wait_limit_tb`` run ``queue_drain``: 40 ROIs behind a stream stopped in
       mid-frame, and a 41st that is dropped and counted in the first header. Every record
       has the flag and its rows lost. At 133.3 MHz the records start 123.02 to 123.04 us
       apart and the queue drains in 4.922 ms. At 120 MHz the figures are 136.70 to
       136.72 us and 5.469 ms. tests/cases/wait_limit_count_kept.patch and
       wait_limit_queue_depth_32.patch fail it.
   * - L1
     - At 7.5 ns the locked testbench's ``link_reset`` run saw a rising beat alone with data
       a5f0 that was no marker. The link soft reset asserted asynchronously and cleared
       the DDR output stage between the rising and the falling beat of a cycle.
     - serious
     - The beat registers and the DDR output stage have no reset, and the logic in front
       of them is cleared, so every reset, rst_n included, cuts between two output cycles
       and link_out_clk keeps running. The link soft reset passes a two-flop synchronizer on
       link_clk before it asserts.
     - bench run ``link_reset`` at both grades; ``knifefish_reset_tb`` runs ``link_cut``
       and ``rst_n_cut``, which tests/cases/reset_bench_ddr_stage_cleared.patch fails
   * - L2
     - A second register read waited at the command FIFO head until the record being sent
       ended, and a SOFT_RESET write behind it acted up to 100 us after its packet. A core
       reset then emptied the FIFO, with packets sent 1.0 us after the write.
     - serious
     - The link receiver passes a SOFT_RESET write to the register file beside the command
       FIFO, as a toggle and its domains, so it acts when its packet ends.
     - ``knifefish_reset_tb`` runs ``reset_behind_reads``, ``link_reset_behind_reads`` and
       ``pixel_reset_behind_reads``, which tests/cases/reset_bench_soft_reset_in_fifo.patch
       fails
   * - L3
     - A link soft reset emptied the record FIFO, and the framer discarded the record it
       had in progress. With short records both were later records than the one on the
       link, and they were lost without a count.
     - serious
     - A link reset leaves the record FIFO and the framer alone. The link transmitter drops
       words up to the next record start after its reset.
     - ``knifefish_reset_tb`` run ``link_reset_records``, 16 resets among 31 back-to-back
       records, which tests/cases/reset_bench_link_flushes_records.patch fails
   * - L4
     - The link receiver left reset with byte_valid low, which read as the idle cycle a
       packet must follow, so the tail of a packet in flight across the release of a link
       reset or rst_n was parsed as a new packet (03 04 as a read of STATUS).
     - serious
     - byte_valid leaves reset high.
     - ``knifefish_reset_tb`` runs ``link_in_flight`` and ``rst_n_in_flight``, which
       tests/cases/reset_bench_byte_valid_low.patch fails
   * - L5
     - Each async FIFO side had a reset synchronizer on the other side's reset, which
       cleared its pointer and flag at any phase of its clock under logic that kept
       running. The crossings check did not see it, because a reset entry covered every
       domain reset's fan-out.
     - serious
     - Only rst_n clears a FIFO directly. A soft reset of either side flushes it by a
       handshake of levels, in which each side clears its own pointer on its own clock while
       the other side is frozen. The reset entry is removed.
     - sign-off crossings check without the reset entry: release 1.4's floorplan database
       fails it with 12 unlisted crossings in func and in bist, the new design passes it
