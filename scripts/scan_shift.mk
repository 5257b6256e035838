SCAN_SHIFT_DB ?= $(BUILD)/3_place.odb
# Chain lengths come from the scan stage's chain report beside the database, or else from the
# committed chain map that names the database (its chains were changed in metal). SCAN_SHIFT_MAP
# names that map outright.
SCAN_SHIFT_MAP ?=
SCAN_SHIFT_OUT = $(patsubst %/,%,$(dir $(SCAN_SHIFT_DB)))
SCAN_SHIFT_LENGTHS = $(if $(SCAN_SHIFT_MAP),--map $(SCAN_SHIFT_MAP))

.PHONY: scan-shift test-scan-shift scan-observe

scan-shift: $(SCAN_SHIFT_DB)
	python3 scripts/scan_shift.py --work $(SCAN_SHIFT_OUT)/scan_shift $(SCAN_SHIFT_LENGTHS) $(SCAN_SHIFT_DB)

# the netlist with the deliberate bug must fail, and on the length of chain 3; the netlist
# form of RTL mutant 24 (bank 0's capture gate without its scan enable) must fail a chain's shift
test-scan-shift: $(SCAN_SHIFT_DB)
	@if python3 scripts/scan_shift.py --work $(SCAN_SHIFT_OUT)/scan_shift_broken $(SCAN_SHIFT_LENGTHS) \
	  --edit tests/cases/scan_shift_broken_chain.sed $(SCAN_SHIFT_DB) > $(SCAN_SHIFT_OUT)/scan_shift_broken.log 2>&1; then \
	  echo "tests/cases/scan_shift_broken_chain.sed: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL chain 3: measured [0-9]+ flops' $(SCAN_SHIFT_OUT)/scan_shift_broken.log || { \
	  echo "tests/cases/scan_shift_broken_chain.sed: did not fail on the length of chain 3"; \
	  tail -12 $(SCAN_SHIFT_OUT)/scan_shift_broken.log; exit 1; }
	@echo "tests/cases/scan_shift_broken_chain.sed: fails as it must"
	@if python3 scripts/scan_shift.py --work $(SCAN_SHIFT_OUT)/scan_shift_capture_gate $(SCAN_SHIFT_LENGTHS) \
	  --edit tests/cases/scan_shift_bank0_capture_gate.sed $(SCAN_SHIFT_DB) > $(SCAN_SHIFT_OUT)/scan_shift_capture_gate.log 2>&1; then \
	  echo "tests/cases/scan_shift_bank0_capture_gate.sed: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL chain [0-7]: no shift delay' $(SCAN_SHIFT_OUT)/scan_shift_capture_gate.log || { \
	  echo "tests/cases/scan_shift_bank0_capture_gate.sed: did not fail on a chain's shift"; \
	  tail -12 $(SCAN_SHIFT_OUT)/scan_shift_capture_gate.log; exit 1; }
	@echo "tests/cases/scan_shift_bank0_capture_gate.sed: fails as it must"

# stuck functional inputs of bank 3's macro, each compared in capture against the fault-free netlist
scan-observe: $(SCAN_SHIFT_DB)
	python3 scripts/scan_shift.py --work $(SCAN_SHIFT_OUT)/scan_observe --budget 1200 $(SCAN_SHIFT_LENGTHS) \
	  --fault tests/cases/scan_observe_din5.fault --fault tests/cases/scan_observe_din32.fault $(SCAN_SHIFT_DB)
