SPARE_DB ?= $(BUILD)/3_place.odb
# release of SPARE_DB: spares that the map marks for this release or an earlier one must be in
# use, the others tied and open
SPARE_RELEASE ?= 1.4
SPARE_LOGS = $(dir $(SPARE_DB))logs

.PHONY: spare-map check-spares test-spares

spare-map: $(SPARE_DB)
	DATABASE=$(SPARE_DB) RELEASE=$(SPARE_RELEASE) $(OPENROAD) scripts/spare_map.tcl

check-spares: $(SPARE_DB)
	DATABASE=$(SPARE_DB) RELEASE=$(SPARE_RELEASE) $(OPENROAD) scripts/spare_check.tcl

# Every case is a damaged copy of the database or of the map and must fail. It counts only when
# the check ran to its summary line, so a case that stops on a Tcl error, or a check that cannot
# run, is reported rather than taken for a failure.
test-spares: $(SPARE_DB)
	@mkdir -p $(SPARE_LOGS)
	@for case in tests/cases/spare_*.tcl; do \
	  log=$(SPARE_LOGS)/$$(basename $$case .tcl).log; \
	  if SPARE_CASE=$$case DATABASE=$(SPARE_DB) RELEASE=$(SPARE_RELEASE) $(OPENROAD) scripts/spare_check.tcl > $$log 2>&1; then \
	    echo "$$case: passed the check but must fail"; exit 1; \
	  elif ! grep -q '^spare check: [1-9][0-9]* of' $$log; then \
	    echo "$$case: the check did not run to its end"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep -h '^FAIL' $$log; \
	  fi; \
	done
