NUM_CORES ?= 4
DESIGN_JSON ?= design.json
SDC_FUNC ?= flow/sdc/func.sdc
# the layout is built at the 133 MHz grade and signed at both
CORE_PERIOD ?= 7.5
SDC_FILES = $(sort $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.sdc)) CORE_PERIOD=$(CORE_PERIOD)

BUILD := build/knifefish
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -threads $(NUM_CORES) -exit -no_init
TIME = /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/$(1).time

export DESIGN_JSON SDC_FUNC NUM_CORES CORE_PERIOD

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn place check-floorplan test-floorplan clean FORCE
.PHONY: ci ci-function ci-flow model signoff-scripts clock-report clock-tree-levels test-clock-tree-levels ddr-checks test-ddr-checks pin-edge bondpad-slew test-bondpad-slew slew-scope test-slew-scope power-loads test-power-loads signoff

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb


# A stage reruns when the hash of its settings and input files changes; the stamp file is
# rewritten only then, so dates alone never trigger a stage. Settings count by stage, so a
# change to the placement settings leaves synthesis alone.
# $(4), if given, is the stamp folder of another build
define stamp
	@mkdir -p $(or $(4),$(STAMPS)) $(LOGS)
	@tclsh flow/stamp.tcl "$(1)" $(2) > $(or $(4),$(STAMPS))/$(3).new
	@cmp -s $(or $(4),$(STAMPS))/$(3).new $(or $(4),$(STAMPS))/$(3).hash || mv $(or $(4),$(STAMPS))/$(3).new $(or $(4),$(STAMPS))/$(3).hash
	@rm -f $(or $(4),$(STAMPS))/$(3).new
endef

SYNTH_INPUTS := flow/synth.tcl flow/abc.script $(DESIGN_JSON)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/outline.tcl $(BUILD)/1_synth.v
PDN_INPUTS := flow/pdn.tcl $(BUILD)/2_1_floorplan.odb
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/layers.tcl $(BUILD)/2_2_pdn.odb
SCAN_INPUTS := flow/scan.tcl $(BUILD)/3_1_global_place.odb
SPARES_INPUTS := flow/spares.tcl $(BUILD)/3_2_scan.odb
DETAIL_PLACE_INPUTS := flow/detail_place.tcl flow/macro_taps.tcl flow/layers.tcl $(SDC_FILES) $(BUILD)/3_3_spares.odb

$(STAMPS)/synth.hash: FORCE
	$(call stamp,kit synth,$(SYNTH_INPUTS),synth)

$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,kit floorplan scan,$(FLOORPLAN_INPUTS),floorplan)

$(STAMPS)/pdn.hash: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,floorplan pdn,$(PDN_INPUTS),pdn)

$(STAMPS)/global_place.hash: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,kit place scan,$(GLOBAL_PLACE_INPUTS) NUM_CORES=$(NUM_CORES),global_place)

$(STAMPS)/scan.hash: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,kit scan,$(SCAN_INPUTS),scan)

$(STAMPS)/spares.hash: $(BUILD)/3_2_scan.odb FORCE
	$(call stamp,kit floorplan place spare,$(SPARES_INPUTS),spares)

$(STAMPS)/detail_place.hash: $(BUILD)/3_3_spares.odb FORCE
	$(call stamp,kit place spare,$(DETAIL_PLACE_INPUTS) NUM_CORES=$(NUM_CORES),detail_place)

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	TMPDIR=/tmp $(call TIME,synth) yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call TIME,floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.hash
	$(call TIME,pdn) $(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.hash
	$(call TIME,global_place) $(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan.hash
	$(call TIME,scan) $(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1

$(BUILD)/3_3_spares.odb: $(STAMPS)/spares.hash
	$(call TIME,spares) $(OPENROAD) flow/spares.tcl > $(LOGS)/spares.log 2>&1

$(BUILD)/3_place.odb: $(STAMPS)/detail_place.hash
	$(call TIME,detail_place) $(OPENROAD) flow/detail_place.tcl > $(LOGS)/detail_place.log 2>&1

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# every case is a damaged copy of the placed design and must fail the check
test-floorplan: $(BUILD)/3_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  if FLOORPLAN_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: passed the check but must fail"; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep -h '^FAIL' $(LOGS)/$$(basename $$case .tcl).log; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

# reports of the project's own checks; release 1.3's sign-off writes them beside its database
REPORTS ?= $(BUILD)/reports

# insertion delay and skew of each clock at both corners, and the worst slack of the data
# checks at the link output muxes in every mode: on sign-off's parasitics when PARASITICS
# names their folder, else on placement estimates
CLOCK_REPORT_DB ?= $(BUILD)/3_place.odb
REPORT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

clock-report: $(CLOCK_REPORT_DB)
	for pair in $(REPORT_CORNERS); do \
	  DATABASE=$(CLOCK_REPORT_DB) CORNER=$${pair%%:*} $(if $(PARASITICS),SPEF=$(PARASITICS)/$${pair#*:}.spef) \
	    PORT_TABLE=$(REPORTS)/port_registers_$${pair%%:*}.txt \
	    $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done > $(REPORTS)/clock_report.txt
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(REPORTS)/clock_report.txt

# the clock tree by level and by gated branch, against a tree of the kit's fanout limit
CLOCK_TREE_DB ?= $(BUILD)/4_cts.odb

clock-tree-levels: $(CLOCK_TREE_DB)
	DATABASE=$(CLOCK_TREE_DB) $(OPENROAD) scripts/clock_tree_levels.tcl > $(REPORTS)/clock_tree_levels.txt
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(REPORTS)/clock_tree_levels.txt

# a leaf cut from its parent leaves buffers that no walk reaches, and must fail the count
test-clock-tree-levels: $(CLOCK_TREE_DB)
	@if DATABASE=$(CLOCK_TREE_DB) CASE=tests/cases/clock_tree_levels_cut_leaf.tcl \
	    $(OPENROAD) scripts/clock_tree_levels.tcl > $(LOGS)/clock_tree_levels_cut_leaf.log 2>&1; then \
	  echo "tests/cases/clock_tree_levels_cut_leaf.tcl: passed the check but must fail"; exit 1; \
	else \
	  echo "tests/cases/clock_tree_levels_cut_leaf.tcl: fails as it must"; grep -h '^FAIL' $(LOGS)/clock_tree_levels_cut_leaf.log; \
	fi

ddr-checks: $(CLOCK_REPORT_DB)
	for mode in func shift capture bist; do for pair in $(REPORT_CORNERS); do \
	  DATABASE=$(CLOCK_REPORT_DB) MODE=$$mode CORNER=$${pair%%:*} \
	    $(if $(PARASITICS),SPEF=$(PARASITICS)/$${pair#*:}.spef) $(OPENROAD) scripts/ddr_checks.tcl || exit 1; \
	done; done > $(REPORTS)/ddr_checks.txt
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(REPORTS)/ddr_checks.txt

# distances that the floorplan fixes: read data capture registers and output stages
pin-edge: $(CLOCK_REPORT_DB)
	DATABASE=$(CLOCK_REPORT_DB) $(OPENROAD) scripts/pin_edge_report.tcl > $(REPORTS)/pin_edge.txt
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(REPORTS)/pin_edge.txt

# stand-in for sign-off at the output bond pad pins, on sign-off's parasitics of every corner
BONDPAD_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
BONDPAD_DB ?= $(BUILD)/6_final.odb

bondpad-slew: $(BONDPAD_DB)
	for pair in $(BONDPAD_CORNERS); do \
	  DATABASE=$(BONDPAD_DB) CORNER=$${pair%%:*} SPEF=$(PARASITICS)/$${pair#*:}.spef \
	    $(OPENROAD) scripts/bondpad_slew.tcl || exit 1; \
	done > $(REPORTS)/bondpad_slew.txt; status=$$?; \
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(REPORTS)/bondpad_slew.txt; exit $$status

# the pending slew rows stand open for the pads alone: any other pin over its limit fails
slew-scope:
	python3 scripts/slew_scope.py $(SIGNOFF_OUT)/knifefish/timing $(SIGNOFF_OUT)/knifefish-133/timing

# a macro data pin over its limit among the pad rows must fail
test-slew-scope:
	@if python3 scripts/slew_scope.py tests/cases/slew_scope_macro_pin; then \
	  echo "tests/cases/slew_scope_macro_pin: passed the check but must fail"; exit 1; \
	else \
	  echo "tests/cases/slew_scope_macro_pin: fails as it must"; \
	fi

# a board load beyond the pad's tables must fail
test-bondpad-slew: $(BONDPAD_DB)
	@if CASE=tests/cases/bondpad_overload.tcl DATABASE=$(BONDPAD_DB) CORNER=slow \
	  SPEF=$(PARASITICS)/slow_1p08V_125C.spef $(OPENROAD) scripts/bondpad_slew.tcl > $(LOGS)/bondpad_overload.log 2>&1; then \
	  echo "tests/cases/bondpad_overload.tcl: passed the check but must fail"; exit 1; \
	else \
	  echo "tests/cases/bondpad_overload.tcl: fails as it must"; grep -h '^FAIL' $(LOGS)/bondpad_overload.log; \
	fi

# constraints without the data checks must fail
test-ddr-checks: $(CLOCK_REPORT_DB)
	@if DATABASE=$(CLOCK_REPORT_DB) MODE=func CORNER=fast SDC=tests/cases/ddr_checks_missing.sdc \
	  $(OPENROAD) scripts/ddr_checks.tcl > $(LOGS)/ddr_checks_missing.log 2>&1; then \
	  echo "tests/cases/ddr_checks_missing.sdc: passed the check but must fail"; exit 1; \
	else \
	  echo "tests/cases/ddr_checks_missing.sdc: fails as it must"; grep -h '^FAIL' $(LOGS)/ddr_checks_missing.log; \
	fi

# power of the two heavy loads; the configuration's own workload is BIST on all macros
POWER_CONFIG ?= signoff/knifefish.toml
POWER_GDS ?= $(BUILD)/6_final.gds
POWER_OUT ?= $(SIGNOFF_OUT)
# the README's cap on the core power at full readout: 28.0 mW at 120 MHz, 31.0 mW at 133.3 MHz
POWER_CAP_MW ?= 28.0

power-loads: $(POWER_GDS)
	signoff run $(POWER_CONFIG) --only power,ir --out $(POWER_OUT)/power_bist
	signoff run $(POWER_CONFIG) --only power,ir -D workload=test=workload -D power_mode=func \
	  -D power_from=readout_start_ns -D power_to=readout_end_ns --out $(POWER_OUT)/power_readout
	python3 scripts/power_loads.py $(POWER_OUT)/power_bist/report.json $(POWER_OUT)/power_readout/report.json $(POWER_CAP_MW)

# a readout heavier than BIST, with its drop over the limit, must fail the comparison, and a
# readout whose core power is over the cap must fail on that alone
test-power-loads:
	@if python3 scripts/power_loads.py tests/cases/power_loads_light_bist.json \
	  tests/cases/power_loads_heavy_readout.json 28.0; then \
	  echo "tests/cases/power_loads_heavy_readout.json: passed the check but must fail"; exit 1; \
	else \
	  echo "tests/cases/power_loads_heavy_readout.json: fails as it must"; \
	fi
	@python3 scripts/power_loads.py tests/cases/power_loads_bist.json \
	  tests/cases/power_loads_readout_over_cap.json 28.0 > $(LOGS)/power_loads_over_cap.log; \
	if [ $$? -eq 0 ]; then \
	  echo "tests/cases/power_loads_readout_over_cap.json: passed the check but must fail"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(LOGS)/power_loads_over_cap.log)" != 1 ] || \
	  ! grep -q '^FAIL core power at full readout' $(LOGS)/power_loads_over_cap.log; then \
	  echo "tests/cases/power_loads_readout_over_cap.json: failed, but not on the cap alone"; \
	  cat $(LOGS)/power_loads_over_cap.log; exit 1; \
	else \
	  echo "tests/cases/power_loads_readout_over_cap.json: fails on the cap as it must"; \
	fi

# the whole sign-off: the command at both grades, then the project's own scripts on the final
# layout; each step runs even when an earlier one fails, and the target fails if any did.
# The command writes its figures to runs/signoff.csv, which is committed with the run record,
# so the two grades are recorded one after the other; the scripts run beside the second.
signoff: $(BUILD)/6_final.gds
	status=0; \
	signoff run signoff/knifefish.toml --record --out $(SIGNOFF_OUT)/knifefish || status=1; \
	signoff run signoff/knifefish-133.toml --record --out $(SIGNOFF_OUT)/knifefish-133 \
	  > $(LOGS)/signoff_133.log 2>&1 & grade=$$!; \
	$(MAKE) signoff-scripts || status=1; \
	wait $$grade || status=1; \
	cat $(LOGS)/signoff_133.log; \
	exit $$status

signoff-scripts: $(BUILD)/6_final.gds
	status=0; \
	$(MAKE) status-bench test-status-bench wait-limit-bench test-wait-limit-bench || status=1; \
	$(MAKE) reset-bench test-reset-bench || status=1; \
	$(MAKE) status-bench-gates STATUS_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) reset-xcheck XCHECK_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) clock-report ddr-checks pin-edge CLOCK_REPORT_DB=$(BUILD)/6_final.odb PARASITICS=$(SIGNOFF_OUT)/knifefish/parasitics || status=1; \
	$(MAKE) bondpad-slew test-bondpad-slew PARASITICS=$(SIGNOFF_OUT)/knifefish/parasitics || status=1; \
	$(MAKE) slew-scope test-slew-scope || status=1; \
	$(MAKE) chain-map check-chain-map test-chain-map CHAIN_MAP_DB=$(BUILD)/6_final.odb || status=1; \
	FLOORPLAN_DB=$(BUILD)/6_final.odb $(MAKE) check-floorplan || status=1; \
	$(MAKE) spare-map check-spares SPARE_DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) check-dangling test-dangling DANGLING_DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) check-macro-taps test-macro-taps MACRO_TAPS_DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) clock-tree-levels CLOCK_TREE_DB=$(BUILD)/6_final.odb || status=1; \
	for period in 8.333 7.5; do \
	  $(MAKE) path-classes DATABASE=$(BUILD)/6_final.odb SPEF=$(SIGNOFF_OUT)/knifefish/parasitics/slow_1p08V_125C.spef \
	    PATH_CLASSES_PERIOD=$$period REPORT=$(REPORTS)/path_classes_$$period.txt || status=1; \
	done; \
	$(MAKE) power-loads || status=1; \
	$(MAKE) power-loads POWER_CONFIG=signoff/knifefish-133.toml POWER_OUT=$(SIGNOFF_OUT)/grade_133 POWER_CAP_MW=31.0 || status=1; \
	exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# continuous integration
# The function checks and the flow share no files, so they run side by side.
SIGNOFF_OUT := build/signoff

ci:
	$(MAKE) -j2 ci-function ci-flow

# ci runs its two halves side by side, so each bench goes to a make of its own: a target
# list in one make would build a bench and its failing cases at once in the same folder
ci-function:
	signoff run signoff/knifefish.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) mbist-faults
	$(MAKE) test-mbist-faults
	$(MAKE) status-bench
	$(MAKE) -j3 --output-sync=target test-status-bench
	$(MAKE) wait-limit-bench
	$(MAKE) -j3 --output-sync=target test-wait-limit-bench
	$(MAKE) reset-bench
	$(MAKE) -j3 --output-sync=target test-reset-bench

ci-flow:
	$(MAKE) place
	signoff run signoff/knifefish.toml --early $(BUILD)/3_place.odb --out $(SIGNOFF_OUT)/ci_early
	signoff run signoff/knifefish-133.toml --early $(BUILD)/3_place.odb --out $(SIGNOFF_OUT)/ci_early_133
	$(MAKE) check-floorplan test-floorplan check-spares test-spares
	$(MAKE) reset-xcheck test-reset-xcheck
	$(MAKE) scan-shift test-scan-shift scan-observe test-power-loads test-ddr-checks test-slew-scope

include flow/backend.mk
include scripts/reset_xcheck.mk
include scripts/scan_shift.mk
include scripts/chain_map.mk
include scripts/spares.mk

include scripts/mbist_faults.mk
include tb/benches.mk
include scripts/dangling_cells.mk
include scripts/macro_taps.mk
include scripts/path_classes.mk
