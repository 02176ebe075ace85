# LEAK ECO
# The frozen RTL, benches and project scripts are copied to build/eco and
# patched there, so that the frozen design still builds from rtl/ as signed
# off. The physical ECO synthesizes build/eco/rtl.
ECO_DIR = build/eco
ECO_PATCHES = eco/leak.patch
ECO_SIGNOFF = build/signoff_eco

.PHONY: eco-rtl eco-cases eco-check-cases eco-bench eco-function-path eco-function-top eco-four-state \
	eco-error-bound eco-checks

eco-rtl:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl tb designs scripts $(ECO_DIR)/
	cp -r tests/four_state tests/error_bound $(ECO_DIR)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/$$patch || exit 1; \
	done
	@if find $(ECO_DIR) -name '*.rej' | grep -q .; then echo "rejected hunks in $(ECO_DIR)"; exit 1; fi

# REFERENCE MODEL
eco-cases:
	$(PYTHON) -m model.leak_cases

eco-check-cases:
	$(PYTHON) -m model.leak_cases --check

# FUNCTION
eco-bench: eco-rtl
	signoff run signoff/sic_path_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(ECO_SIGNOFF)/bench

eco-function-path: eco-rtl
	signoff run signoff/sic_path_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_SIGNOFF)/path_function

eco-function-top: eco-rtl
	signoff run signoff/sic_top_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_SIGNOFF)/top_function

# PROJECT CHECKS
# The copied scripts take build/eco as their root, so they read the patched
# RTL through the copied file lists and run the patched benches.
eco-four-state: eco-rtl
	$(PYTHON) $(ECO_DIR)/scripts/four_state.py --work $(CURDIR)/$(ECO_SIGNOFF)/four_state

eco-error-bound: eco-rtl
	$(PYTHON) $(ECO_DIR)/scripts/error_bound.py --work $(CURDIR)/$(ECO_SIGNOFF)/error_bound

eco-checks:
	@status=0; \
	for part in eco-check-cases eco-function-path eco-four-state eco-error-bound; do \
	  $(MAKE) --no-print-directory $$part || { echo "make $$part: FAIL"; status=1; }; \
	done; exit $$status
