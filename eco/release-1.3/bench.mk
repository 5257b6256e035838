STATUS_BENCH_WORK := build/eco/bench
STATUS_BENCH_TESTS := frame_end limit_held limit_cleared
STATUS_BENCH_CASES = $(sort $(wildcard tests/cases/status_*.patch))
STATUS_BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STATUS_BENCH_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: status-bench test-status-bench status-bench-gates

$(STATUS_BENCH_WORK)/kit_cells.v:
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $(STATUS_BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@'

# release 1.2 sources with the patch applied, in $$tree/src
STATUS_BENCH_TREE = rm -rf $$tree/src $$tree/obj && mkdir -p $$tree/src && cp -r rtl model tb $$tree/src && \
  patch -d $$tree/src -p1 -s --batch < eco/status_bits.patch

# The flags and file order of the sign-off bench build. The kit's pad models and its Liberty
# cells stand in for the tool's own models, with the hand model of the clock gate cell that
# Yosys leaves out.
STATUS_BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --Mdir $$tree/obj -o bench --top-module knifefish_status_tb \
  -I$$tree/src/tb -I$$tree/src/rtl \
  $(STATUS_BENCH_WORK)/kit_cells.v tests/cases/clock_gate_model.v $(STATUS_BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(addprefix $$tree/src/,$(STATUS_BENCH_DESIGN)) \
  $$tree/src/tb/record_model_pkg.sv $$tree/src/tb/sram_macro_model.sv $$tree/src/tb/knifefish_status_tb.sv \
  > $$tree/build.log 2>&1 || { tail -20 $$tree/build.log 2>/dev/null; exit 1; }

# A run passes only when its last line, Verilator's own report aside, is BENCH PASS.
# $$failed counts the others.
STATUS_BENCH_RUNS = failed=0; \
  for test in $(STATUS_BENCH_TESTS); do \
    log=$$tree/$$test.log; \
    timeout 120 $$tree/obj/bench +verilator+seed+1 +test=$$test +period_ns=8.333 > $$log 2>&1; \
    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
      verdict=pass; \
    else \
      verdict=FAIL; failed=$$((failed + 1)); \
    fi; \
    echo "$$test: $$verdict, $$(grep -o 'finish at [^;]*; walltime [0-9.]* s' $$log)"; \
  done

status-bench: $(STATUS_BENCH_WORK)/kit_cells.v
	@tree=$(STATUS_BENCH_WORK); \
	$(STATUS_BENCH_TREE) && \
	$(STATUS_BENCH_BUILD); \
	$(STATUS_BENCH_RUNS); \
	if [ $$failed -ne 0 ]; then \
	  for test in $(STATUS_BENCH_TESTS); do grep -h 'ERROR\|BENCH FAIL' $$tree/$$test.log; done; exit 1; \
	fi

# Every case is a bug patched into the tree and must fail a run. A case that does not apply
# or build stops the target instead of counting as a failure.
test-status-bench: $(STATUS_BENCH_WORK)/kit_cells.v
	@for case in $(STATUS_BENCH_CASES); do \
	  tree=$(STATUS_BENCH_WORK)/test/$$(basename $$case .patch); \
	  $(STATUS_BENCH_TREE) && \
	  patch -d $$tree/src -p1 -s --batch < $$case && \
	  $(STATUS_BENCH_BUILD); \
	  $(STATUS_BENCH_RUNS) > $$tree/runs.txt; \
	  if [ $$failed -eq 0 ]; then \
	    cat $$tree/runs.txt; echo "$$case: passed the bench but must fail"; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep -h 'FAIL' $$tree/runs.txt; \
	    for test in $(STATUS_BENCH_TESTS); do grep -h 'ERROR\|BENCH FAIL' $$tree/$$test.log; done; \
	  fi; \
	done

# The same runs on a netlist in place of the RTL, with the kit's cells from Liberty. The pads'
# inout pin on a top-level input and the tie cells shared by pins are errors that the netlist
# raises and the RTL does not, demoted because the testbench drives the ports.
STATUS_NETLIST ?= build/eco/6_final.v
STATUS_GATES_BUILD = $(subst --binary --timing,--binary --timing -Wno-ASSIGNIN -Wno-MULTIDRIVEN,\
  $(subst $(addprefix $$tree/src/,$(STATUS_BENCH_DESIGN)),$(STATUS_NETLIST),$(STATUS_BENCH_BUILD)))

status-bench-gates: $(STATUS_BENCH_WORK)/kit_cells.v $(STATUS_NETLIST)
	@tree=$(STATUS_BENCH_WORK)/gates; \
	$(STATUS_BENCH_TREE) && \
	$(STATUS_GATES_BUILD); \
	$(STATUS_BENCH_RUNS); \
	if [ $$failed -ne 0 ]; then \
	  for test in $(STATUS_BENCH_TESTS); do grep -h 'ERROR\|BENCH FAIL' $$tree/$$test.log; done; exit 1; \
	fi
