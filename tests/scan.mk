# SCAN SHIFT
.PHONY: scan-shift
scan-shift: path-place top-place
	$(PYTHON) scripts/scan_shift.py --flow $(FLOW_ROOT) --out build/scanshift --jobs 3
