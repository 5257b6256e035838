MBIST_FAULTS_WORK ?= $(BUILD)/mbist_faults

.PHONY: mbist-faults test-mbist-faults

# every fault primitive of March SS through the RTL MBIST, table in $(MBIST_FAULTS_WORK)/mbist_faults.txt
mbist-faults:
	python3 scripts/mbist_faults.py --work $(MBIST_FAULTS_WORK) tests/cases/mbist_faults.txt

# a fault that March SS cannot reach must fail as an escape, a wrong listed address as misreported
test-mbist-faults:
	@mkdir -p $(MBIST_FAULTS_WORK)
	@for case in intra_word:ESCAPE wrong_address:MISREPORT; do \
	  list=tests/cases/mbist_faults_$${case%%:*}.txt; \
	  if python3 scripts/mbist_faults.py --work $(MBIST_FAULTS_WORK) $$list > $(MBIST_FAULTS_WORK)/check_$${case%%:*}.log 2>&1; then \
	    echo "$$list: passed the check but must fail"; exit 1; \
	  fi; \
	  grep -E "^FAIL .*: $${case##*:}," $(MBIST_FAULTS_WORK)/check_$${case%%:*}.log || { \
	    echo "$$list: did not fail as $${case##*:}"; tail -12 $(MBIST_FAULTS_WORK)/check_$${case%%:*}.log; exit 1; }; \
	  echo "$$list: fails as it must"; \
	done
