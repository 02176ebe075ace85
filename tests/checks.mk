# PROJECT CHECKS
.PHONY: four-state error-bound

PYTHON ?= python3

four-state:
	$(PYTHON) scripts/four_state.py

error-bound:
	$(PYTHON) scripts/error_bound.py
