MASK_OLD ?= build/knifefish/6_final.gds
MASK_NEW ?= build/eco/6_final.gds
MASK_OLD_NAME ?= 1.2
MASK_NEW_NAME ?= 1.3
MASK_REPORT ?= build/eco/reports/mask_layers.txt
MASK_WORK = $(patsubst %/,%,$(dir $(MASK_NEW)))/mask_layers
MASK_LAYERS = $(PYTHON_EXE) scripts/mask_layers.py --threads 4 --old-name $(MASK_OLD_NAME) --new-name $(MASK_NEW_NAME)

.PHONY: mask-layers test-mask-layers

# The GDS files are no prerequisites, so that a missing one fails the comparison instead of
# starting a build.
mask-layers:
	$(MASK_LAYERS) --report $(MASK_REPORT) $(MASK_OLD) $(MASK_NEW)

# a missing GDS and a later GDS with one GatPoly fill stripe moved must both fail
test-mask-layers:
	@mkdir -p $(MASK_WORK)
	@if $(MASK_LAYERS) $(MASK_OLD) $(MASK_WORK)/missing.gds > $(MASK_WORK)/missing.log 2>&1; then \
	  echo "missing GDS: passed the comparison but must fail"; exit 1; \
	fi
	@grep -E '^FAIL GDS .*missing.gds is missing' $(MASK_WORK)/missing.log || { \
	  echo "missing GDS: did not fail on the missing file"; tail -5 $(MASK_WORK)/missing.log; exit 1; }
	@echo "missing GDS: fails as it must"
	@$(PYTHON_EXE) tests/cases/mask_layers_gatpoly_moved.py $(MASK_NEW) $(MASK_WORK)/gatpoly_moved.gds
	@if $(MASK_LAYERS) $(MASK_OLD) $(MASK_WORK)/gatpoly_moved.gds > $(MASK_WORK)/gatpoly_moved.log 2>&1; then \
	  echo "tests/cases/mask_layers_gatpoly_moved.py: passed the comparison but must fail"; exit 1; \
	fi
	@grep -E '^FAIL base layers differ: .*5/22 GatPoly' $(MASK_WORK)/gatpoly_moved.log || { \
	  echo "tests/cases/mask_layers_gatpoly_moved.py: did not fail on GatPoly"; \
	  tail -5 $(MASK_WORK)/gatpoly_moved.log; exit 1; }
	@grep -E '^5/22 ' $(MASK_WORK)/gatpoly_moved.log
	@rm -f $(MASK_WORK)/gatpoly_moved.gds
	@echo "tests/cases/mask_layers_gatpoly_moved.py: fails as it must"
