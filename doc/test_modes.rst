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
