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

# Each part runs in a make of its own and leaves its log and its verdict in
# build/signoff_parts, and the target fails if any part failed. Parts that
# nothing orders run side by side under make -j: 'make -j4 signoff
# SIGNOFF_CORES=4' keeps a flow of 8 threads, the partition ECO's 4 and one
# sign-off run of 4 within the machine's cores. A part waits for what it
# reads: a level's sign-off for its partition's own sign-off report, which
# the top's layout checks take as the macro's; flat timing and the IR sum
# for both levels' sign-off outputs. Every ECO part copies the patched
# sources into build/eco afresh, so the ECO parts run one after another.
SIGNOFF_PARTS = signoff-path signoff-top flat-timing ir-total scan-shift-final four-state error-bound \
  path-check top-check signoff-path-eco signoff-top-eco eco-check-cases eco-four-state eco-error-bound \
  scan-shift-eco antenna-path antenna-top antenna-path-eco antenna-top-eco
PART_DIR = build/signoff_parts
PARTS = $(addprefix $(PART_DIR)/,$(SIGNOFF_PARTS))
.PHONY: $(PARTS)

signoff: $(PARTS)
	@status=0; for part in $(SIGNOFF_PARTS); do \
	  result=$$(cat $(PART_DIR)/$$part.status 2>/dev/null || echo "no verdict"); \
	  echo "make $$part: $$result"; [ "$$result" = PASS ] || status=1; \
	done; exit $$status

$(PARTS): $(PART_DIR)/%:
	@mkdir -p $(PART_DIR); rm -f $@.status
	@echo "make $*: started at $$(date +%T), log in $@.log"
	@if $(MAKE) --no-print-directory $* > $@.log 2>&1; then echo PASS > $@.status; else echo FAIL > $@.status; fi
	@echo "make $*: $$(cat $@.status) at $$(date +%T)"

$(PART_DIR)/signoff-path: path-final path-abstract
$(PART_DIR)/signoff-top: $(PART_DIR)/signoff-path top-final
$(PART_DIR)/flat-timing $(PART_DIR)/ir-total: $(PART_DIR)/signoff-path $(PART_DIR)/signoff-top
$(PART_DIR)/scan-shift-final: path-final top-final
$(PART_DIR)/path-check: path-place
$(PART_DIR)/top-check: top-place
$(PART_DIR)/signoff-path-eco: path-eco-abstract
$(PART_DIR)/signoff-top-eco: $(PART_DIR)/signoff-path-eco top-leak
$(PART_DIR)/eco-four-state: $(PART_DIR)/signoff-top-eco
$(PART_DIR)/eco-error-bound: $(PART_DIR)/eco-four-state
$(PART_DIR)/scan-shift-eco: $(PART_DIR)/eco-error-bound
$(PART_DIR)/antenna-path: path-final
$(PART_DIR)/antenna-top: top-final
$(PART_DIR)/antenna-path-eco: path-eco-abstract
$(PART_DIR)/antenna-top-eco: top-leak

# TOOLS
ci-tools:
	@for tool in signoff verilator yosys openroad sta iverilog klayout $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	$(PYTHON) -c "import numpy"
	@echo "tools present"
