Knifefish-DHP test modes
========================

Production test of Knifefish-DHP uses three means: full scan in eight chains, March SS
memory BIST on all twelve SRAMs, and the IEEE 1149.1 TAP, which selects the modes and reads
the BIST result. This manual gives the tester the sequences. Pins, the instruction codes and
the BIST status register are defined in the interface manual (Knifefish-DHP interface).

TAP
---

The TAP runs on tck at up to 10 MHz. trst_n low, or five tck cycles with tms high, puts it
in Test-Logic-Reset with IDCODE loaded. The instruction register is 4 bits and is shifted
least significant bit first. A mode holds from Update-IR of its instruction until another
instruction is loaded or the TAP is reset.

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
returns it least significant bit first. BYPASS (0xF) gives a one-bit register.

Scan
----

1. Hold rst_n low, apply the clocks, release rst_n and trst_n.
2. Load SCAN_MODE (0x8). From Update-IR the chip is in scan mode: rst_n drives every
   asynchronous reset directly, and every clock gate follows scan_en.
3. With scan_en high, shift on the rising edges of core_clk, pix_clk and link_clk, driven in
   phase at 40 ns (25 MHz). Chain i takes its input on pix_data[i] and drives its output on
   link_out_data[i], for i from 0 to 7. tck and the TAP are not part of any chain.
4. With scan_en low, pulse the clocks of the domain under test once to capture. The link
   outputs are masked in the capture cycle.
5. Shift the result out while the next pattern is shifted in. link_out_data[7:0] are
   strobed once a shift cycle, before the next rising edge, and the other link outputs are
   masked.

The chains are stitched in placement order, so their order and lengths are given by the
netlist that is handed over and by the flow's chain report (``reports/scan_chains.txt``).
All eight chains are within 10 flip-flops of each other. Each chain starts with a head
flip-flop on the falling edge of pix_clk, which takes the scan input half a cycle ahead of
the chain, so a chain shifts one bit more than it has scan flip-flops. A lockup latch sits
wherever a chain passes from one clock to another on the same edge, so the three clocks
must rise together within the latch's half period.

The shift constraints cut the hold checks from registers to the scan flip-flops' D pins.
With scan_en high each scan flip-flop (sg13g2_sdfrbpq) loads SCD, and its Liberty function
then ignores D. That every scan flip-flop's SCE follows scan_en is shown by
``make scan-shift``, which shifts patterns through all eight chains of the final netlist and
compares every bit: a flip-flop that loaded D would break its chain. The input ports keep
their hold checks to D pins.

Each SRAM bank holds eight observation flip-flops on XOR trees of the macro's functional
inputs (A_DIN, A_ADDR, A_MEN, A_WEN, A_REN). They are in the chains and are clocked only in
scan mode, so capture patterns reach the functional macro inputs and the logic in front of
them, which BIST does not use.

Memory BIST
-----------

1. Apply core_clk at 120 MHz or slower and release rst_n.
2. Load MBIST_RUN (0x9). Entering bist mode starts a run on all twelve macros at once and
   holds the functional logic in reset.
3. Wait at least 11,300 core cycles (94.2 us at 120 MHz). The run itself takes 11,271 core
   cycles from its start.
4. Load MBIST_STATUS (0xA), which keeps bist mode and does not start a new run, and shift
   the 32-bit status out. Bit 0 is done, bit 1 pass and bit 2 fail. For a failure, bits 6:3
   give the bank, 15:7 the address and 20:16 the operation (0 to 21 in March SS order) of
   the first failing read.
5. Load IDCODE or BYPASS to leave bist mode. Both frame rings are then empty, and the frame
   numbering must be set again through FRAME_NEXT before ROIs are answered.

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
words and all twelve banks are among the cases. The table lists ``make mbist-faults`` at
commit 116b888 (180 simulations, 88 s on one core including the testbench build).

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
