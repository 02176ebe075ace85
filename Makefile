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
include eco/eco.mk
include flow/handoff.mk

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

# SIGN-OFF
# Every level rebuilt to GDS, the sign-off command at each level, and the
# project's own checks on what they leave. Each part runs whatever the
# others give, and the target fails if any part does.
SIGNOFF_OUT = build/signoff
.PHONY: signoff-path signoff-top flat-timing ir-total
signoff-path: path-final path-abstract
	signoff run signoff/sic_path.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sic_path

signoff-top: top-final
	signoff run signoff/sic_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sic_top

flat-timing:
	$(PYTHON) scripts/flat_timing.py --path-out $(SIGNOFF_OUT)/sic_path --top-out $(SIGNOFF_OUT)/sic_top \
	  --out build/flat_timing

ir-total:
	$(PYTHON) scripts/ir_total.py --path $(SIGNOFF_OUT)/sic_path/report.json --top $(SIGNOFF_OUT)/sic_top/report.json

signoff: top-final
	@status=0; \
	for part in signoff-path signoff-top flat-timing ir-total scan-shift-final four-state error-bound \
	    path-check top-check signoff-path-eco signoff-top-eco eco-check-cases eco-four-state eco-error-bound; do \
	  $(MAKE) --no-print-directory $$part || { echo "make $$part: FAIL"; status=1; }; \
	done; exit $$status

# TOOLS
ci-tools:
	@for tool in signoff verilator yosys openroad sta iverilog klayout $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	$(PYTHON) -c "import numpy"
	@echo "tools present"
