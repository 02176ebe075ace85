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

# ANTENNA ON THE GDS
# A stricter copy of the kit's antenna deck on each level's GDS, with the
# metal and gates inside the SRAMs and the partitions, which the router's
# check and sign-off's do not see (scripts/antenna_gds.py). Each run takes
# from minutes (partition) to about an hour (top). The ECO targets read
# what the ECO stages left and build nothing, since those stages copy the
# patched sources afresh; make signoff builds them first.
ANTENNA_THREADS ?= 2
ANTENNA_OUT = build/antenna
.PHONY: antenna-path antenna-top antenna-path-eco antenna-top-eco
# $(1) build folder, $(2) top cell, $(3) output name
antenna_gds = openroad -python -exit scripts/antenna_gds.py -- --gds $(1)/results/6_final.gds --top $(2) \
  --odb $(1)/results/6_final.odb --out $(ANTENNA_OUT)/$(3) --threads $(ANTENNA_THREADS)

antenna-path: path-final
	$(call antenna_gds,$(PATH_DIR),sic_path,sic_path)

antenna-top: top-final
	$(call antenna_gds,$(TOP_DIR),sic_top,sic_top)

antenna-path-eco:
	$(call antenna_gds,$(PATH_ECO_DIR),sic_path,sic_path_eco)

antenna-top-eco:
	$(call antenna_gds,$(TOP_ECO_DIR),sic_top,sic_top_eco)
