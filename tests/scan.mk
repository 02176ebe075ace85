# SCAN SHIFT
.PHONY: scan-shift
scan-shift: path-place top-place
	$(PYTHON) scripts/scan_shift.py --flow $(FLOW_ROOT) --out build/scanshift --jobs 3

# The same through the routed databases of both levels.
.PHONY: scan-shift-final
scan-shift-final: path-final top-final
	$(PYTHON) scripts/scan_shift.py --flow $(FLOW_ROOT) --stage 6_final --out build/scanshift_final --jobs 3
