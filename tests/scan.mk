# SCAN SHIFT
.PHONY: scan-shift
scan-shift: path-place top-place
	$(PYTHON) scripts/scan_shift.py --flow $(FLOW_ROOT) --out build/scanshift --jobs 3

# The same through the routed databases of both levels.
.PHONY: scan-shift-final
scan-shift-final: path-final top-final
	$(PYTHON) scripts/scan_shift.py --flow $(FLOW_ROOT) --stage 6_final --out build/scanshift_final --jobs 3

# The leak ECO's routed partition, whose chains hold the ECO's new registers.
.PHONY: scan-shift-eco
scan-shift-eco: path-eco
	$(PYTHON) scripts/scan_shift.py --level sic_path --odb $(PATH_ECO_DIR)/results/6_final.odb \
	  --out build/scanshift_eco --jobs 3
