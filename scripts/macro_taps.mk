MACRO_TAPS_DB ?= $(BUILD)/6_final.odb
MACRO_TAPS_OUT = $(patsubst %/,%,$(dir $(MACRO_TAPS_DB)))

.PHONY: check-macro-taps test-macro-taps

# every functional macro input observed by its bank on the net that drives the pin
check-macro-taps: $(MACRO_TAPS_DB)
	@mkdir -p $(MACRO_TAPS_OUT)/reports
	DATABASE=$(MACRO_TAPS_DB) REPORT=$(MACRO_TAPS_OUT)/reports/macro_taps.csv $(OPENROAD) scripts/macro_taps.tcl

# a buffer put in front of bank 3's A_DIN[32] pin must fail the check on that pin
test-macro-taps: $(MACRO_TAPS_DB)
	@mkdir -p $(MACRO_TAPS_OUT)/logs
	@if CASE=tests/cases/macro_taps_pin_behind_buffer.tcl DATABASE=$(MACRO_TAPS_DB) $(OPENROAD) scripts/macro_taps.tcl \
	  > $(MACRO_TAPS_OUT)/logs/macro_taps_pin_behind_buffer.log 2>&1; then \
	  echo "tests/cases/macro_taps_pin_behind_buffer.tcl: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL bank 3 A_DIN\[32\]: ' $(MACRO_TAPS_OUT)/logs/macro_taps_pin_behind_buffer.log && \
	  grep -E '^macro taps: [1-9][0-9]* of 912 ' $(MACRO_TAPS_OUT)/logs/macro_taps_pin_behind_buffer.log || { \
	  echo "tests/cases/macro_taps_pin_behind_buffer.tcl: did not fail on bank 3's A_DIN[32]"; \
	  tail -5 $(MACRO_TAPS_OUT)/logs/macro_taps_pin_behind_buffer.log; exit 1; }
	@echo "tests/cases/macro_taps_pin_behind_buffer.tcl: fails as it must"
