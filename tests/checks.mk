# PROJECT CHECKS
.PHONY: four-state error-bound xpic-unit arith-unit

PYTHON ?= python3

four-state:
	$(PYTHON) scripts/four_state.py

error-bound:
	$(PYTHON) scripts/error_bound.py

xpic-unit:
	$(PYTHON) scripts/xpic_unit.py

arith-unit:
	$(PYTHON) scripts/arith_unit.py
