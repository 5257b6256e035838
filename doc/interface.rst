Knifefish-DHP interface
=======================

Knifefish-DHP receives the frames of one pixel readout chip on the pixel bus, stores
the last complete frame and the frame that is arriving, and answers ROI requests that
arrive on the link input with ROI records on the link output. This manual gives
everything that is seen at the chip's pins: the ports and their timing, the pixel bus
protocol, the link packets, the registers, the records, the test access port and the
behaviour of each reset. Internal structure is described in the plan.

Ports
-----

Every signal passes through an IHP SG13G2 I/O pad. All inputs use ``sg13g2_IOPadIn``.
``tdo`` uses ``sg13g2_IOPadTriOut16mA`` and every other output uses
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     - 
     - core clock, 120 MHz or 133.3 MHz by speed grade
   * - rst_n
     - in
     - 1
     - 
     - chip reset, active low, asynchronous
   * - pix_clk
     - in
     - 1
     - 
     - forwarded pixel clock, 100 MHz
   * - pix_valid
     - in
     - 1
     - pix_clk
     - beat valid
   * - pix_sof
     - in
     - 1
     - pix_clk
     - first beat of a frame
   * - pix_data
     - in
     - 32
     - pix_clk
     - four pixels; scan inputs 0 to 7 on bits 7:0 in scan mode
   * - link_clk
     - in
     - 1
     - 
     - link clock, 50 MHz
   * - link_in_valid
     - in
     - 1
     - link_clk
     - packet byte valid
   * - link_in_data
     - in
     - 8
     - link_clk
     - packet byte
   * - link_out_clk
     - out
     - 1
     - 
     - forwarded link clock, 50 MHz
   * - link_out_valid
     - out
     - 1
     - link_out_clk, both edges
     - beat valid
   * - link_out_data
     - out
     - 16
     - link_out_clk, both edges
     - half record word; scan outputs 0 to 7 on bits 7:0 in scan mode
   * - tck
     - in
     - 1
     - 
     - test clock, 10 MHz at most
   * - tms
     - in
     - 1
     - tck
     - test mode select
   * - tdi
     - in
     - 1
     - tck
     - test data in
   * - tdo
     - out
     - 1
     - tck, falling edge
     - test data out, driven only in Shift-IR and Shift-DR
   * - trst_n
     - in
     - 1
     - 
     - test reset, active low, asynchronous
   * - scan_en
     - in
     - 1
     - 
     - scan shift enable, used only in scan mode

The pad ring also holds five VDD and five VSS core supply pads and the IOVDD and IOVSS pads.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - requirement
   * - pix_valid, pix_sof, pix_data
     - rising edge of pix_clk at its pad
     - valid from 4.5 ns after the edge until the next edge (input delay 0 to 4.5 ns)
   * - link_in_valid, link_in_data
     - rising edge of link_clk at its pad
     - input delay 2.0 ns to 10.0 ns
   * - link_out_valid, link_out_data
     - each edge of link_out_clk at its pad
     - output delay 0 to 4.0 ns, both edges, 5 pF on every output

link_out_clk is forwarded in phase with the data. A beat is launched at each edge of
link_out_clk and is captured by the receiver at the next edge, so every beat has a window
of one half period with 4.0 ns of setup before the capturing edge and none after it. The
beat launched at a rising edge carries bits 31:16 of a record word, and the beat launched
at the following falling edge carries bits 15:0.

Core speed grades
~~~~~~~~~~~~~~~~~

The chip is made in two core speed grades, with core_clk at 120 MHz (8.333 ns) or at
133.3 MHz (7.5 ns). Every other clock, and all port timing, is the same at both grades.
Figures that the chip counts in core cycles change in time with the grade, and the others
are fixed in time.

.. list-table::
   :header-rows: 1

   * - figure
     - counted in
     - 120 MHz
     - 133.3 MHz
   * - wait limit of an ROI (section "ROI requests")
     - 16,400 core cycles
     - 136.7 us
     - 123.0 us
   * - soft-reset pulse (section "Resets")
     - 32 core cycles
     - 266.7 ns
     - 240 ns
   * - BIST run from Update-IR until the status shows done (section "BIST run")
     - at most 11,274 core cycles and 3 tck cycles
     - 94.3 us
     - 84.9 us
   * - end of a soft reset after the last byte of its packet
     - time
     - 1.0 us at most
     - 1.0 us at most
   * - frame at full rate
     - pix_clk cycles
     - 61.44 us
     - 61.44 us
   * - record word on the link output
     - link_out_clk cycles
     - 20 ns
     - 20 ns
   * - first accepted transfer after rst_n
     - cycles of the port's own clock
     - fourth rising edge
     - fourth rising edge

Pixel bus
---------

A row of 32 pixels of 8 bits is sent in eight beats. Beat b of a row carries columns 4b to
4b+3, with column 4b+i on pix_data[8i+7:8i]. A beat is taken on a rising edge of pix_clk
where pix_valid is high. pix_sof is high on the first beat of a frame, which is beat 0 of
row 0, and is ignored while pix_valid is low. A frame has 768 rows. At full rate pix_valid
stays high, so a row takes 80 ns and a frame 61.44 us. At least two pix_clk edges must
follow the last beat of a frame for the frame to end in the core. If pix_clk stops earlier,
the frame ends only at the next pix_sof or a pixel reset, and an ROI for it waits for the
wait limit and comes back with every row lost.

The chip counts beats and rows from each pix_sof. Beats after the last beat of row 767 and
before the next pix_sof are dropped and counted as an overrun. A pix_sof before the end of
row 767 ends the frame early: the rows already complete are kept, the row in progress is
dropped, and the frame counts as short. Its missing rows read as lost. Beats before the
first pix_sof after a reset are dropped without being counted.

Frame numbers
~~~~~~~~~~~~~

The pixel bus carries no frame number, so the chip numbers frames itself. Each pix_sof
starts the frame whose number is one more (modulo 256) than the frame before. After rst_n
the first frame is number 0. The register FRAME_NEXT sets the number that the next
pix_sof takes.

The chip and the trigger system count frames alike only while nothing hides a pix_sof.
A pixel soft reset, a core soft reset and a BIST run can hide one, so each clears the
aligned flag (STATUS bit 0). rst_n sets it, and a write to FRAME_NEXT sets it. While it is
clear every ROI is answered with an expired record that has the unaligned flag set. A
core soft reset and a BIST run also restart the count at 0.

Link packets
------------

A packet is a run of bytes on consecutive rising edges of link_clk with link_in_valid high.
It starts with a type byte, and at least one cycle with link_in_valid low separates two
packets. Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - bytes
     - layout after the type byte
   * - 0x01
     - ROI
     - 9
     - tag, frame, row_first[9:8], row_first[7:0], row_last[9:8], row_last[7:0],
       col_first, col_last
   * - 0x02
     - register write
     - 6
     - address, data[31:24], data[23:16], data[15:8], data[7:0]
   * - 0x03
     - register read
     - 2
     - address

In the row bytes only bits 1:0 of the high byte are used, and in the column bytes only
bits 4:0. Other bits are ignored. A packet of another type, or with another length than
its type gives, is dropped and counted in LINK_ERRORS. Packets are taken in the order of
arrival, and packets that arrive faster than the core takes them wait in a command FIFO
of 8 entries. A packet that finds the command FIFO full is dropped and counted in
LINK_ERRORS. Both LINK_ERRORS counts are taken when the FIFO next has room, so a count
still waiting when a core soft reset empties the FIFO is added after the reset. A register
read is held while a record is being sent. The held read takes no
FIFO entry, and the packets after it are still taken. A second register read waits at the
head of the FIFO until the first has been answered, and the packets after it wait too, so
register reads sent during a long record can fill the FIFO. Otherwise the core takes one
command in a few core cycles, and at link rate the FIFO does not fill.

A register write to SOFT_RESET takes no FIFO entry either. It acts when its packet ends,
ahead of any packets still waiting in the FIFO, and it is never dropped at a full FIFO.

ROI requests
~~~~~~~~~~~~

An ROI asks for the rectangle of rows row_first to row_last and columns col_first to
col_last of frame ``frame``. Accepted ROIs wait in the ROI queue of 40 entries and are
answered in order. The ROI at the head counts among the 40 until the framer takes its
record. The framer takes a record while it sends the one before, so an ROI can reach the
head, and be resolved, while the record ahead of it still waits for its marker. An ROI that finds the queue full is dropped. It is counted in ROI_DROPPED and in
the dropped count of the next record.

At the head of the queue the ROI is resolved once against the frame store:

.. list-table::
   :header-rows: 1

   * - condition, first match
     - answer
   * - frame numbering not aligned (STATUS bit 0 clear)
     - expired record, unaligned flag set
   * - row_first > row_last, row_last > 767 or col_first > col_last
     - error record
   * - ``d = (frame - F) mod 256`` is 0 to 127, where F is the number of the frame being
       written or, when none is being written, the number that the next pix_sof will take
     - wait
   * - the frame is held in its ring, complete, short or being overwritten
     - walk
   * - otherwise
     - expired record

A waiting ROI is resolved again when a frame ends, is cut short or is aborted. A wait
ends at the latest 16,400 core cycles after the ROI was first resolved to wait, which is
136.7 us at 120 MHz and 123.0 us at 133.3 MHz, and at least two frame periods at either
grade. The ROI is then walked with the wait flag set. Its reads follow the rule of section
"Walk and lost rows", so every read of a frame that is still being written is lost, rows
already written too, and reads granted after the frame ends are valid. The row map is exact
in both cases.

From release 1.3, STATUS bit 5 is 1 once the ROI at the head has waited for its frame, and
stays 1 until the framer takes the ROI's record. STATUS bit 6 is set at
the wait-limit decision, even if a BIST run or a link reset then cuts the record, and a
wait that a frame end resolves leaves it unchanged. It stays set until rst_n or a core soft reset.

Walk and lost rows
~~~~~~~~~~~~~~~~~~

Frame f is stored in ring f mod 2. The walk reads, for each row from row_first to
row_last, the words that hold columns col_first to col_last (word k holds columns 8k to
8k+7). Each read is checked when it is granted. A read of row r of frame f is valid only in
one of these cases:

* ring f mod 2 holds frame f and is not being written, and row r was written in frame f;
* ring f mod 2 is being written, its previous frame is f, row r was written in frame f,
  and the writer has not yet begun row r of the new frame.

Any other read is lost. A row is lost when any of its reads is lost. Its bytes are sent as
zeros and its bit in the row map is 1. A read and a write that meet on one bank in one
cycle never delay the write. The read waits, and the validity check is made in the cycle
that the read is granted. Pixel writes therefore never wait, and no row that has been
overwritten is sent as valid.

Registers
---------

Registers are 32 bits wide and are addressed by the byte in the register packets. Reads
of an unused address return 0, and writes to read-only or unused addresses are ignored.
Counters saturate at their largest value and are cleared by rst_n and by a core soft reset.
STATUS bit 6 is cleared with them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4B460001
     - chip identifier
   * - 0x01
     - SCRATCH
     - RW
     - 0
     - free for software
   * - 0x02
     - SOFT_RESET
     - WO
     - 0
     - bit 0 core, bit 1 pixel, bit 2 link: a 1 starts a reset of that domain. Reads 0.
   * - 0x03
     - FRAME_NEXT
     - RW
     - 0
     - bits 7:0 the number that the next pix_sof takes; a write also sets the aligned flag
   * - 0x04
     - STATUS
     - RO
     - 
     - bit 0 aligned, bit 1 ring 0 holds an ended frame and is not being written, bit 2
       the same for ring 1, bit 3 a frame is being written, bit 4 the ring of the frame
       being written or last started, bit 5 the ROI at the head is waiting, bit 6 a wait has
       reached its limit since the last clear, bits 15:8 the frame that ring 0 holds or that
       is being written in it, bits 23:16 the same for ring 1, bits 29:24 ROI queue
       occupancy. Bits 4, 15:8 and 23:16 are 0 after rst_n, a core soft reset or a BIST run,
       and bits 15:8 and 23:16 stay 0 until a frame starts in their ring. Bits 5 and 6 are
       from release 1.3 and read 0 in release 1.2. Bit 5 stays 1 until the framer takes the
       ROI's record
   * - 0x05
     - ROI_DROPPED
     - RO
     - 0
     - bits 15:0 ROIs dropped at a full queue or while bist mode holds
   * - 0x06
     - LINK_ERRORS
     - RO
     - 0
     - bits 15:0 malformed packets, bits 31:16 packets dropped at a full command FIFO
   * - 0x07
     - PIXEL_ERRORS
     - RO
     - 0
     - bits 15:0 frames with an overrun, bits 31:16 short frames
   * - 0x08
     - FRAME_COUNT
     - RO
     - 0
     - bits 15:0 frames started

FRAME_NEXT reads back the number that the next pix_sof will take.

Records
-------

Every answer is a record of 32-bit words. The first two words are the header. An ROI
record continues with the payload and the row map, and every record ends with a CRC word.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:28
     - type: 1 ROI data, 2 expired, 3 error, 4 register read
   * - 0
     - 27:24
     - flags: bit 24 unaligned, bit 25 wait limit reached, bits 27:26 zero; zero for a
       register read
   * - 0
     - 23:16
     - tag of the ROI; register address for a register read
   * - 0
     - 15:8
     - frame of the ROI; zero for a register read
   * - 0
     - 7:0
     - ROIs dropped at a full queue since the previous record, saturating at 255. ROIs
       dropped while bist mode holds are not counted here.
   * - 1
     - 31:22, 21:12, 11:7, 6:2
     - row_first, row_last, col_first, col_last, as received; for a register read, the
       register value
   * - 1
     - 1:0
     - zero, except for a register read

An ROI record of R rows and C columns has P = ceil(R x C / 4) payload words, then
M = ceil(R / 32) map words, then the CRC word, so its length is 3 + P + M words and follows
from the header. Expired, error and register-read records have no payload and no map and
are 3 words long.

The payload holds the selected bytes of each row in row order, and within a row in column
order. Byte n of the payload is in word 2 + n / 4, at bits 31-8m to 24-8m with m = n mod 4.
The bytes of one row follow the bytes of the row before without a gap, and the last
payload word is filled with zero bytes. A lost row keeps its R x C place, filled with
zero bytes.

Bit i of the row map stands for row row_first + i and is 1 when that row is lost. It is in
map word i / 32, at bit 31 - (i mod 32). Bits past the last row are zero.

The CRC word is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final inversion) over every earlier word of the record, each word taken as four
bytes from the most significant. This is the ordinary CRC-32 of that byte string.

Register reads are answered after the record being sent, ahead of the ROIs in the queue.
Their order against ROIs that are waiting in the queue is therefore free, and the order of
register reads among themselves is kept.

Link output framing
~~~~~~~~~~~~~~~~~~~

Each record word is sent in one link_out_clk cycle as two beats, both with
link_out_valid high. A record starts with a marker: one cycle whose beat launched at the rising edge has
link_out_valid high and data 0xA55A, and whose beat launched at the falling edge has
link_out_valid low.
No record word ever has link_out_valid high on one beat only, so a receiver finds every
record start by the marker alone. Cycles with link_out_valid low on both beats carry
nothing and can fall anywhere, inside a record too. link_out_data is zero on a beat with
link_out_valid low.

A record that is cut by a reset is not completed. The receiver sees the marker of the
next record before the length that the header gives, and discards the cut record. A reset
cuts the output between two cycles: the word whose beats have begun is sent whole, and
idle cycles follow until the next marker. link_out_clk runs whenever link_clk runs, also
through every reset, and its pulses are never shortened.

Resets
------

rst_n resets the whole chip, TAP aside. It is asserted asynchronously in every domain and
released through a synchronizer in each of the core, pixel and link domains. Each port
accepts transfers from the fourth rising edge of its clock after rst_n rises. A packet
whose bytes are already arriving when rst_n or a link reset is released is ignored and not
counted, and the first packet taken is the one after the next idle link cycle.

A write of SOFT_RESET starts a reset of one or more domains. The write itself gets no
reply. The reset ends at most 1.0 us after the last byte of its packet, whatever register
reads are pending, and a transfer that begins at that time or later is accepted. No port
accepts a transfer while the logic behind it is in reset. A core soft reset clears every
register, SCRATCH and the counters too.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core
     - The ROI queue, the waiting and walking ROI, the read path and the record in
       progress are dropped. Both rings are marked empty, the frame count restarts at 0 and
       the aligned flag is cleared. The counters and STATUS bit 6 are cleared. The pixel,
       command and record FIFOs are emptied. Pending register reads, the held read and
       those waiting in the command FIFO, are dropped without a reply. A frame in progress
       is not stored, and writing restarts at the next pix_sof.
   * - pixel
     - The row in progress is dropped and the frame in progress is aborted. Its complete
       rows stay readable. The pixel FIFO is emptied and the aligned flag is cleared, so a
       waiting ROI is answered at once with an expired record with the unaligned flag.
       Writing restarts at the next pix_sof. Pending register reads are answered. The
       counters and STATUS bit 6 are kept.
   * - link
     - A partial input packet and the command FIFO are dropped, register reads waiting
       there included. The record being sent is cut, and the rest of it is discarded at
       one word per link cycle, so the output stays idle for as long as the rest would
       have taken to send. Later records, and a register read held in the core, are sent
       whole after it. The counters and STATUS bit 6 are kept.
   * - trst_n, Test-Logic-Reset
     - The TAP returns to IDCODE, which leaves any test mode. No functional logic is
       reset, and no BIST run is started.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0b0001.
There is no boundary-scan register, so EXTEST and SAMPLE are not provided. tdo changes on
the falling edge of tck and is driven only in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - mode
   * - 0x1
     - IDCODE (after reset)
     - 32-bit identifier 0x14B46001
     - func
   * - 0x8
     - SCAN_MODE
     - 1-bit bypass
     - shift when scan_en is high, else capture
   * - 0x9
     - MBIST_RUN
     - 32-bit BIST status
     - bist
   * - 0xA
     - MBIST_STATUS
     - 32-bit BIST status
     - bist
   * - 0xF and all others
     - BYPASS
     - 1-bit bypass
     - func

A mode is a level that holds while its instruction is in the instruction register. Moving
between MBIST_RUN and MBIST_STATUS keeps the chip in bist mode. A BIST run starts when bist
mode is entered, so loading either instruction from a functional one starts a run, and
changing between the two does not start another.

BIST status register
~~~~~~~~~~~~~~~~~~~~

Captured in Capture-DR and shifted out least significant bit first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done: the last run has finished
   * - 1
     - pass: done, and no read differed from its expected word
   * - 2
     - fail: a read differed
   * - 6:3
     - bank of the first failure (the lowest bank among those failing in that cycle)
   * - 15:7
     - address of the first failure
   * - 20:16
     - operation of the first failure, 0 to 21 in March SS order
   * - 21
     - observe: parity of the observation registers on the macros' functional inputs
   * - 31:22
     - zero

The status reads zero while a run is going on and shows the result once the run's done
flag has crossed to tck. It holds until the next run starts and is cleared by rst_n. A
core soft reset does not touch BIST. rst_n while MBIST_RUN or MBIST_STATUS is held starts
a new run after the reset.

BIST run
~~~~~~~~

A run applies March SS, {⇕(w0); ⇑(r0,r0,w0,r0,w1); ⇑(r1,r1,w1,r1,w0);
⇓(r0,r0,w0,r0,w1); ⇓(r1,r1,w1,r1,w0); ⇕(r0)}, from "March SS: A Test for All Static
Simple RAM Faults" (section 4.2), to all twelve macros at once through their BIST ports.
It uses solid backgrounds (all zeros and all ones) and one operation per core cycle, and
takes 22 x 512 = 11,264 operations plus a few cycles of start and finish. Operations are
numbered 0 to 21 in the order of the sequence above. While bist mode holds, the frame
writer, the ROI queue, the read path and the framer are held in reset. Frames on the pixel
bus while bist mode holds are neither stored nor counted. When bist mode
ends, both rings are empty, and writing restarts at the next pix_sof. A record cut by
BIST entry is not completed. A waiting ROI is dropped with the queue, so STATUS bit 5 is 0
after a run. The counters and STATUS bit 6 keep their values.

Scan mode
~~~~~~~~~

In SCAN_MODE every flip-flop outside the tck domain (the TAP and the BIST status crossing)
is in one of eight scan chains. Chain i
shifts in from pix_data[i] and out on link_out_data[i] on the rising edges of the three
functional clocks while scan_en is high. rst_n drives every asynchronous reset directly.
The chain order is given by the netlist that is handed over.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read of one bank in one cycle
     - the write is performed, the read waits and is checked when granted
   * - ROI at a full queue
     - dropped, counted in ROI_DROPPED and in the next record header
   * - packet at a full command FIFO
     - dropped, counted in LINK_ERRORS bits 31:16
   * - register write while the core is in reset
     - dropped, except a SOFT_RESET write, whose domains join the reset
   * - register write while the link is in reset
     - not received
   * - register read and ROIs waiting in the queue
     - the read is answered first, after the record being sent
   * - two soft resets in one write
     - both domains are reset together
   * - BIST entry with a record in flight
     - the record is cut and not completed; the next record starts with a marker
   * - link reset with a record in flight
     - the record is cut between two output cycles; the rest of it is still read and is
       discarded at the link output, one word per link cycle, so later records follow
       after that time
   * - SOFT_RESET write with register reads pending
     - the reset acts when the write's packet ends; a core reset drops the pending reads,
       and a link reset drops those waiting in the command FIFO
   * - pix_sof before row 768
     - the frame ends short; the row in progress is dropped
   * - beat after row 767
     - dropped and counted once per frame in PIXEL_ERRORS
   * - ROI while bist mode holds
     - dropped and counted in ROI_DROPPED
   * - register read while bist mode holds
     - dropped without a reply
   * - SOFT_RESET write while a soft reset is running
     - its domains join the reset, and the 32-cycle count starts again
   * - packet at a full command FIFO while the core is in reset
     - dropped, and counted in LINK_ERRORS bits 31:16 once the reset ends
