DANGLING_DB ?= $(BUILD)/6_final.odb
DANGLING_LOGS = $(dir $(DANGLING_DB))logs

.PHONY: check-dangling test-dangling

check-dangling: $(DANGLING_DB)
	DATABASE=$(DANGLING_DB) $(OPENROAD) scripts/dangling_cells.tcl

# Every case cuts a cell from its loads and must fail. It counts only when the check ran to its
# count line and lists the cell that the case names, since the database may fail on its own.
test-dangling: $(DANGLING_DB)
	@mkdir -p $(DANGLING_LOGS)
	@for case in tests/cases/dangling_*.tcl; do \
	  log=$(DANGLING_LOGS)/$$(basename $$case .tcl).log; \
	  if CASE=$$case DATABASE=$(DANGLING_DB) $(OPENROAD) scripts/dangling_cells.tcl > $$log 2>&1; then \
	    echo "$$case: passed the check but must fail"; exit 1; \
	  fi; \
	  cell=$$(sed -n 's/^case: \([^ ]*\) .*/\1/p' $$log); \
	  if ! grep -q '^dangling cells: [0-9]* of' $$log; then \
	    echo "$$case: the check did not run to its end"; tail -5 $$log; exit 1; \
	  elif [ -z "$$cell" ] || ! grep -qF "DANGLING $$cell " $$log; then \
	    echo "$$case: the check failed, but not on the cell that the case cut"; grep -h '^DANGLING\|^case:' $$log; exit 1; \
	  else \
	    echo "$$case: fails as it must"; grep -hF "DANGLING $$cell " $$log; \
	  fi; \
	done
