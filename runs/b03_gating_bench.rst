B03: the release 1.1 clock gates and their bench
================================================

Release 1.1 adds eleven clock gates (23 gate cells) for readout power. The pin-level bench
is locked at release 1.0, and a gate that passes too many edges changes no pin in most
cases, so ``knifefish_gating_tb`` was added beside it. It instantiates the pin-level bench,
binds a check into each unit that holds a new gate, and judges every edge of the gate
against the loads due at the unit's own ports: a held command on each command FIFO pop, a
scratch load on each write to SCRATCH, the write data on each pixel FIFO pop, the BIST
registers from the cycle before A_BIST_EN rises to five cycles after the last read, and so
on. A gate that passes an edge with no load due, or holds one back, is an error, and so is
a counter that moves without its own event. The bench runs ``registers`` and ``bist_pass``,
which between them exercise every new gate, and sign-off runs it as an extra bench in the
coverage and mutants checks.

Each bad input below was applied to a copy of the RTL at 1c3e35d and run with Verilator
5.046 (``+verilator+seed+1``). The unpatched RTL passes both runs.

.. list-table::
   :header-rows: 1

   * - bad input
     - ``registers``
     - ``bist_pass``
     - pin-level bench alone
   * - tests/cases/gating_stuck_open.patch (the write gate held open)
     - fails, 25 errors
     - fails, 25 errors
     - passes
   * - tests/cases/gating_tag_window_short.patch (mbist's tag gate open only while reads
       and writes are presented)
     - passes
     - fails, 14 errors
     - passes
   * - tests/cases/gating_bist_stuck_closed.patch (every bank's BIST gate held closed)
     - passes
     - fails, stopped after 36 errors
     - only ``bist_fault`` fails
   * - tests/cases/counter_gate_unmasked.patch (the link counters add on every counted
       event)
     - fails, 4 errors
     - fails, 4 errors
     - passes ``registers``, ``frames`` and ``resets``

.. code-block:: text

   ERROR at 275.5 ns: knifefish_gating_tb.bench.dut.u_core.u_frame_writer.u_write_gate passed an edge with no load due
   ERROR at 31136.3 ns: knifefish_gating_tb.bench.dut.u_core.u_mbist.u_tag_gate held back an edge with a load due
   ERROR at 35061.6 ns: register file: malformed_count changed without its event
   BENCH FAIL registers: 4 errors, 76 records checked

With the entry in signoff/knifefish.toml, ``signoff run signoff/knifefish.toml --only
lock,design,bench,coverage,mutants`` passed: bench 18 of 18, coverage 99.1% of lines, and
mutants 29 of 30 and 18 of 20, the same survivors as without the entry. The run took 942 s
against 948 s without it, on a loaded machine.

What the bench does not do:

- The mutants check runs the benches on a flattened design with no units to bind to, so
  there the gating bench is the pin-level bench alone, and a mutant in a gate enable is
  caught only where it changes a pin. The check replaces a mutant that a proof shows
  changes no output, which a gate held open in a group read only under its valid may be.
- Its check for an unknown gated clock cannot fire under Verilator, which has no unknown
  values, and no four-state run watches the gated clocks.
- Edges in the eight cycles after a reset release or after the test enable falls are not
  judged, and neither is scan shift, which knifefish_internal_tb checks at every gate cell.
- The descriptor gate held closed shows only at the next pop, and in ``registers`` the
  pin-level bench fails first.
- The BIST window follows mbist's four drain cycles. A run left in its first cycle would pass
  one edge with A_BIST_EN low, which the TAP's instruction timing does not allow.
