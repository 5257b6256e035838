DATABASE ?= $(BUILD)/6_final.odb
SPEF ?=
# the grade to time at; not CORE_PERIOD, which would change the stages' settings and rebuild them
PATH_CLASSES_PERIOD ?= $(CORE_PERIOD)
REPORT ?= $(REPORTS)/path_classes_$(PATH_CLASSES_PERIOD).txt

.PHONY: path-classes test-path-classes

# core_clk setup endpoints by start and end unit, the bank paths and the clock tree at slow;
# without SPEF the database's own global route is estimated
path-classes: $(DATABASE)
	@mkdir -p $(dir $(REPORT))
	DATABASE=$(DATABASE) SPEF=$(SPEF) CORE_PERIOD=$(PATH_CLASSES_PERIOD) REPORT=$(REPORT) \
	  $(OPENROAD) scripts/path_classes.tcl

# the placed database has neither a route nor parasitics, so the script must stop
test-path-classes: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@if DATABASE=$(BUILD)/3_place.odb SPEF= CORE_PERIOD=$(CORE_PERIOD) REPORT= \
	  $(OPENROAD) scripts/path_classes.tcl > $(LOGS)/path_classes_unrouted.log 2>&1; then \
	  echo "path-classes on $(BUILD)/3_place.odb: passed but must fail"; exit 1; \
	fi
	@grep -E '^FAIL .*3_place.odb holds no global route' $(LOGS)/path_classes_unrouted.log || { \
	  echo "path-classes on $(BUILD)/3_place.odb: did not stop on the missing route"; \
	  tail -5 $(LOGS)/path_classes_unrouted.log; exit 1; }
	@echo "path-classes on $(BUILD)/3_place.odb: fails as it must"
