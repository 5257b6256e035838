CHAIN_MAP_DB ?= $(BUILD)/6_final.odb

.PHONY: chain-map check-chain-map test-chain-map

# the committed map and its summary table, from the final database
chain-map: $(CHAIN_MAP_DB)
	DATABASE=$(CHAIN_MAP_DB) $(OPENROAD) scripts/chain_map.tcl

# the map against the scan shift script's own trace of the same database
check-chain-map: $(CHAIN_MAP_DB)
	python3 scripts/chain_map_compare.py --work $(BUILD)/chain_map_compare $(CHAIN_MAP_DB) doc/scan_chains.csv

# a forked chain must stop the map, and a map with two flops swapped must fail the comparison
test-chain-map: $(CHAIN_MAP_DB)
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/chain_map_forked.csv $(BUILD)/chain_map_forked.rst
	@if CHAIN_MAP_CASE=tests/cases/chain_map_forked_head.tcl DATABASE=$(CHAIN_MAP_DB) \
	  CHAIN_MAP=$(BUILD)/chain_map_forked.csv CHAIN_SUMMARY=$(BUILD)/chain_map_forked.rst \
	  $(OPENROAD) scripts/chain_map.tcl > $(LOGS)/chain_map_forked.log 2>&1; then \
	  echo "tests/cases/chain_map_forked_head.tcl: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL chain 4: scan_head_4 feeds the scan input of' $(LOGS)/chain_map_forked.log && \
	  test ! -e $(BUILD)/chain_map_forked.csv || { \
	  echo "tests/cases/chain_map_forked_head.tcl: did not fail on the fork at chain 4's head"; \
	  tail -12 $(LOGS)/chain_map_forked.log; exit 1; }
	@echo "tests/cases/chain_map_forked_head.tcl: fails as it must"
	@if python3 scripts/chain_map_compare.py --work $(BUILD)/chain_map_swapped \
	  --edit tests/cases/chain_map_swapped.sed $(CHAIN_MAP_DB) doc/scan_chains.csv \
	  > $(LOGS)/chain_map_swapped.log 2>&1; then \
	  echo "tests/cases/chain_map_swapped.sed: passed the check but must fail"; exit 1; \
	fi
	@grep -E '^FAIL chain 0: .*position 5 is' $(LOGS)/chain_map_swapped.log || { \
	  echo "tests/cases/chain_map_swapped.sed: did not fail on position 5 of chain 0"; \
	  tail -12 $(LOGS)/chain_map_swapped.log; exit 1; }
	@echo "tests/cases/chain_map_swapped.sed: fails as it must"
