BENCH_WORK = $(BUILD)/bench
# core periods of the two speed grades
BENCH_PERIODS := 8.333 7.5
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

STATUS_BENCH_TESTS := frame_end limit_held limit_cleared
STATUS_BENCH_CASES = $(sort $(wildcard tests/cases/status_*.patch))
WAIT_LIMIT_BENCH_TESTS := frame_end stream_stopped late_frame_end two_trailing_edges one_trailing_edge \
  no_trailing_edge queue_drain
WAIT_LIMIT_BENCH_CASES = $(sort $(wildcard tests/cases/wait_limit_*.patch))
RESET_BENCH_TESTS := link_cut rst_n_cut reset_behind_reads link_reset_behind_reads pixel_reset_behind_reads \
  pixel_reset_waiting link_reset_records link_in_flight rst_n_in_flight
RESET_BENCH_CASES = $(sort $(wildcard tests/cases/reset_bench_*.patch))

.PHONY: status-bench test-status-bench status-bench-gates wait-limit-bench test-wait-limit-bench reset-bench \
  test-reset-bench

$(BENCH_WORK)/kit_cells.v:
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $(BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@'

# a copy of rtl/ and tb/ in $$work/src with the case $$case applied
BENCH_CASE_TREE = rm -rf $$work && mkdir -p $$work/src && cp -r rtl tb $$work/src && \
  patch -d $$work/src -p1 -s --batch < $$case

# $(1) the bench's top, $(2) the design's sources, $(3) more flags; $$root holds tb/ and
# $$work takes the build.
# The flags and file order are those of the sign-off bench build. The kit's pad models and its
# Liberty cells stand in for the tool's own models, with the hand model of the clock gate cell
# that Yosys leaves out.
BENCH_BUILD = mkdir -p $$work && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
  $(3) --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --Mdir $$work/obj -o bench --top-module $(1) \
  -I$$root/tb -I$$root/rtl \
  $(BENCH_WORK)/kit_cells.v tests/cases/clock_gate_model.v $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(2) $$root/tb/record_model_pkg.sv $$root/tb/sram_macro_model.sv $$root/tb/$(1).sv \
  > $$work/build.log 2>&1 || { tail -20 $$work/build.log 2>/dev/null; exit 1; }

BENCH_RTL = $(addprefix $$root/,$(BENCH_DESIGN))

# Every test of $(1) at every core period, as sign-off runs it with +period_ns last. A run
# passes only when its last line, Verilator's own report aside, is BENCH PASS. $$failed
# counts the others. With $$first_failure set, the runs stop at the first that fails, which is
# all that a failing case needs.
BENCH_RUNS = failed=0; \
  for period in $(BENCH_PERIODS); do \
    for test in $(1); do \
      log=$$work/$$test-$$period.log; \
      timeout 300 $$work/obj/bench +verilator+seed+1 +test=$$test +period_ns=$$period > $$log 2>&1; \
      if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
        verdict=pass; \
      else \
        verdict=FAIL; failed=$$((failed + 1)); \
      fi; \
      echo "$$test at $$period ns: $$verdict, $$(grep -o 'finish at [^;]*; walltime [0-9.]* s' $$log)"; \
      if [ -n "$$first_failure" ] && [ $$failed -ne 0 ]; then break 2; fi; \
    done; \
  done

BENCH_ERRORS = for log in $$work/*.log; do grep -h 'ERROR\|BENCH FAIL' $$log | head -5; done

# $(1) the bench's top, $(2) its tests, $(3) its folder
define bench_target
	@root=.; work=$(BENCH_WORK)/$(3); \
	$(call BENCH_BUILD,$(1),$(BENCH_RTL)) && \
	$(call BENCH_RUNS,$(2)); \
	if [ $$failed -ne 0 ]; then $(BENCH_ERRORS); exit 1; fi
endef

# Every case is a bug patched into a copy of the sources and must fail a run. A case that does
# not apply or build stops the target instead of counting as a failure. Each case is a target
# of its own, so that make -j builds several at once.
define bench_case
	@work=$(BENCH_WORK)/test/$(3)/$$(basename $(4) .patch); root=$$work/src; case=$(4); \
	$(BENCH_CASE_TREE) && \
	$(call BENCH_BUILD,$(1),$(BENCH_RTL)) || exit 1; \
	first_failure=1; $(call BENCH_RUNS,$(2)) > $$work/runs.txt; \
	if [ $$failed -eq 0 ]; then \
	  cat $$work/runs.txt; echo "$$case: passed the bench but must fail"; exit 1; \
	else \
	  echo "$$case: fails as it must"; grep -h 'FAIL' $$work/runs.txt; $(BENCH_ERRORS); \
	fi
endef

status-bench: $(BENCH_WORK)/kit_cells.v
	$(call bench_target,knifefish_status_tb,$(STATUS_BENCH_TESTS),status)

STATUS_CASE_TARGETS = $(patsubst tests/cases/%.patch,bench-case-%,$(STATUS_BENCH_CASES))
.PHONY: $(STATUS_CASE_TARGETS)
test-status-bench: $(STATUS_CASE_TARGETS)
$(STATUS_CASE_TARGETS): bench-case-%: $(BENCH_WORK)/kit_cells.v
	$(call bench_case,knifefish_status_tb,$(STATUS_BENCH_TESTS),status,tests/cases/$*.patch)

wait-limit-bench: $(BENCH_WORK)/kit_cells.v
	$(call bench_target,knifefish_wait_limit_tb,$(WAIT_LIMIT_BENCH_TESTS),wait_limit)

WAIT_LIMIT_CASE_TARGETS = $(patsubst tests/cases/%.patch,bench-case-%,$(WAIT_LIMIT_BENCH_CASES))
.PHONY: $(WAIT_LIMIT_CASE_TARGETS)
test-wait-limit-bench: $(WAIT_LIMIT_CASE_TARGETS)
$(WAIT_LIMIT_CASE_TARGETS): bench-case-%: $(BENCH_WORK)/kit_cells.v
	$(call bench_case,knifefish_wait_limit_tb,$(WAIT_LIMIT_BENCH_TESTS),wait_limit,tests/cases/$*.patch)

reset-bench: $(BENCH_WORK)/kit_cells.v
	$(call bench_target,knifefish_reset_tb,$(RESET_BENCH_TESTS),reset)

RESET_CASE_TARGETS = $(patsubst tests/cases/%.patch,bench-case-%,$(RESET_BENCH_CASES))
.PHONY: $(RESET_CASE_TARGETS)
test-reset-bench: $(RESET_CASE_TARGETS)
$(RESET_CASE_TARGETS): bench-case-%: $(BENCH_WORK)/kit_cells.v
	$(call bench_case,knifefish_reset_tb,$(RESET_BENCH_TESTS),reset,tests/cases/$*.patch)

# The STATUS runs on a final netlist in place of the RTL, with the kit's cells from Liberty. The
# pads' inout pin on a top-level input and the tie cells shared by pins are errors that the
# netlist raises and the RTL does not, demoted because the testbench drives the ports.
STATUS_NETLIST ?= $(BUILD)/6_final.v

status-bench-gates: $(BENCH_WORK)/kit_cells.v $(STATUS_NETLIST)
	@root=.; work=$(BENCH_WORK)/status_gates; \
	$(call BENCH_BUILD,knifefish_status_tb,$(STATUS_NETLIST),-Wno-ASSIGNIN -Wno-MULTIDRIVEN) && \
	$(call BENCH_RUNS,$(STATUS_BENCH_TESTS)); \
	if [ $$failed -ne 0 ]; then $(BENCH_ERRORS); exit 1; fi
