Knifefish-DHP test modes
========================

Production test of Knifefish-DHP uses three means: full scan in eight chains, March SS
memory BIST on all twelve SRAMs, and the IEEE 1149.1 TAP, which selects the modes and reads
the BIST result. This manual gives the tester the pins, the sequences and the expected
results of each mode. The port list, the port timing in functional operation and the
register map are in the interface manual (Knifefish-DHP interface).

The figures below are those of the current layout, a full build of the flow at the
133.3 MHz period, signed at both core speed grades. They come from its clean run R53, a
build of commit 6df6261 in a fresh clone with an empty build folder (final database sha256
44a131cd32ba).
The chains are stitched in the order of this layout's own placement, so its chain map and
scan patterns are its own. The metal-only change of release 1.3, which stitched a spare
flip-flop into chain 3, is not part of it. STATUS bits 5 and 6 of that change are built
from the RTL, and every spare cell is unused.

The gate-level BIST runs and the timing of each mode are those of R53's sign-off under
both configurations. The scan shift simulation, the chain map and its comparison ran in
R53's ``make signoff-scripts`` on the final database, and the scan observation simulation
and the damaged scan shift cases ran on the same database in a second clone. CI runs the
shift and observation simulations on the placed database of every landing. The March SS
fault list runs on the RTL, whose MBIST and banks are those of release 1.2. Each section
names its simulations and what they leave out.
The simulations use the kit's functional cell models without delays, so the timing that
they do not show is taken from sign-off's timing of the shift, capture and bist modes. The
sequences are the same at both grades, apart from the rate of core_clk in bist.

Modes
-----

A test mode is a level that the TAP holds while its instruction is in the instruction
register. trst_n, or the Test-Logic-Reset state, returns the TAP to IDCODE and the chip to
functional operation.

.. list-table::
   :header-rows: 1

   * - mode
     - instruction
     - scan_en
     - clocks
   * - func
     - IDCODE (after reset), BYPASS
     - ignored
     - functional rates
   * - shift
     - SCAN_MODE
     - high
     - core_clk, pix_clk and link_clk in phase at 40 ns (25 MHz)
   * - capture
     - SCAN_MODE
     - low
     - one pulse of one functional clock
   * - bist
     - MBIST_RUN or MBIST_STATUS
     - ignored
     - core_clk at the grade's period, 8.333 ns (120 MHz) or 7.5 ns (133.3 MHz), or
       slower

Pins in each mode
~~~~~~~~~~~~~~~~~

"Masked" means that the tester must not compare the pin. tck is not in any chain, so it
can run or stop in shift and capture. tms must then stay low so that the TAP remains in
Run-Test/Idle.

.. list-table::
   :header-rows: 1

   * - pins
     - shift
     - capture
     - bist
   * - core_clk
     - shift clock
     - one pulse in the domain under test, else low
     - the grade's rate or slower
   * - pix_clk
     - shift clock, chain heads on its falling edge
     - one pulse in the domain under test, else low
     - functional rate as simulated, or low
   * - link_clk
     - shift clock
     - one pulse in the domain under test, else low
     - functional rate as simulated, or low
   * - rst_n
     - high
     - high
     - high
   * - trst_n
     - high
     - high
     - high
   * - scan_en
     - high
     - low
     - ignored
   * - pix_data[7:0]
     - scan inputs of chains 0 to 7
     - pattern inputs
     - don't care
   * - pix_data[31:8], pix_valid, pix_sof, link_in_valid, link_in_data[7:0]
     - don't care
     - pattern inputs
     - don't care
   * - link_out_data[7:0]
     - scan outputs of chains 0 to 7, strobed once a cycle
     - masked
     - masked
   * - link_out_data[15:8], link_out_valid, link_out_clk
     - masked
     - masked
     - masked
   * - tck, tms, tdi
     - tck free or low, tms low
     - tck free or low, tms low
     - TAP sequences, tck at 10 MHz or slower
   * - tdo
     - high impedance
     - high impedance
     - BIST status in Shift-DR

In scan mode rst_n drives every asynchronous reset directly, so rst_n low clears every
chain flip-flop that has a reset. In bist mode the link outputs carry no record and are
masked for that reason. Their timing is met all the same, since bist takes the func
budgets (R53: worst link output setup slack 1.733 ns at the slow corner, on
link_out_data[7], at both grades).

TAP
---

The TAP runs on tck at up to 10 MHz. tms and tdi are taken on the rising edge of tck and
may change up to 40 ns after it. tdo changes on the falling edge and is strobed on the
next rising edge. It is driven only in Shift-IR and Shift-DR. trst_n low, or five tck
cycles with tms high, puts the TAP in Test-Logic-Reset with IDCODE loaded.

The instruction register is 4 bits and is shifted least significant bit first. Capture-IR
loads 0b0001, which appears on tdo while an instruction is shifted in and confirms that the
TAP is in step. A mode holds from the falling edge of tck in Update-IR until another
instruction is loaded or the TAP is reset.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - mode
   * - 0x1
     - IDCODE (after reset)
     - 32-bit identifier
     - func
   * - 0x8
     - SCAN_MODE
     - 1-bit bypass
     - shift when scan_en is high, else capture
   * - 0x9
     - MBIST_RUN
     - 32-bit BIST status
     - bist, starts a run on entry
   * - 0xA
     - MBIST_STATUS
     - 32-bit BIST status
     - bist, starts a run on entry
   * - 0xF and every other code
     - BYPASS
     - 1-bit bypass
     - func

There is no boundary-scan register, so EXTEST and SAMPLE are not provided.

.. list-table::
   :header-rows: 1

   * - step
     - tms sequence from Run-Test/Idle
   * - load an instruction
     - 1, 1, 0, 0 (Shift-IR), four bits with tms 0, 0, 0, 1 on the last, then 1, 0
   * - shift a data register
     - 1, 0, 0 (Shift-DR), n bits with tms 1 on the last, then 1, 0

Identification
--------------

After reset the data register is IDCODE, 0x14B46001. Shifting 32 bits out of Shift-DR
returns it least significant bit first. BYPASS gives a one-bit register that is captured
as 0.

Scan
----

Every flip-flop outside the tck domain is in one of eight chains, except the unused spare
flip-flops of the base layers, whose clock, reset and scan pins are tied low (Knifefish-DHP
specification, section "Spare cells"). Chain i shifts in from pix_data[i] and out on
link_out_data[i], for i from 0 to 7. The tck domain (the TAP, the BIST status crossing and
its reset synchronizer, 66 flip-flops) is not in any chain.

Entry and exit
~~~~~~~~~~~~~~

1. Hold rst_n and trst_n low and give four cycles of the shift clocks, then release both
   and give four more.
2. Stop core_clk, pix_clk and link_clk low. Reset the TAP with five tck cycles of tms high
   and one of tms low, then load SCAN_MODE (0x8). tdo must give 0001 during Shift-IR.
3. Shift and capture as below, starting each shift cycle with the clocks low.
4. To leave scan mode, stop the clocks low and load IDCODE, or pulse trst_n low. Then
   apply rst_n as at power-up, because the chains leave every register in an arbitrary
   state.

The mode level is not synchronized to the functional clocks, since in scan mode those are
driven by the tester. It must therefore change only while they are stopped.

Shift
~~~~~

A shift cycle is 40 ns. Times are from the rising edge of the three shift clocks at their
pads.

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 0 ns
     - core_clk, pix_clk and link_clk rise together, and the chains shift
   * - 0 to 16 ns
     - pix_data[7:0] and scan_en may change
   * - 7.9 ns
     - link_out_data[7:0] settled with the bit of the last position
   * - 20 ns
     - the three clocks fall, and each chain head takes its scan input
   * - 35 ns
     - strobe link_out_data[7:0]
   * - 40 ns
     - next rising edge

The input window is that of the shift constraints (inputs 0 to 40% of the period after
the edge). The output times are those of R53's sign-off timing in shift mode, on its own
parasitics at the 5 pF board load, from the clock edge at the pads. The latest scan output
settled 7.91 ns after the edge (chain 1 at the slow corner) and the earliest changed
2.50 ns after the next edge (chain 3 at the fast corner), so the strobe at 35 ns has
27.1 ns of margin after the settling time and 7.5 ns before the next change. The scan
input has 2.94 ns of setup at the head flip-flops at the slow corner (pix_data[6] into
chain 6). Shift timing is the same at both grades.

Each chain's last flip-flop reaches its scan-out gate through two delay cells
(``sg13g2_dlygate4sd3_1``), which are added on the routed database. The output pad falls
sooner than it rises at the fast corner, and in shift the scan data can fall where the
forwarded clock rises, so without the delay the scan outputs missed hold against
link_out_clk at its pad. With them R53 meets hold in shift at every corner. At the fast
corner the scan outputs keep 0.211 ns (link_out_data[3]) and the worst path inside the
chip keeps 0.094 ns (``u_core.u_pixel_receiver.low_half[23]_reg`` into the scan input of
``u_core.u_pixel_fifo.gen_entry[1].entry_data[20]_reg``).

scan_en is a constant in the constraints of every mode, so its delay to the 8,554 scan
flip-flops (R53) and the clock gates is not timed. Changing it in the input window leaves
it at least 24 ns to settle before the next rising edge.

Each chain begins with a head flip-flop on the falling edge of pix_clk, which takes the
scan input half a cycle ahead of the chain, so a chain shifts one bit more than it has scan
flip-flops. A lockup latch sits wherever a chain passes from one clock to another on the
same edge. It adds no shift cycle, but it needs the three clocks to rise together within
its half period. The chain outputs pass through the scan-out multiplexer without
inversion.

The first bit shifted into a chain ends in its last position. After a capture, the strobe
before the first shift edge gives the last position, and the strobe before the k-th edge
gives position L - 1 - k, where L is the chain's number of shift cycles.

Chains
~~~~~~

The chains are stitched in placement order after global placement, so their order is a
property of the final database. ``make chain-map`` writes it from there: the summary below
and ``doc/scan_chains.csv``, which lists every element of every chain in shift order.
Positions count from 0 at the head. The map names the database that it was written from.
The committed map is R53's, written by its ``make signoff-scripts`` from its final
database.
Chains 0 to 5 hold 1,069 scan flip-flops and chains 6 and 7 hold 1,070, each behind its
head, so they shift 1,070 and 1,071 cycles. Scan patterns must be generated from the map
of the layout under test.

.. include:: scan_chains.rst

.. list-table:: Columns of the chain map
   :header-rows: 1

   * - column
     - content
   * - chain
     - chain number, equal to the bit of pix_data and link_out_data
   * - position
     - shift position from the scan input, empty for a lockup latch
   * - kind
     - head, flop or lockup
   * - instance, cell
     - instance name as in the handed-over netlist, and its cell
   * - clock, edge
     - clock port, and the active edge of a flip-flop (rise or fall) or the clock level at
       which a lockup latch is open (low or high)
   * - segment
     - a number that changes wherever the clock or edge changes
   * - inverted
     - 1 where the data arrive inverted from the scan input, which the committed map has
       nowhere

Capture
~~~~~~~

A capture cycle is one 40 ns cycle with scan_en low, in which the clock of the domain
under test pulses once. scan_en falls in the input window of the last shift cycle and
rises in the input window of the capture cycle. The pattern inputs are applied with it.
All link outputs are masked in the capture cycle.

The capture constraints time every domain at its functional period, core_clk at the
grade's period, but paths between
two of the functional clocks end in synchronizers or FIFO entries and have no hold check
in capture. Only one of core_clk, pix_clk and link_clk should therefore pulse in a capture
cycle.

The following are unknown after a capture and must be masked on unload:

- the read capture registers of each bank (read_data, 64 flip-flops per bank), whenever
  the load sets that bank's read_pending or a functional read reaches the macro, since
  they take the macro's A_DOUT, which scan does not control
- with two clocks pulsed in one capture, every flip-flop fed from the other domain

Observation flip-flops
~~~~~~~~~~~~~~~~~~~~~~

The functional inputs of each macro (A_DIN, A_ADDR, A_MEN, A_WEN and A_REN, 76 pins) are
folded by XOR trees onto eight observation flip-flops in its bank (observe_register). They
are in the chains and are clocked only in scan mode, so a capture records the functional
macro inputs, which BIST does not use. A stuck macro input then shows in the unload as a
flipped observation bit. rst_n clears them. The BIST status also reports their parity in
bit 21.

A fold observes a macro input only where it reads the net that drives the pin. Timing and
slew repair buffer the macro input nets by position, and can leave a fold input on one
branch of a buffer tree and the macro pin on another. A stuck-at fault on the pin's own
branch then reaches no observation flip-flop. BIST writes through the BIST ports and does
not see it either, so such a fault shows only in functional operation. From release 1.4
the folds are mapped on their own in synthesis, and after each repair (placement, clock
tree, test-mode hold and the ECO rounds) every fold input that sits on another branch moves
behind a buffer on the net of its bank's own pin (``flow/macro_taps.tcl``).

``make check-macro-taps`` traces each of the 912 functional macro inputs from its pin up
the buffer tree and fails on an input with a segment that no fold of its bank reads.
``make test-macro-taps`` puts a buffer in front of bank 3's A_DIN[32] pin, and the check
must fail on that pin.

.. list-table:: make check-macro-taps on each final database
   :header-rows: 1

   * - final database
     - inputs with an unobserved segment
     - unobserved nets
     - run of the database
   * - release 1.2 (sha256 6868ec2bc438)
     - 261 of 912 (217 A_DIN, 41 A_ADDR, 3 A_MEN)
     - 502
     - R30's build
   * - release 1.3 (sha256 d98b0b4654ad)
     - 261 of 912 (217 A_DIN, 41 A_ADDR, 3 A_MEN)
     - 502
     - R30
   * - release 1.4 before the fix (9d88200)
     - 288 of 912
     - 520
     - R34
   * - current layout (sha256 44a131cd32ba)
     - 0 of 912
     - 0
     - R53

The first three rows were checked with the script of a22dd87, and the last in R53's
``make signoff-scripts``, where the failing case failed as it must. On release 1.3 banks 5
and 11 have the most (40 and 42 A_DIN inputs). Two of these inputs were known from the scan
observation simulation of release 1.2, in which bank 11's fold read A_DIN[32] from another
branch of the write data tree and missed a stuck pin. The others were not traced before
the check. On R53's layout the simulation sees that fault in bank 11 (see "Scan
simulations").

Spare flip-flops
~~~~~~~~~~~~~~~~

The base layers carry 390 spare cells in 30 clusters, among them 60 spare flip-flops
(``sg13g2_sdfrbpq_1``), two in each cluster. R53's layout uses none of them. An unused spare
flip-flop has its clock, reset, data, scan data and scan enable pins tied low, so it is in
no chain and is held in reset. The scan shift simulation and the chain map count it apart
from the chains, and fail on a spare flip-flop that is clocked but not stitched. A later
metal-only change that takes a spare flip-flop into use stitches it into the nearest chain
in metal (Knifefish-DHP specification, section "Spare cells"), which adds one shift cycle
to that chain, and the chain map and the scan patterns must then be generated again.

Scan simulations
~~~~~~~~~~~~~~~~

``make scan-shift SCAN_SHIFT_DB=<final database>`` writes the netlist of the final database
and simulates in it the entry above, a load of pseudo-random bits on every chain, one
capture with all three clocks pulsed and an unload. It checks Capture-IR, that every
flip-flop outside the tck domain is in the chain report, and that every chain shifts
exactly its length before and after the capture. The strobe in that testbench is 5 ns
before the rising edge. Its inputs and scan_en change 10 ns before the edge, outside the
timed window, which makes no difference without delays. CI runs it on the placed database
of every landing, and ``make signoff`` on the final one.

On R53's final database it passed 10 of 10 checks, with 8,554 scan flip-flops, 8 heads,
66 flip-flops on tck and 60 spare flip-flops with a tied clock, and Capture-IR read 0001.
Every chain shifted its length from the chain report (1,070 cycles for chains 0 to 5 and
1,071 for chains 6 and 7, head included) before and after the capture, and the capture
changed 518 to 569 bits a chain.

``make test-scan-shift`` runs the same simulation on two damaged netlists, each of which
must fail. ``tests/cases/scan_shift_broken_chain.sed`` feeds chain 3's second lockup latch
from its first, and the run must fail on chain 3's length.
``tests/cases/scan_shift_bank0_capture_gate.sed`` is the netlist form of the RTL mutant
that holds bank 0's scan enable low (mutant 24 of the sign-off's mutant check): it ties the
SCE pin of bank 0's read capture gate low, so the 64 capture flip-flops of that bank are
clocked in shift only after a read. The chain that holds them then matches no shift delay.
On release 1.2's final database (R24) both failed as they must, the first on chain 3,
which measured 407 shift cycles, and the second on chain 7. ``make signoff`` does not run
them, so they were run on R53's final database in a second clone, where both failed as
they must, the first on chain 3, which measured 445 shift cycles, and the second on
chain 7. CI runs them on the placed database of every landing.

``make scan-observe SCAN_SHIFT_DB=<final database>`` sticks the net on A_DIN[5] and then
the net on A_DIN[32] of bank 3's macro at 0 and compares four capture patterns with the
fault-free netlist. On R53's final database it passed 6 of 6 checks. With A_DIN[32] stuck,
every chain still shifted, so only a capture can detect the fault. Bit 0 of the
observation flip-flops of banks 3, 9, 10 and 11 differed in all four patterns, at the
positions that the chain map gives them. That is the bit that A_DIN[32] folds into. The
stuck net also feeds A_DIN[32] of banks 9, 10 and 11, and the fold of each bank reads the
net of its own pin, so all four banks see the fault. The read capture flip-flops
read_data[32] of bank 9 in the third pattern and of bank 10 in the fourth differed as
well, and they are masked on unload (see "Capture"). In all, 18 unloaded bits differed
over the four patterns. In R53's layout the net on A_DIN[5] also feeds the scan input of
``u_core.u_frame_writer.write_data[35]_reg`` in chain 3. With that net stuck, chain 3 no
longer shifts its length, and the chain test detects the fault. The captures of that case
start from corrupted loads and do not show whether the folds see the pin. The A_DIN[32]
case is the one place where a simulation confirms positions of the map rather than
lengths. On release 1.2 (R24) the same run had seen A_DIN[32] only in banks 3, 9 and 10,
and the A_DIN[5] fault had broken chain 2, whose scan path shared that net.

Both simulations pulse all three clocks in every capture, which is safe only without
delays. A capture of one domain alone, the exit from scan mode and the shift timing are
not simulated.

``make check-chain-map`` compares the chain map with the chain trace of the scan shift
script on the same database, position by position. On R53's final database it passed 9
of 9 checks: all eight chains agree, and the map names that database's hash.
Its three failing cases (a forked chain head, an unstitched spare flip-flop and two swapped
positions) failed as they must. The two traces read the same connections, so they agree on
the order of the flip-flops but do not prove it by simulation. Apart from the positions
above, the simulations show the chain lengths only.

Memory BIST
-----------

A run applies March SS to all twelve macros at once through their BIST ports, one
operation per core cycle: 22 x 512 = 11,264 operations. The run takes 11,271 core cycles
from its start, with two cycles of entry and five of exit and drain. While bist mode holds,
the frame writer, the ROI queue, the read path and the framer are held in reset.

Start, poll and read
~~~~~~~~~~~~~~~~~~~~

1. Apply core_clk at the grade's rate (120 MHz or 133.3 MHz) or slower and release rst_n.
2. Load MBIST_RUN (0x9). A run starts when bist mode is entered, so a run also starts from
   scan mode or on MBIST_STATUS. Changing between MBIST_RUN and MBIST_STATUS keeps bist mode
   and starts no run. The bist level reaches the core within three core cycles of
   Update-IR.
3. Wait for done. It rises 11,274 core cycles after Update-IR at the latest, and its
   crossing to tck takes three more tck cycles. With tck at 10 MHz that is 11,310 core
   cycles (94.3 us) at 120 MHz and 11,314 core cycles (84.9 us) at 133.3 MHz.
4. Shift the 32-bit status out. MBIST_RUN and MBIST_STATUS both select it, and reading it
   does not start a run.
5. Load IDCODE or BYPASS to leave bist mode. Both frame rings are then empty, and the frame
   numbering must be set again through FRAME_NEXT before ROIs are answered. Leaving bist
   mode during a run stops the run, and done stays low.

To poll, the tester enters Capture-DR with tms 1, 0 from Run-Test/Idle. Each poll is then
tms 0, 1, which captures the status and gives bit 0 on tdo at the second rising edge,
followed by 1, 1, 0 back to Capture-DR while bit 0 is 0, or by 1, 0 to Run-Test/Idle once
it is 1. A poll takes five tck cycles.

BIST status
~~~~~~~~~~~

The status is shifted out least significant bit first.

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
     - observe: parity of the observation flip-flops at their last capture
   * - 31:22
     - zero

A passing run reads 0x00000003, or 0x00200003 when the observation flip-flops hold odd
parity from a scan capture since the last rst_n. The status reads zero from the start of a
run until its done flag has crossed to tck, holds until the next run starts and is cleared
by rst_n. The result must be read before bist mode is left, because entering it again
starts a new run.

BIST simulations
~~~~~~~~~~~~~~~~

The gate-level simulation of R53's sign-off runs the twelve tests of the testbench on the
synthesized and on the final netlist, each from three random initial states and one of all
ones. All 24 items passed under each configuration, with core_clk at 8.333 ns and at
7.5 ns. Three of the tests run BIST, and their runs on the final netlist gave the results
below. The testbench checks each status against the expected word shown.

.. list-table::
   :header-rows: 1

   * - test
     - sequence
     - result on R53's final netlist
   * - bist_pass
     - IDCODE, BYPASS and SCAN_MODE loads, observation capture in scan mode, a run left
       halfway, a full run with status read in MBIST_RUN and MBIST_STATUS, exit, TAP
       reset and core reset alone
     - first poll showing done at 11,322 core cycles after Update-IR at 120 MHz and
       11,313 at 133.3 MHz, status 0x00000003
   * - bist_fault
     - stuck-at-1 cells in banks 9 and 4 at address 77 and in bank 2 at address 200, a run
       entered by MBIST_STATUS and moved to MBIST_RUN halfway, then a second run from
       IDCODE
     - bank 4, address 77, operation 1 (status 0x000126A5), 11,322 and 11,313 core
       cycles each
   * - bist_traffic
     - BIST entered during a readout and left again, then a record of a frame written
       after the run
     - 11,322 and 11,313 core cycles, status 0x00000003, the record after the run correct

The cycle counts are an upper bound of the wait in step 3, because the testbench polls
every five tck cycles (60 core cycles at 120 MHz, about 67 at 133.3 MHz).

The status reads zero while a run is going on, so polling bit 0 is enough to wait for the
end.

March SS fault coverage
-----------------------

The coverage of the BIST is shown in RTL simulation by injecting, one at a time, every
static fault primitive of "March SS: A Test for All Static Simple RAM Faults" (section 3,
tables 1 and 2) into the testbench model of one macro. Each run loads MBIST_RUN through
the TAP, polls done, reads the status under MBIST_RUN and again under MBIST_STATUS, and
compares pass, fail, bank, address, operation and the observe bit with an expectation
computed from the March SS sequence and the fault primitive. A fault-free run comes first
and must pass. Every run is made twice, with every word of the macros at 0 and at 1 before
the run, because several primitives are already sensitized by the first w0 element.

Single-cell primitives sit in one cell. A two-cell primitive has its aggressor in another
word of the same macro, once below and once above the victim, so each primitive of tables 1
and 2 gives two cases, as in the paper's table 4. Cells at addresses 0 and 511, adjacent
words and all twelve banks are among the cases. The table lists ``make mbist-faults`` on
release 1.2's RTL (180 simulations, 55 s including the testbench build). The current
``mbist`` and ``sram_bank`` are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - class
     - cases
     - runs
     - detected, status as expected
     - escaped
     - misreported
   * - SF
     - 2
     - 4
     - 4
     - 0
     - 0
   * - TF
     - 2
     - 4
     - 4
     - 0
     - 0
   * - WDF
     - 2
     - 4
     - 4
     - 0
     - 0
   * - RDF
     - 2
     - 4
     - 4
     - 0
     - 0
   * - DRDF
     - 2
     - 4
     - 4
     - 0
     - 0
   * - IRF
     - 2
     - 4
     - 4
     - 0
     - 0
   * - CFst
     - 8
     - 16
     - 16
     - 0
     - 0
   * - CFds (read, transition and non-transition write)
     - 24
     - 48
     - 48
     - 0
     - 0
   * - CFtr
     - 8
     - 16
     - 16
     - 0
     - 0
   * - CFwd
     - 8
     - 16
     - 16
     - 0
     - 0
   * - CFrd
     - 8
     - 16
     - 16
     - 0
     - 0
   * - CFdrd
     - 8
     - 16
     - 16
     - 0
     - 0
   * - CFir
     - 8
     - 16
     - 16
     - 0
     - 0
   * - faults in several banks
     - 5
     - 10
     - 10
     - 0
     - 0

No fault escaped and every status was as expected. For the primitives of the paper's table 3
the first failing operation is that table's detecting operation wherever the first w0
sensitizes nothing. The transition coupling faults are taken as table 2 gives them (0w1 and
1w0 on the victim).

The runs with faults in several banks check the order of the result. The status is given
as bank, address and operation.

.. list-table::
   :header-rows: 1

   * - run
     - faults
     - status
   * - banks_same_cycle
     - RDF <r0/↑/1> at word 77 of banks 4, 9 and 11
     - 4, 77, 1 (lowest bank of the cycle)
   * - banks_earliest
     - RDF at word 400 of bank 2, IRF at word 20 of bank 10, DRDF <r1/↓/1> at word 3 of bank 6
     - 10, 20, 1 (earliest failure, not lowest bank)
   * - banks_descending
     - CFrd <0;r0/↑/1> with the victim at word 150 of bank 0 and at word 200 of bank 1
     - 1, 200, 11 (the descending element reaches word 200 first)
   * - bank_two_faults
     - CFds <r0;1/↓/-> with the victim at word 100 and the aggressor at word 400, and IRF
       <r1/1/0> at word 350, all in bank 3
     - 3, 100, 6
   * - banks_all
     - one primitive of a different class in each of the twelve banks
     - 10, 12, 1 from zeros, 2, 10, 1 from ones

The faults are listed in ``tests/cases/mbist_faults.txt``, and the model takes them as
``+sram_primitive`` entries (the format is given in ``tb/sram_macro_model.sv``). The run
writes a table of every simulation to ``build/knifefish/mbist_faults/mbist_faults.txt``.
``make test-mbist-faults`` shows that the check fails: a coupling fault with both cells in
one word escapes (``tests/cases/mbist_faults_intra_word.txt``), and a listed first failure
at the wrong address is reported as misreported
(``tests/cases/mbist_faults_wrong_address.txt``).

Limits of the result:

* March SS writes solid words, so a coupling fault between two cells of one word is not
  covered in general. CFst <0;1/0/-> inside one word escapes, as the failing case above
  shows. Two-cell coverage is required between words only.
* The faults are functional models in the testbench's macro model at RTL, not defects of
  the kit's macro, and they were not run on the final netlist.
* Only the solid power-up states (all zeros, all ones) were run. Other states change only
  what the first w0 element sensitizes.
* Linked, dynamic, address decoder and data retention faults were not run. The expected
  status takes each fault alone, so a run whose faults share a cell is refused.
* The expected operation follows the RTL's ascending address order for the two elements
  of free order (w0 and the final r0). Another order is allowed by the paper and would move
  the first failure of some primitives.
* The expected status and the fault model of the macro read the same primitives, so their
  agreement does not check how a primitive is interpreted. Table 3 of the paper is an
  outside reference for CFds, CFwd, CFdrd and CFtr only.
* The observe bit is checked at 0 only, since no scan capture precedes these runs.
* The check runs in CI (``make ci``), with core_clk at 8.333 ns only.
