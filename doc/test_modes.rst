Knifefish-DHP test modes
========================

Production test of Knifefish-DHP uses three means: full scan in eight chains, March SS
memory BIST on all twelve SRAMs, and the IEEE 1149.1 TAP, which selects the modes and reads
the BIST result. This manual gives the tester the pins, the sequences and the expected
results of each mode. The port list, the port timing in functional operation and the
register map are in the interface manual (Knifefish-DHP interface).

The figures below are those of release 1.2, the layout of commit 022c4bc, which run R24
built from an empty folder with ``make signoff`` (final database sha256 6868ec2bc438).
Run R23, the same flow at commit 1b130ca, gave the same final database. Against release
1.1 (commit 1c3e35d, final database that of run R18) release 1.2 adds 390 spare cells, a
chain-head inverter shared in the pix_clk tree and a clock tree whose gated branches end
in leaves of eight sinks. The flow stitched the chains again, and they came out in release
1.1's order and lengths. The chain map differs from R18's only in the drive strength of 22
scan flip-flops.

Release 1.3 (final database sha256 d98b0b4654ad) is release 1.2's base layers with new metal
masks. It takes six spare cells into use for two STATUS bits, and one of them is a flip-flop,
spare_19_sdfrbpq_1_0, which holds the wait-limit flag. It is stitched in metal into chain 3
at position 514, between u_core.u_framer.map_bits[6]_reg and u_core.u_framer.map_bits[17]_reg,
which share its clock leaf. Chain 3 therefore holds 1,064 scan flip-flops and shifts 1,065
cycles, the other chains keep their lengths, and the scan patterns must be generated again
from the chain map of release 1.3 (``doc/scan_chains_1_3.csv``). Everything else in this
manual holds for both releases, with the 1.3 figures of the clean run R30 where they differ.

The gate-level BIST runs and the timing of each mode are those of R24's sign-off. The
scan shift simulation, the scan observation check, the chain map and its comparison were
run on R23's build, whose final database is R24's, and the March SS fault list on the RTL,
which release 1.2 does not change. Each section names its simulations and what they leave
out. The simulations use the kit's functional cell models without delays, so the timing
that they do not show is taken from R24's sign-off timing of the shift, capture and bist
modes.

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
     - core_clk at 8.333 ns (120 MHz) or slower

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
     - 120 MHz or slower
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
budgets (R24: worst link output setup slack 1.706 ns at the slow corner, on
link_out_data[3]).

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
specification, section "Spare cells"). Release 1.2 has 60 of them. Release 1.3 has 59,
since its used spare flip-flop is in chain 3. Chain i shifts in from
pix_data[i] and out on link_out_data[i], for i from 0 to 7. The tck domain (the TAP, the
BIST status crossing and its reset synchronizer, 66 flip-flops) is not in any chain.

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
the edge). The output times are R24's in shift mode, read on its final database with
sign-off's parasitics and constraints, in a timing session set up as sign-off sets up its
own and giving the same slacks. The latest scan output settles 7.85 ns after the edge
(chain 7 at the slow corner) and the earliest changes 2.50 ns after the next edge (chain 2
at the fast corner). The strobe at 35 ns therefore has 27.1 ns of margin after the settling
time and 7.5 ns before the next change. The scan input reaches the head flip-flops with
3.04 ns of setup to spare at the slow corner (chain 6).

Each chain's last flip-flop reaches its scan-out gate through two delay cells
(``sg13g2_dlygate4sd3_1``), which are added on the routed database. The output pad falls
sooner than it rises at the fast corner, and in shift the scan data can fall where the
forwarded clock rises, so without the delay the scan outputs missed hold against
link_out_clk at its pad. With them R24 meets hold in shift at every corner. At the fast
corner the scan outputs keep 0.215 ns (link_out_data[2]) and the worst path inside the
chip keeps 0.101 ns (``u_core.u_pixel_receiver.low_half[12]_reg`` into the scan input of
``u_core.u_pixel_receiver.entry_data[12]_reg``). Release 1.0 kept 0.269 and 0.112 ns
(R13).

scan_en is a constant in the constraints of every mode, so its delay to the 8,508 scan
flip-flops and the clock gates is not timed. Changing it in the input window leaves it at
least 24 ns to settle before the next rising edge.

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
Positions count from 0 at the head. The map comes from R24's final database. The summary
below was written from R18's and holds for R24, whose chains have the same order.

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
     - 1 where the data arrive inverted from the scan input, which R24 has nowhere

Capture
~~~~~~~

A capture cycle is one 40 ns cycle with scan_en low, in which the clock of the domain
under test pulses once. scan_en falls in the input window of the last shift cycle and
rises in the input window of the capture cycle. The pattern inputs are applied with it.
All link outputs are masked in the capture cycle.

The capture constraints time every domain at its functional period, but paths between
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

Scan simulations
~~~~~~~~~~~~~~~~

``make scan-shift SCAN_SHIFT_DB=<final database>`` writes the netlist of the final database
and simulates in it the entry above, a load of pseudo-random bits on every chain, one
capture with all three clocks pulsed and an unload. It checks Capture-IR, that every
flip-flop outside the tck domain is in the chain report, and that every chain shifts
exactly its length before and after the capture. On R24's final database it passed 10 of 10
checks, with 8,508 scan flip-flops, 8 heads, 66 flip-flops on tck and 60 spare flip-flops
with a tied clock, and Capture-IR read 0001. The strobe in that testbench is 5 ns before
the rising edge. Its inputs and scan_en change 10 ns before the edge, outside the timed
window, which makes no difference without delays.

.. list-table:: Scan shift simulation on R24's final netlist
   :header-rows: 1

   * - chain
     - shift cycles measured
     - chain map
     - after the capture
     - bits changed by the capture
   * - 0
     - 1,064
     - 1,064
     - 1,064
     - 545
   * - 1
     - 1,064
     - 1,064
     - 1,064
     - 554
   * - 2
     - 1,064
     - 1,064
     - 1,064
     - 533
   * - 3
     - 1,064
     - 1,064
     - 1,064
     - 543
   * - 4
     - 1,065
     - 1,065
     - 1,065
     - 534
   * - 5
     - 1,065
     - 1,065
     - 1,065
     - 522
   * - 6
     - 1,065
     - 1,065
     - 1,065
     - 569
   * - 7
     - 1,065
     - 1,065
     - 1,065
     - 533

The shift cycles include the head, so the chains hold 1,063 and 1,064 scan flip-flops, as
the chain map also gives for R24.

``make test-scan-shift`` runs the same simulation on two damaged netlists, each of which
must fail. ``tests/cases/scan_shift_broken_chain.sed`` feeds chain 3's second lockup latch
from its first, and the run must fail on chain 3's length.
``tests/cases/scan_shift_bank0_capture_gate.sed`` is the netlist form of the RTL mutant
that holds bank 0's scan enable low (mutant 24 of the sign-off's mutant check): it ties the
SCE pin of bank 0's read capture gate low, so the 64 capture flip-flops of that bank are
clocked in shift only after a read. Chain 7, which holds them, then matches no shift delay.
On R24's final database both failed as they must, the first on chain 3, which measured 407
shift cycles, and the second on chain 7.

``make scan-observe SCAN_SHIFT_DB=<final database>`` sticks the net on A_DIN[5] and then
the net on A_DIN[32] of bank 3's macro at 0 and compares four capture patterns with the
fault-free netlist. On R24's final database it passed 6 of 6 checks. With A_DIN[32] stuck,
every chain still shifts, and bit 0 of the observation flip-flops of banks 3, 9 and 10
differs in all four patterns, at chain 1 positions 808 and 968 and chain 0 position 733,
where the chain map has them. That is the bit that A_DIN[32] folds into. The stuck net also
feeds A_DIN[32] of banks 9, 10 and 11, but bank 11's fold takes bit 32 from another branch
of the write data net, so its observation flip-flop (chain 0 position 1012) does not see
the fault. Bank 11's macro pin is fed by the buffer wire13666 (sg13g2_buf_4), which hangs on
net13666 behind bank 10's observation tap, while bank 11's fold takes bit 32 from net13671
on the south branch of the same tree. A stuck-at fault on the output of wire13666, or on its
net net13665 up to bank 11's A_DIN[32], is therefore seen by no observation flip-flop. BIST
does not see it either, because BIST writes through the macros' BIST ports. Such a fault
shows only in functional operation, as a wrong bit 32 in every row that bank 11 stores, so
it is left to the functional test. Tracing the whole tree of bit 32 from
u_core.u_frame_writer.write_data[32]_reg finds one more such segment: bank 5's pin is fed by
max_length13673 (sg13g2_buf_4) on net13672, which no fold reads, since bank 5's fold also
takes net13671. Every other segment of the tree of bit 32 reaches at least one bank's fold.
The trees of the other 63 write data bits were not traced. The ECO of release 1.3 does not
touch these nets. The read capture flip-flops read_data[32] of banks 3, 10 and 11 differ in some
of the first three patterns, and these are masked on unload (see "Capture"). In all, 17
unloaded bits differ over the four patterns. This is the one place where a simulation
confirms positions of the map rather than lengths. The net on A_DIN[5] is also the scan
path out of write_data[5] in chain 2, so that fault breaks the chain as well, and its
captures (541 to 592 differing bits a pattern) come from corrupted loads. It does not show
the observation path alone.

Both simulations pulse all three clocks in every capture, which is safe only without
delays. A capture of one domain alone, the exit from scan mode and the shift timing are
not simulated.

``make check-chain-map`` compares the chain map with the chain trace of the scan shift
script on the same database, position by position. On R24's final database it passed 9 of 9
checks: all eight chains agree, and the map names that database's hash. The two traces read
the same connections, so they agree on the order of the flip-flops but do not prove it by
simulation. Apart from the positions above, the simulations show the chain lengths only.

Memory BIST
-----------

A run applies March SS to all twelve macros at once through their BIST ports, one
operation per core cycle: 22 x 512 = 11,264 operations. The run takes 11,271 core cycles
from its start, with two cycles of entry and five of exit and drain. While bist mode holds,
the frame writer, the ROI queue, the read path and the framer are held in reset.

Start, poll and read
~~~~~~~~~~~~~~~~~~~~

1. Apply core_clk at 120 MHz or slower and release rst_n.
2. Load MBIST_RUN (0x9). A run starts when bist mode is entered, so a run also starts from
   scan mode or on MBIST_STATUS. Changing between MBIST_RUN and MBIST_STATUS keeps bist mode
   and starts no run. The bist level reaches the core within three core cycles of
   Update-IR.
3. Wait for done. It rises 11,274 core cycles after Update-IR at the latest, and its
   crossing to tck takes three more tck cycles. At 120 MHz with tck at 10 MHz that is
   11,310 core cycles (94.3 us).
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

The gate-level simulation of R24's sign-off (``make signoff`` at commit 022c4bc) runs
the twelve tests of the testbench on the synthesized and on the final netlist, each from
three random initial states and one of all ones, and all 24 items passed. Three of the
tests run BIST, and their twelve runs on the final netlist gave the results below:

.. list-table::
   :header-rows: 1

   * - test
     - sequence
     - result on R24's final netlist
   * - bist_pass
     - IDCODE, BYPASS and SCAN_MODE loads, observation capture in scan mode, a run left
       halfway, a full run with status read in MBIST_RUN and MBIST_STATUS, exit, TAP
       reset and core reset alone
     - first poll showing done at 11,322 core cycles after Update-IR, status 0x00000003
   * - bist_fault
     - stuck-at-1 cells in banks 9 and 4 at address 77 and in bank 2 at address 200, a run
       entered by MBIST_STATUS and moved to MBIST_RUN halfway, then a second run from
       IDCODE
     - bank 4, address 77, operation 1 (status 0x000126A5), 11,322 core cycles each
   * - bist_traffic
     - BIST entered during a readout and left again, then a record of a frame written
       after the run
     - 11,322 core cycles, status 0x00000003, the record after the run correct

The 11,322 cycles are an upper bound of the wait in step 3, because the testbench polls
every five tck cycles. Its poll before, at 11,262 cycles, read zero.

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
release 1.2's RTL (180 simulations, 55 s including the testbench build).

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
* The check runs outside CI.
