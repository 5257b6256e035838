ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_CONFIG := signoff/knifefish_status.toml
ECO_SIGNOFF := $(SIGNOFF_OUT)/knifefish-status
ECO_TIME = /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/$(1).time

# release 1.2's final database (run R24), which the base masks are made from
RELEASE_12_SHA256 := 6868ec2bc43887be58f84eea513fd1fdea8bf7e54157bf10f0b5ecd1b5dff76d

.PHONY: eco-source eco-synth eco-start eco-route eco-gds eco-signoff release-1.3 eco-wire-timing test-eco-wire-timing

eco-source: $(ECO_BUILD)/src/patched
eco-synth: $(ECO_BUILD)/1_synth.v
eco-start: $(ECO_BUILD)/start.odb
eco-route: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds


# release 1.2's sources with the change applied
ECO_SOURCES := eco/status_bits.patch $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.svh))

$(ECO_STAMPS)/source.hash: FORCE
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	$(call stamp,,$(ECO_SOURCES),source,$(ECO_STAMPS))

$(ECO_BUILD)/src/patched: $(ECO_STAMPS)/source.hash
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl model tb $(ECO_BUILD)/src/
	patch -p1 -s -d $(ECO_BUILD)/src < eco/status_bits.patch
	touch $@

# the patched RTL, synthesized as release 1.2's was
$(ECO_STAMPS)/synth.hash: $(ECO_BUILD)/src/patched FORCE
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	$(call stamp,kit synth,flow/synth.tcl flow/abc.script eco/design.json,synth,$(ECO_STAMPS))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.hash
	DESIGN_JSON=eco/design.json FLOW_BUILD=$(ECO_BUILD) TMPDIR=/tmp \
	  $(call ECO_TIME,synth) yosys -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1

# the start: release 1.2's final database, bit for bit, or nothing
$(ECO_BUILD)/start.odb: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	@echo "$(RELEASE_12_SHA256)  $<" | sha256sum --check --status || { \
	  echo "$< has sha256 $$(sha256sum $< | cut -c1-12), not release 1.2's $(shell echo $(RELEASE_12_SHA256) | cut -c1-12)"; \
	  exit 1; }
	cp $< $@
	@echo "$@: release 1.2's final database, sha256 $(shell echo $(RELEASE_12_SHA256) | cut -c1-12)"

# the change in metal: spares joined, ties cut, touched nets rerouted
# The stage holds each spare it uses to the spare map, but the map is not one of its inputs:
# it is regenerated from this stage's result, and its positions come from the start database.
$(ECO_STAMPS)/status_bits.hash: $(ECO_BUILD)/start.odb FORCE
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	$(call stamp,kit place,eco/status_bits.tcl flow/layers.tcl $(ECO_BUILD)/start.odb ROUTE_CORES=$(ROUTE_CORES),status_bits,$(ECO_STAMPS))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_STAMPS)/status_bits.hash
	$(call ECO_TIME,status_bits) openroad -threads $(ROUTE_CORES) -exit -no_init eco/status_bits.tcl \
	  > $(ECO_LOGS)/status_bits.log 2>&1

$(ECO_STAMPS)/gds.hash: $(ECO_BUILD)/6_final.def FORCE
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	$(call stamp,kit,flow/gds.py $(ECO_BUILD)/6_final.def,gds,$(ECO_STAMPS))

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds.hash
	$(call ECO_TIME,gds) $(KLAYOUT) -r flow/gds.py -rd def_file=$(ECO_BUILD)/6_final.def -rd output=$@ \
	  -rd picture=$(ECO_BUILD)/reports/final_layout.png > $(ECO_LOGS)/gds.log 2>&1

# release 1.3's sign-off: the command on the changed database, then the project's own checks on
# it; each step runs even when an earlier one fails, and the target fails if any did
eco-signoff: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/src/patched
	status=0; \
	signoff run $(ECO_CONFIG) --record --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) status-bench test-status-bench || status=1; \
	$(MAKE) status-bench-gates STATUS_NETLIST=$(ECO_BUILD)/6_final.v || status=1; \
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(ECO_BUILD)/6_final.odb || status=1; \
	$(MAKE) reset-xcheck XCHECK_NETLIST=$(ECO_BUILD)/6_final.v || status=1; \
	$(MAKE) clock-report ddr-checks pin-edge CLOCK_REPORT_DB=$(ECO_BUILD)/6_final.odb \
	  PARASITICS=$(ECO_SIGNOFF)/parasitics REPORTS=$(ECO_BUILD)/reports || status=1; \
	$(MAKE) bondpad-slew test-bondpad-slew BONDPAD_DB=$(ECO_BUILD)/6_final.odb \
	  PARASITICS=$(ECO_SIGNOFF)/parasitics REPORTS=$(ECO_BUILD)/reports || status=1; \
	$(MAKE) eco-wire-timing test-eco-wire-timing || status=1; \
	$(MAKE) chain-map check-chain-map test-chain-map CHAIN_MAP_DB=$(ECO_BUILD)/6_final.odb \
	  CHAIN_MAP_FILE=doc/scan_chains_1_3.csv || status=1; \
	FLOORPLAN_DB=$(ECO_BUILD)/6_final.odb $(MAKE) check-floorplan || status=1; \
	$(MAKE) check-spares test-spares SPARE_DB=$(ECO_BUILD)/6_final.odb SPARE_RELEASE=1.3 || status=1; \
	$(MAKE) clock-tree-levels CLOCK_TREE_DB=$(ECO_BUILD)/6_final.odb REPORTS=$(ECO_BUILD)/reports || status=1; \
	$(MAKE) power-loads POWER_CONFIG=$(ECO_CONFIG) POWER_GDS=$(ECO_BUILD)/6_final.gds \
	  POWER_OUT=$(SIGNOFF_OUT)/status || status=1; \
	$(MAKE) mask-layers test-mask-layers || status=1; \
	exit $$status

# The whole of release 1.3 from an empty build folder: release 1.2's database and GDS (the
# mask layer list compares the two GDS files), the start check, the change, its sign-off and
# its views. Each part's time goes to
# $(ECO_LOGS)/release_parts.txt.
release-1.3:
	@mkdir -p $(ECO_LOGS)
	@: > $(ECO_LOGS)/release_parts.txt
	@status=0; \
	for part in "release 1.2 database and GDS:$(BUILD)/6_final.gds" "start check:eco-start" \
	    "change and GDS:eco-route eco-gds eco-synth" "sign-off:eco-signoff" \
	    "views:views views-check test-views-check VIEWS_BUILD=$(ECO_BUILD)"; do \
	  start=$$(date +%s); \
	  $(MAKE) $${part#*:} || { status=1; echo "$${part%%:*}: FAILED" >> $(ECO_LOGS)/release_parts.txt; }; \
	  echo "$${part%%:*}: $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/release_parts.txt; \
	  case "$${part%%:*}" in "release 1.2 database and GDS"|"start check"|"change and GDS") [ $$status -eq 0 ] || break;; esac; \
	done; \
	cat $(ECO_LOGS)/release_parts.txt; exit $$status

# each net that the change joined, timed in every mode at three corners on the parasitics
# of release 1.3's sign-off, without its derate
ECO_WIRE_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

eco-wire-timing: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/reports
	for mode in func shift capture bist; do for pair in $(ECO_WIRE_CORNERS); do \
	  DATABASE=$(ECO_BUILD)/6_final.odb MODE=$$mode CORNER=$${pair%%:*} \
	    SPEF=$(ECO_SIGNOFF)/parasitics/$${pair#*:}.spef $(OPENROAD) eco/new_wire_timing.tcl || exit 1; \
	done; done > $(ECO_BUILD)/reports/new_wire_timing.txt; status=$$?; \
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(ECO_BUILD)/reports/new_wire_timing.txt; exit $$status

# setup uncertainty that the new read data paths cannot meet must fail
test-eco-wire-timing: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_LOGS)
	@if DATABASE=$(ECO_BUILD)/6_final.odb MODE=func CORNER=slow SDC=tests/cases/new_wire_timing_uncertainty.sdc \
	  SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(OPENROAD) eco/new_wire_timing.tcl \
	  > $(ECO_LOGS)/new_wire_timing_uncertainty.log 2>&1; then \
	  echo "tests/cases/new_wire_timing_uncertainty.sdc: passed the check but must fail"; exit 1; \
	else \
	  echo "tests/cases/new_wire_timing_uncertainty.sdc: fails as it must"; grep -h '^FAIL' $(ECO_LOGS)/new_wire_timing_uncertainty.log; \
	fi
