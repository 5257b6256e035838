XCHECK_NETLIST ?= $(BUILD)/1_synth.v

.PHONY: reset-xcheck test-reset-xcheck

reset-xcheck: $(XCHECK_NETLIST)
	python3 scripts/reset_xcheck.py --work $(BUILD)/reset_xcheck
	python3 scripts/reset_xcheck.py --work $(BUILD)/reset_xcheck $(XCHECK_NETLIST)

# the RTL with the deliberate fault patched in must fail the check
test-reset-xcheck:
	python3 scripts/reset_xcheck.py --work $(BUILD)/reset_xcheck --fault
