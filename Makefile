# Proxima-SIC build: reference cases, sign-off function checks, the flow of
# both levels and the continuous integration targets.

SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all cases check-cases bench signoff ci-tools ci-function-top ci-function-path
all: path-place top-place

include flow/flow.mk
include tests/checks.mk
include tests/scan.mk

# REFERENCE MODEL
cases:
	$(PYTHON) -m model.gen_cases

check-cases:
	$(PYTHON) -m model.gen_cases --check

# FUNCTION
bench:
	signoff run signoff/sic_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench

ci-function-top:
	signoff run signoff/sic_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function

ci-function-path:
	signoff run signoff/sic_path.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/ci/signoff_path_function

# TOOLS
ci-tools:
	@for tool in signoff verilator yosys openroad sta iverilog klayout $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	$(PYTHON) -c "import numpy"
	@echo "tools present"
