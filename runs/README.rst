Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slacks
are at the slow corner (1.08 V, 125 C) in func mode with a 5% derate. Before the clock tree
they are taken with ideal clocks and placement parasitics. Overflow is the global router's
on the placed design. Area is standard cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - R01
     - c27458a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 28,526 cells, 0.582 mm2
     - `first synthesis <r01_first_synthesis.rst>`_
   * - R02
     - 49c38b7
     - detailed placement
     - -0.944 (link_out_clk), +0.028 (core_clk)
     - -13.89
     - -0.42
     - 0
     - not run
     - 52.40%
     - `first placement <r02_first_placement.rst>`_
   * - B01
     - 4706e1e
     - sign-off lock, design, bench
     - 
     - 
     - 
     - 
     - 
     - 
     - `first bench <b01_first_bench.rst>`_
   * - R03
     - cda6ea2
     - detailed placement
     - -0.94 (link_out_clk), -0.066 (core_clk)
     - -14.35
     - -0.42
     - 0
     - not run
     - 52.37%
     - `placement after the CRC and scan changes <r03_core_paths.rst>`_
   * - R04
     - 0fef6c5
     - detailed placement
     - -0.94 (link_out_clk), +0.034 (core_clk)
     - 
     - -0.42
     - 
     - not run
     - 
     - `placement after the CRC and scan changes <r03_core_paths.rst>`_
   * - R05
     - e0a59c5
     - GDS, quick DRC
     - +0.05 (DDR outputs aside)
     - 0
     - -0.10; DDR outputs -0.54
     - 0
     - 0 router; density and fill rules fail
     - 55%
     - `first routed pass <r05_first_routed_pass.rst>`_
   * - R06
     - 52d1414
     - GDS, sign-off in groups
     - -0.627
     - -2.66
     - DDR outputs -0.642; shift -2.78
     - 0
     - 0 router; drc not finished
     - 52.19%
     - `first sign-off run <r06_first_signoff.rst>`_

   * - R07
     - 075f387
     - GDS, full ``make signoff``
     - -0.451
     - -1.58
     - -0.018 (3 to 4 endpoints, every mode)
     - 0
     - 0
     - 52.39%
     - `full sign-off after the RTL freeze <r07_full_signoff.rst>`_

   * - R08
     - 37de05b
     - GDS from an empty folder, full ``make signoff``
     - -0.266
     - -3.34
     - +0.173
     - 0
     - 0
     - 52.49%
     - `clean rebuild <r08_clean_rebuild.rst>`_
   * - R09
     - 74dde8c
     - GDS after a second ECO round, full ``make signoff``
     - +0.344
     - 0
     - +0.172
     - 0
     - 0
     - 52.50%
     - `second ECO round <r09_second_eco_round.rst>`_
   * - B02
     - 34bf31d
     - sign-off lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `mutant survivors <b02_mutant_survivors.rst>`_
   * - R10
     - 5ba8953
     - global route; its clean run stopped in detailed routing
     - -0.515
     - -4.56
     - -0.220
     - 0
     - not run
     - 52% (tree stage)
     - `output stage and fences <r10_output_stage_and_fences.rst>`_
   * - R11
     - cdde725
     - GDS, sign-off until the machine was replaced (drc, goals and record unfinished)
     - -0.215
     - 
     - -0.212 (shift, fast)
     - 0
     - not run
     - 52% (routed)
     - `clean rebuild <r11_clean_rebuild.rst>`_
   * - R12
     - cdce481
     - scan-out delay stage and third ECO round, on R11's second round; no sign-off
     - -0.080 (estimated)
     - 
     - +0.25 (shift, fast, flow's extraction)
     - 
     - not run
     - 
     - `scan-out delay cells <r12_scan_out_delay.rst>`_
   * - R13
     - fe5710b
     - GDS, full ``make signoff`` (build started at 107cc8e, resumed in the first ECO round)
     - +0.313
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 52.42%
     - `ECO buffers <r13_eco_buffers.rst>`_, `worst paths <r13_worst_paths.rst>`_
   * - R14
     - fe5710b
     - GDS, full ``make signoff`` from a clean checkout, no stop; final database equal to R13's
     - +0.313
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 52.42%
     - `clean run <r14_clean_run.rst>`_
   * - R15
     - 9e79a35
     - ``signoff run --release`` on R13's build
     - +0.313
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 52.42%
     - `release run <r15_release_run.rst>`_
   * - R16
     - 64e3f7d
     - GDS, full ``make signoff`` from a clean checkout, no stop; the build of release 1.0, final database equal to R14's
     - +0.313
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 52.42%
     - `clean run of release 1.0 <r16_release_clean_run.rst>`_
   * - R17
     - c9090cf
     - ``signoff run --release`` on R16's build
     - +0.313
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 52.42%
     - `release run of release 1.0 <r17_release_run.rst>`_
   * - R18
     - 2e4fe89
     - GDS, full ``make signoff`` from a clean checkout, no stop; clock gates and tree sizing, core power at readout 27.70 mW
     - +0.303
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 51.60%
     - `power gates <r18_power_gates.rst>`_
   * - R19
     - 1c3e35d
     - GDS, full ``make signoff`` from a clean checkout, no stop; the build of release 1.1, final database equal to R18's
     - +0.303
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 51.60%
     - `clean run of release 1.1 <r19_release_clean_run.rst>`_
   * - R20
     - 1c3e35d
     - ``signoff run --release`` on R18's build; record check failed on release 1.0's recorded figures
     - +0.303
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 51.60%
     - `first release run <r20_release_run.rst>`_
   * - R21
     - d021372
     - ``signoff run --release`` on R18's build, release 1.1's figures recorded
     - +0.303
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 51.60%
     - `release run of release 1.1 <r21_release_run.rst>`_
   * - R22
     - 463db08
     - GDS and sign-off without record; spare cells and the shared chain-head inverter on the tree builder's own tree; capture setup missed by 0.029 ns on the BIST observation path
     - -0.029 (capture)
     - -0.029
     - +0.066 (fast)
     - 0
     - 0
     - 51.76%
     - `spare cells and chain heads <r22_spares_and_heads.rst>`_
   * - R23
     - 1b130ca
     - GDS, full ``make signoff`` from a clean checkout, no stop; gated leaves filled; sign-off open on the 'tool:' rows, lock not compared, ``make clock-tree-levels`` failed
     - +0.326
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `clean runs of release 1.2 <r24_release_clean_run.rst>`_
   * - R24
     - 022c4bc
     - GDS, full ``make signoff`` from a clean checkout, no stop; the build of release 1.2, final database equal to R23's, SIGNOFF OPEN on the 'tool:' rows, every project script passed
     - +0.326
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `clean runs of release 1.2 <r24_release_clean_run.rst>`_
   * - R25
     - 03eadd2
     - ``signoff run --release`` on R24's build, release 1.2's figures recorded; fails only on the 'tool:' rows
     - +0.326
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `release run of release 1.2 <r25_release_run.rst>`_
   * - R26
     - be847a2
     - the metal-only change of release 1.3 on R24's build in the builder's tree: a first stitch missed hold by 0.18 ns, the second passed every sign-off check but the record row and the 'tool:' rows
     - +0.331
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `STATUS bits by ECO <r26_status_bits_eco.rst>`_
   * - R27
     - be847a2
     - ``make release-1.3`` from a clean checkout: release 1.2's database bit for bit, the change, SIGNOFF OPEN on the 'tool:' rows with release 1.3's figures recorded; the gate-level run of the new bench stopped at its build, and the mask layer list found no release 1.2 GDS
     - +0.331
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `clean runs of release 1.3 <r30_release_clean_run.rst>`_
   * - R28
     - bb7a7c7
     - ``make release-1.3`` from a clean checkout, stopped in release 1.2's flow once R27 showed that the target left out release 1.2's GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - `clean runs of release 1.3 <r30_release_clean_run.rst>`_
   * - R29
     - 92dc483
     - ``signoff run --release`` of release 1.3 on R27's build
     - +0.331
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `release run of release 1.3 <r29_release_run.rst>`_
   * - R30
     - f0108ab
     - ``make release-1.3`` from a clean checkout of the release commit of 1.3
     - +0.331
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `clean runs of release 1.3 <r30_release_clean_run.rst>`_
   * - R31
     - f0108ab
     - ``make signoff`` of release 1.2 at the release commit of 1.3, on R27's build of release 1.2's database; SIGNOFF OPEN on the 'tool:' rows, figures equal to R24's, every project script passed
     - +0.326
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 51.45%
     - `clean runs of release 1.3 <r30_release_clean_run.rst>`_
   * - R32
     - b2e4263
     - ``make path-classes`` on release 1.3's final database at 7.5 ns with R30's sign-off parasitics, and on release 1.2's global-route database; the table the 133 MHz grade is judged against
     - -0.477 (7.5 ns); -1.046 at global route
     - -17.70; -77.0
     - 
     - 
     - 
     - 
     - `release 1.3 at 7.5 ns <r32_grade_before_table.rst>`_
   * - R33
     - 9d88200
     - flow at 7.5 ns to global route, before the wait limit and link reset fixes (flow readings, the kit's Liberty)
     - -0.498
     - -11.71
     - +0.122
     - 0
     - 
     - 51%
     - `first builds at 7.5 ns <r34_first_133_build.rst>`_
   * - R34
     - 9d88200
     - whole flow at 7.5 ns, signed by knifefish and knifefish-133 without recording; failed link_clk port skew (0.718 ns) and the record item
     - +0.355 (8.333 ns), +0.240 (7.5 ns)
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 51.47%
     - `first builds at 7.5 ns <r34_first_133_build.rst>`_
   * - R35
     - 5da7a75
     - ``make signoff`` in a fresh clone, release 1.4's clean run: SIGNOFF OPEN under knifefish and knifefish-133 on the 'tool:' rows, 28 passed each, recorded; the target failed when its path-classes step rebuilt the flow (fixed in 444123a), the remaining scripts run after from 9e7b467
     - +0.546 (8.333 ns), +0.331 (7.5 ns)
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 51.48%
     - `clean run of release 1.4 <r35_release_clean_run.rst>`_
   * - R36
     - 9e7b467
     - ``signoff run --release`` under knifefish on R35's build: record 23/23, SIGNOFF FAIL only on the bond pad 'tool:' rows, as every release
     - +0.546
     - 0
     - +0.096 (fast)
     - 
     - 0
     - 51.48%
     - `release runs of release 1.4 <r36_release_runs.rst>`_
   * - R37
     - 9e7b467
     - ``signoff run --release`` under knifefish-133 on R35's build: record 23/23, SIGNOFF FAIL only on the bond pad 'tool:' rows
     - +0.331
     - 0
     - +0.096 (fast)
     - 
     - 0
     - 51.48%
     - `release runs of release 1.4 <r36_release_runs.rst>`_
   * - R38
     - 2ec7930
     - ``make signoff`` in a fresh clone, release 1.4's clean run: exit 0 in 254 min, SIGNOFF OPEN under knifefish and knifefish-133 on the 'tool:' rows, 28 passed each, recorded; every project script passed
     - +0.545 (8.333 ns), +0.315 (7.5 ns)
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 51.48%
     - `clean run of release 1.4 <r38_release_clean_run.rst>`_
   * - R39
     - b4e8dcb
     - ``signoff run --release`` under knifefish on R38's build: record 23/23, SIGNOFF FAIL only on the bond pad 'tool:' rows, as every release
     - +0.545
     - 0
     - +0.094 (fast)
     - 
     - 0
     - 51.48%
     - `release runs of release 1.4 <r39_release_runs.rst>`_
   * - R40
     - b4e8dcb
     - ``signoff run --release`` under knifefish-133 on R38's build: record 23/23, SIGNOFF FAIL only on the bond pad 'tool:' rows
     - +0.315
     - 0
     - +0.094 (fast)
     - 
     - 0
     - 51.48%
     - `release runs of release 1.4 <r39_release_runs.rst>`_
   * - B03
     - 1c3e35d
     - the gating bench and its bad inputs, Verilator; sign-off lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `gating bench <b03_gating_bench.rst>`_
   * - B04
     - 86d14b0
     - the link error bench for survivor 29; sign-off lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `dropped commands <b04_dropped_commands.rst>`_
   * - R41
     - 8db85a0
     - ``make signoff`` in a fresh clone, the clean run of the reset repairs: SIGNOFF OPEN under knifefish and knifefish-133 on the 'tool:' rows, 28 passed each, recorded; readout core power 28.13 mW over its 28.0 mW cap (pending)
     - +0.459 (8.333 ns), +0.338 (7.5 ns)
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 51.57%
     - `the reset repairs <r41_reset_repairs_clean_run.rst>`__
   * - R42
     - 80f16f1
     - sign-off crossings on floorplan databases: release 1.4 without the domain reset entry fails (12 unlisted crossings), the reset repairs pass (21 of 21)
     - 
     - 
     - 
     - 
     - 
     - 
     - `the reset repairs <r41_reset_repairs_clean_run.rst>`__
   * - R43
     - 8db85a0
     - working builds of the reset repairs: -1.368 at global route with the flush in write_full, then -0.697 at global route and -0.035 after ECO round 2; stopped in ECO round 3 on RSZ-0074
     - -0.035 (7.5 ns, flow readings)
     - -0.04
     - +0.077 (fast)
     - 0
     - 
     - 
     - `the reset repairs <r41_reset_repairs_clean_run.rst>`__
   * - R44
     - e4ad9f9
     - ``make signoff`` in a fresh clone, the repairs' handshake registers behind clock gates: SIGNOFF OPEN under knifefish, 28 passed, with one macro pin over its slew limit behind the pending rows; readout core power 28.21 mW; stopped in the 133 MHz sign-off
     - +0.453 (8.333 ns)
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 51.74%
     - `readout power <r44_readout_power.rst>`__
   * - R45
     - c598b18
     - ``make signoff`` in a fresh clone, R44 with the clock tree held during repair: SIGNOFF OPEN under knifefish, 28 passed, with one macro pin over its slew limit behind the pending rows; readout core power 28.16 mW; stopped in the 133 MHz sign-off
     - +0.424 (8.333 ns)
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - 51.75%
     - `readout power <r44_readout_power.rst>`__
   * - R46
     - e2b1496
     - ``make signoff`` in a fresh clone from R45's build folder, rerun from the first ECO round: stopped in the third round on RSZ-0074 after downsizing 1,437 cells
     - 
     - 
     - 
     - 
     - 
     - 
     - `readout power <r44_readout_power.rst>`__
   * - R47
     - 4d31c5a
     - make of the GDS in R46's folder (third round without power recovery), then sign-off's power and electrical checks alone: readout core power 28.16 mW; bank 4 A_DIN[61] still 0.641 ns behind the pending slew rows
     - 
     - 
     - 
     - 
     - 
     - 
     - `readout power <r44_readout_power.rst>`__
   * - R48
     - 0b69ec4
     - ``make signoff`` in a fresh clone from R47's build folder, rerun from global placement: SIGNOFF OPEN under knifefish, 28 passed, open on the bond pad rows alone; SIGNOFF FAIL under knifefish-133, setup -0.108 ns at slow on one endpoint; readout core power 27.28 mW; check-dangling failed on two buffers left by the third ECO round
     - -0.108 (7.5 ns); +0.287 (8.333 ns)
     - -0.108 (7.5 ns)
     - +0.082 (fast)
     - 0
     - 0
     - 51.08%
     - `readout power under its cap <r48_readout_power_clean_run.rst>`__
   * - R49
     - 0b69ec4
     - ``signoff run signoff/knifefish.toml --release`` on R48's build: SIGNOFF FAIL, 28 passed, failed on the bond pad rows and on the mutants of the own testbench (83.3% against 85%); record 23 of 23
     - 
     - 
     - 
     - 
     - 
     - 
     - `readout power under its cap <r48_readout_power_clean_run.rst>`__
   * - B05
     - 2ec7930
     - sign-off coverage and mutants of release 1.4, and coverage of release 1.3 at f0108ab, each over every bench and over the own testbench alone
     - 
     - 
     - 
     - 
     - 
     - 
     - `coverage by bench <b05_coverage_by_bench.rst>`_
   * - B06
     - 04048c3
     - sign-off coverage and mutants under both configurations, over every bench and over the pin-level testbench alone, with the locked link_reset case of 115a7af: 26 of 30 and 17 of 20 by the pin-level testbench alone
     - 
     - 
     - 
     - 
     - 
     - 
     - `pin-level mutants <b06_pin_level_mutants.rst>`_
   * - R50
     - 04048c3
     - ``make signoff`` in a fresh clone with an empty build folder: SIGNOFF OPEN under knifefish and knifefish-133, 28 passed each, open on the bond pad rows alone; readout core power 27.28 mW at 120 MHz and 28.37 mW at 133.3 MHz; every project script passed
     - +0.262 (7.5 ns); +0.287 (8.333 ns)
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 51.08%
     - `readout power under its cap in a signed layout <r50_last_eco_clean_run.rst>`__
   * - R51
     - 04048c3
     - ``signoff run signoff/knifefish.toml --release`` on R50's build: SIGNOFF FAIL, 29 passed, failed on the bond pad rows alone; mutants 26 of 30 by the pin-level testbench alone; record 23 of 23
     - 
     - 
     - 
     - 
     - 
     - 
     - `readout power under its cap in a signed layout <r50_last_eco_clean_run.rst>`__
   * - R52
     - 04048c3
     - ``signoff run signoff/knifefish-133.toml --release`` on R50's build: SIGNOFF FAIL, 29 passed, failed on the bond pad rows alone; mutants 26 of 30 by the pin-level testbench alone; record 23 of 23
     - 
     - 
     - 
     - 
     - 
     - 
     - `readout power under its cap in a signed layout <r50_last_eco_clean_run.rst>`__
   * - R53
     - 6df6261
     - the flow from an empty build folder in a fresh clone, then both sign-offs side by side with the kit's extra DRC rules and ``make signoff-scripts``: fill spacing and pad straps mended; knifefish SIGNOFF FAIL, 27 passed, drc failed when the front-end part of the extra rules had not finished after 180 minutes, open on the bond pad rows; knifefish-133 stopped by the out-of-memory killer in its drc; every project script passed
     - +0.262 (7.5 ns); +0.287 (8.333 ns)
     - 0
     - +0.082 (fast)
     - 0
     - 0 in the parts that finished
     - 51.08%
     - `fill spacing and pad strap widths <r53_fill_spacing_and_slits.rst>`__
   * - R54
     - 6df6261
     - ``signoff run signoff/knifefish.toml --release`` on R53's build: SIGNOFF FAIL, 29 passed, failed on the bond pad rows alone; drc passed without the extra rules, as at every release of this size; record 23 of 23
     - 
     - 
     - 
     - 
     - 0
     - 
     - `fill spacing and pad strap widths <r53_fill_spacing_and_slits.rst>`__
   * - R55
     - 6df6261
     - ``signoff run signoff/knifefish-133.toml --release`` on R53's build, started again after its first start was killed by the out-of-memory killer: SIGNOFF FAIL, 29 passed, failed on the bond pad rows alone; record 23 of 23
     - 
     - 
     - 
     - 
     - 0
     - 
     - `fill spacing and pad strap widths <r53_fill_spacing_and_slits.rst>`__
