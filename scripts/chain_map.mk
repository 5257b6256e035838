CHAIN_MAP_DB ?= $(BUILD)/6_final.odb
CHAIN_MAP_FILE ?= doc/scan_chains.csv
CHAIN_SUMMARY_FILE ?= $(basename $(CHAIN_MAP_FILE)).rst
CHAIN_MAP_OUT = $(patsubst %/,%,$(dir $(CHAIN_MAP_DB)))

.PHONY: chain-map check-chain-map test-chain-map

# the committed map and its summary table, from the final database
chain-map: $(CHAIN_MAP_DB)
	DATABASE=$(CHAIN_MAP_DB) CHAIN_MAP=$(CHAIN_MAP_FILE) CHAIN_SUMMARY=$(CHAIN_SUMMARY_FILE) \
	  $(OPENROAD) scripts/chain_map.tcl

# the map against the scan shift script's own trace of the same database
check-chain-map: $(CHAIN_MAP_DB)
	python3 scripts/chain_map_compare.py --work $(CHAIN_MAP_OUT)/chain_map_compare $(CHAIN_MAP_DB) $(CHAIN_MAP_FILE)

# a forked chain and a clocked spare flop off the chains must stop the map, and a map with two
# flops swapped must fail the comparison
test-chain-map: $(CHAIN_MAP_DB)
	@mkdir -p $(CHAIN_MAP_OUT)/logs
	@rm -f $(CHAIN_MAP_OUT)/chain_map_forked.csv $(CHAIN_MAP_OUT)/chain_map_forked.rst
	@if CHAIN_MAP_CASE=tests/cases/chain_map_forked_head.tcl DATABASE=$(CHAIN_MAP_DB) \
	  CHAIN_MAP=$(CHAIN_MAP_OUT)/chain_map_forked.csv CHAIN_SUMMARY=$(CHAIN_MAP_OUT)/chain_map_forked.rst \
	  $(OPENROAD) scripts/chain_map.tcl > $(CHAIN_MAP_OUT)/logs/chain_map_forked.log 2>&1; then \
	  echo "tests/cases/chain_map_forked_head.tcl: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL chain 4: scan_head_4 feeds the scan input of' $(CHAIN_MAP_OUT)/logs/chain_map_forked.log && \
	  test ! -e $(CHAIN_MAP_OUT)/chain_map_forked.csv || { \
	  echo "tests/cases/chain_map_forked_head.tcl: did not fail on the fork at chain 4's head"; \
	  tail -12 $(CHAIN_MAP_OUT)/logs/chain_map_forked.log; exit 1; }
	@echo "tests/cases/chain_map_forked_head.tcl: fails as it must"
	@rm -f $(CHAIN_MAP_OUT)/chain_map_unstitched.csv $(CHAIN_MAP_OUT)/chain_map_unstitched.rst
	@if CHAIN_MAP_CASE=tests/cases/chain_map_spare_unstitched.tcl DATABASE=$(CHAIN_MAP_DB) \
	  CHAIN_MAP=$(CHAIN_MAP_OUT)/chain_map_unstitched.csv CHAIN_SUMMARY=$(CHAIN_MAP_OUT)/chain_map_unstitched.rst \
	  $(OPENROAD) scripts/chain_map.tcl > $(CHAIN_MAP_OUT)/logs/chain_map_unstitched.log 2>&1; then \
	  echo "tests/cases/chain_map_spare_unstitched.tcl: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL 1 scan flops are on no chain, first spare_19_sdfrbpq_1_1 ' $(CHAIN_MAP_OUT)/logs/chain_map_unstitched.log && \
	  test ! -e $(CHAIN_MAP_OUT)/chain_map_unstitched.csv || { \
	  echo "tests/cases/chain_map_spare_unstitched.tcl: did not fail on the clocked spare flop"; \
	  tail -12 $(CHAIN_MAP_OUT)/logs/chain_map_unstitched.log; exit 1; }
	@echo "tests/cases/chain_map_spare_unstitched.tcl: fails as it must"
	@if python3 scripts/chain_map_compare.py --work $(CHAIN_MAP_OUT)/chain_map_swapped \
	  --edit tests/cases/chain_map_swapped.sed $(CHAIN_MAP_DB) $(CHAIN_MAP_FILE) \
	  > $(CHAIN_MAP_OUT)/logs/chain_map_swapped.log 2>&1; then \
	  echo "tests/cases/chain_map_swapped.sed: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL chain 0: .*position 5 is' $(CHAIN_MAP_OUT)/logs/chain_map_swapped.log || { \
	  echo "tests/cases/chain_map_swapped.sed: did not fail on position 5 of chain 0"; \
	  tail -12 $(CHAIN_MAP_OUT)/logs/chain_map_swapped.log; exit 1; }
	@echo "tests/cases/chain_map_swapped.sed: fails as it must"
