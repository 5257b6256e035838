B02: mutant survivors and the grant sweep
=========================================

``signoff run signoff/knifefish.toml --only lock,design,bench,coverage,mutants`` at commit
34bf31d passed every group it ran, with the twelve bench runs including the new
``grant_sweep``. The same command at b12b7b9 gave the figures before it. Two control
mutants survive, as they did in R09, and both are equivalent at
the chip's pins under the specification's clocks. They are explained below. Nothing in
rtl/ or in the existing tests was changed for them.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1528 s
   PASS  coverage     3 of 3 items passed, 1530 s
   PASS  mutants      2 of 2 items passed, 1970 s
         note: survivor 96 (control): rtl/mbist.sv:235: 'state == STATE_DRAIN && drain_count == 2'd0 && final_step' inverted as the condition of 'if (...) begin', in the logic of u_core.u_mbist.observe
         note: survivor 104 (control): rtl/reset_sync.sv:19: u_core.gen_bank[0].u_bank.scan_mode stuck at 1 as the condition of 'scan_mode ? reset_n : stage[1]', in the logic of u_core.u_pixel_fifo.u_write_reset_in_read.sync_reset_n

.. list-table::
   :header-rows: 1

   * - figure
     - commit b12b7b9 (before)
     - commit 34bf31d (after)
   * - bench runs passing
     - 11 of 11
     - 12 of 12
   * - lines, branches
     - 99.07%, 98.25%
     - 99.07%, 98.25%
   * - mutants caught, all
     - 30 of 30 (96.7% by the own bench alone)
     - 30 of 30 (96.7% by the own bench alone)
   * - mutants caught, control
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)

Mutant 96, the observe sample
-----------------------------

The mutant loads ``observe`` from ``observe_sampled`` in every cycle that is neither a run
start nor the done cycle, and holds it in the done cycle. The design loads it only in the
done cycle. Status bit 21 is ``status_valid && observe``, and no other output uses
``observe``, so the mutant shows only if ``observe_sampled`` changes between the done cycle
(less one) and a capture of the status with ``status_valid`` high.

The observation registers change only on a core clock edge with scan_mode high, or on
``core_por_n``. ``core_por_n`` also clears ``done`` and, through ``test_reset_n``,
``status_open``. scan_mode and bist_mode_tck come from one TAP instruction, so they are
never high together. ``status_open`` falls at the first TCK edge with bist_mode_tck low and
rises again only once ``done_tck`` is seen low with bist_mode_tck high. Every return to
MBIST_RUN or MBIST_STATUS from SCAN_MODE takes an IR scan of ten TCK periods, so the core
sees bist_mode low, ``armed`` is set and a run starts, which clears ``observe`` in both
designs. A trst_n pulse clears ``done_tck`` but also returns the TAP to IDCODE, and by the
next Update-IR to a BIST instruction ``done_tck`` is high again, so the status stays closed
until that new run starts. From such a start to the status read scan_mode stays low, so
``observe_sampled`` is constant through the run and both designs load the same value.

The argument assumes at least two core clock edges while a non-BIST instruction is held,
which the specification's 120 MHz core clock and 10 MHz TCK give many times over. The
sequences suggested for this mutant were simulated against a copy of the RTL with the
mutation typed in: a capture after a run followed by MBIST_STATUS, the same after a trst_n
pulse, and SCAN_MODE loaded from MBIST_STATUS and back. The design and the mutant gave the
same status words. Note that those captures had static pins, and with every bank idle the
twelve folds are equal and the parity is 0, so observe was 0 throughout. A capture whose
parity differs needs pins that move over the capture edge, which the bench does not judge.

Mutant 104, the pixel FIFO's reset bypass
-----------------------------------------

The mutant passes the pixel-domain reset (``pixel_reset_n``) straight to the read side of
the pixel FIFO, where the design takes it through two core flops. In scan mode both select
``reset_n``, so scan mode, and a capture after rst_n is released in scan mode, cannot show
it. The chip's scan outputs are tie cells at RTL in any case. The two differ only while
``pixel_reset_n`` is high and ``stage[1]`` is low, which lasts at most two core edges after
``pixel_reset_n`` rises, also when scan_mode falls inside that window.

Before that rise the pixel receiver, the FIFO's write side and, in both designs, its read
side are in reset. The first FIFO write needs the beat register, two beats and the entry
register, so ``write_gray`` first changes on the fourth pix_clk edge after the rise, more
than 30 ns later. The design's read side leaves reset after the second core edge, at most
16.7 ns after the rise. Until then the mutant's read side samples a write pointer of 0, so
it keeps its reset state (pointers 0, empty set, synchronizer 0), and from the third core
edge both designs hold the same state. The condition is two core periods shorter than
three pixel periods, which holds with margin at 8.333 ns and 10 ns.

The mutant can be told apart only with core_clk stopped in functional mode for some
100 ns after a pixel reset ends while pix_clk and the pixel bus run. The read side then
starts two core cycles earlier and the FIFO, which drops a word that finds it full, can
keep one more word. The specification gives no outcome for that case, so no test is
written for it. A scenario with rst_n released 2 to 17 ns before the Update-IR that leaves
SCAN_MODE, and one with a pixel soft reset and traffic at the first allowed edge, were
simulated against the typed-in mutant and passed on both.

Mutant 24, bank 0's scan enable
-------------------------------

The release run R15, which counts the design's own bench alone, lists a third survivor:

.. code-block:: text

   note: survivor 24 (all): rtl/test_control.sv:17: u_core.u_test_control.scan_en stuck at 0 in
   'scan_en && scan_mode', in the logic of u_core.gen_bank[0].u_bank.scan_enable

In bank 0 the mutant holds ``scan_enable`` low. It reaches two clock gates there, and no
other logic. The observation gate is enabled by ``scan_mode`` itself, and ``scan_enable``
is high only while ``scan_mode`` is, so its clock is the same in both designs. The read
capture gate is enabled by ``read_pending``. In shift, with ``scan_mode`` and ``scan_en``
high, the design clocks the 64 ``read_data`` flops in every core cycle, while the mutant
clocks them only in the cycle after a read. The two differ only in that case.

At RTL a forced clock changes nothing that reaches a pin. The macro's ``A_DOUT`` changes
only at the clock edge of a read, and ``read_data`` loads it at the next edge, so from the
first read on, a forced load reloads the value that ``read_data`` already holds. That
includes the read edge itself, where the forced load takes ``A_DOUT`` from before the
read. Before the first read, the two registers hold unrelated power-up values, and a forced
load copies one into the other. Every user of ``read_data`` waits for a read: the read mux
passes a bank's data on, with ``read_valid``, only as the result of a read granted to that
bank, which that read's capture loaded, and the BIST compare comes four cycles after a BIST
read, after that read's capture. So every
value used is one that a read loaded, in both designs. The scan chains do not exist at RTL,
and the scan outputs are tie cells (``rtl/scan_tail.sv``), so a shift shows nothing at the
pins either. No bench run can see the mutant, and none is written for it. Nothing in rtl/
was changed.

The argument rests on the bench's macro model, in which ``A_DOUT`` holds between reads.
The mutant was not typed into a copy of the RTL and simulated.

At RTL the mutant is seen inside the design, not at its pins. The extra bench that
signoff/knifefish.toml names, ``knifefish_internal_tb`` with the run ``modes``, checks at
every kit clock gate that the gate passes its clock while scan_en is high in scan mode. In
R14's mutant check it caught mutant 24 (``24,all,caught,knifefish_internal_tb.test=modes``
in the command's mutant table), which is why ``make signoff`` counts 30 of 30. A release
counts the design's own bench alone, which looks only at the pins, and there it survives.

The netlist test that catches it is the scan shift simulation (``make scan-shift``,
``scripts/scan_shift.py``). In the netlist the ``read_data`` flops are scan flops, and a
capture gate whose scan enable is held low breaks the chain that runs through them.
``tests/cases/scan_shift_bank0_capture_gate.sed`` gives the netlist that form: it ties the
SCE pin of bank 0's capture gate cell (``u_core.gen_bank[0].u_bank.u_capture_gate.u_cell``)
low. It was run with the scripts of commit 64e3f7d on R14's final database, and it fails
chain 7 in the same way in CI on the placed database (commit c9090cf):

.. code-block:: text

   PASS chain 0: measured 1064 flops, the report gives 1064, 1064 after the capture, ...
   ...
   PASS chain 6: measured 1065 flops, the report gives 1065, 1065 after the capture, ...
   FAIL chain 7: no shift delay up to 1514 cycles matches, no delay matches after the capture, the report gives 1065
   9 passed, 1 failed

The case is part of ``make test-scan-shift``, which CI runs on the placed database.

The sweep's clock wait
----------------------

Until commit 64e3f7d, ``sweep`` waited for each train's start with ``#(pix_period)``, and in
that run Verilator 5.046 dropped a link_clk edge four times. The run passed because no
record was being sent at those moments. It now waits on pix_clk, as ``grant_sweep`` does.
The bench also checks every edge of core_clk, pix_clk, link_clk and tck: each must follow
the one before by half the clock's period, within 2 ps, and a run whose clock loses an edge
fails. Each figure below is from the bench built by Verilator 5.046 with the options of the
sign-off's bench build, from a copy of commit 64e3f7d (the bad input applied with
``patch -p1``), run with ``+verilator+seed+1 +test=RUN +period_ns=8.333``.

.. list-table::
   :header-rows: 1

   * - bench
     - result
   * - 64e3f7d, all twelve runs
     - pass, with no clock edge error
   * - 64e3f7d, ``sweep``
     - pass, 62 walks, 76 rows valid, 48 rows lost, 65 records checked (the same counts as
       with the old wait)
   * - tests/cases/sweep_time_wait.patch (the old wait), ``sweep``
     - fail, 4 errors, each a link_clk edge 20 ns after the one before (8,432.9, 11,672.9,
       14,922.9 and 18,162.9 ns)
   * - extractor_wait_from_last_start.patch, ``sweep`` and ``grant_sweep``
     - fail, 3 and 2 errors, as in the table below
   * - hazard_validity_at_address.patch, ``sweep`` and ``grant_sweep``
     - pass, and fail with 16 errors, as in the table below

Only ``sweep`` waited with a delay of a clock's period. The other waits in the bench are
fixed delays of a few nanoseconds around pin changes, or long waits for the watchdog and
the BIST, and the edge check passes in every run. The reads that met the write of their row
were not counted again with the probe after the change.

Counterexample cases
--------------------

The bench run ``sweep`` was checked against two counterexamples of the frame-buffer models:
validity in the grant cycle, and resolution from the number that FRAME_NEXT gives. The
check used two deliberate bugs, each
written to remove one rule, and a probe that counts the reads that a write of their row's
word 0 holds for a cycle.

.. list-table::
   :header-rows: 1

   * - bad input (tests/cases)
     - ``sweep``
     - ``grant_sweep``
   * - none
     - pass, 3 reads met the write, all of words 1 to 3
     - pass, 16 reads met the write, all of word 0, one of them row 0 at a pix_sof
   * - hazard_validity_at_address.patch
     - pass
     - fail, 16 errors, one per meeting (frame n+2's word sent as frame n)
   * - extractor_wait_from_last_start.patch
     - fail, 3 errors (the ROIs at the frame end are not answered)
     - fail, 2 errors (the aborted frame and the one before it are not answered)

``sweep`` covers the rule for a frame that has just ended. It does not reach the
grant-cycle rule, because its meetings fall on words whose old contents are still in place,
so a wrong verdict reads as valid and correct. ``grant_sweep`` walks one word of four rows
across the rewriting writer in 13 frames, moving 10 ns per frame, and then checks an ROI for
a frame aborted by a pixel reset after FRAME_NEXT is written, with the bus idle.

Each figure above comes from the bench built by Verilator 5.046 with the options of the
sign-off's bench build (its ``bench/build.log.cmd``), from a copy of commit 34bf31d with
the patch applied (``patch -p1 < tests/cases/NAME.patch``), and run with
``+verilator+seed+1 +verilator+rand+reset+1 +test=RUN +period_ns=8.333``. The probe is the
same build with ``tests/cases/grant_collision_probe.sv`` added and
``--top-module grant_collision_probe``. The sign-off command itself was not run on the
patched copies.

Weaknesses left
---------------

* ``grant_sweep`` cannot see its own meetings at the pins. They follow from the fixed clock
  phases of the bench, and a change of latency in the command or pixel path can move them
  without the run failing. The probe must be rerun after such a change.
* ``test_sweep`` waited with ``#(pix_period)``, and Verilator dropped link_clk edges in that
  run. This is fixed at commit 64e3f7d (see above), and the bench now fails a run whose
  clock loses an edge.
* Mutant 24 survives the design's own bench, and no bench run can see it at RTL (see above).
  The scan shift simulation catches its netlist form.
* The plan's paragraph above the counterexample table still says that the start sweep is
  the run ``sweep``. The table now names ``grant_sweep``.
* The mutant scenarios were simulated from files kept outside the repository, with the
  mutations typed in by hand rather than taken from the sign-off's mutated netlist.
