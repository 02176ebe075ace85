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

# PHYSICAL ECO
# The patched RTL is synthesized with the partition's own settings, and its
# changed cones are copied into the signed-off database
# (flow/sic_path_eco/eco.tcl). The signed-off partition is never rebuilt.
ECO_THREADS ?= 4
PATH_ECO_DIR = $(FLOW_ROOT)/sic_path_eco
PATH_ECO_RTL = $(subst $(SIC_RTL)/,$(ECO_DIR)/rtl/,$(PATH_RTL))

.PHONY: path-eco-synth
path-eco-synth: $(PATH_ECO_DIR)/stamps/synth.done

$(PATH_ECO_DIR)/stamps/synth.sha: eco-rtl FORCE
	$(call content_hash,$(PATH_ECO_RTL) flow/sic_path/config.mk constraints/sic_common.sdc \
	  constraints/sic_path_ports.sdc constraints/sic_path_func.sdc constraints/sic_path_flow.sdc)

$(PATH_ECO_DIR)/stamps/synth.done: $(PATH_ECO_DIR)/stamps/synth.sha
	rm -rf $(PATH_ECO_DIR)/results $(PATH_ECO_DIR)/logs $(PATH_ECO_DIR)/reports $(PATH_ECO_DIR)/objects
	$(call timed,sic_path_eco,synth) $(call orfs,sic_path,$(PATH_ECO_DIR)) NUM_CORES=$(ECO_THREADS) \
	  SIC_RTL=$(ECO_DIR)/rtl do-yosys-canonicalize do-yosys
	cp $(PATH_ECO_DIR)/results/1_2_yosys.v $(PATH_ECO_DIR)/results/1_synth.v
	touch $@

.PHONY: path-eco path-eco-abstract
path-eco: $(PATH_ECO_DIR)/stamps/final.done
path-eco-abstract: $(PATH_ECO_DIR)/stamps/abstract.done

# The signed-off database is read, never rebuilt: its own stamp is hashed
# as an input, so that a new partition database reruns the ECO.
$(PATH_ECO_DIR)/stamps/eco.sha: $(PATH_ECO_DIR)/stamps/synth.done $(PATH_DIR)/stamps/final.done FORCE
	$(call content_hash,$(PATH_ECO_DIR)/stamps/synth.sha $(PATH_DIR)/stamps/final.sha \
	  flow/sic_path_eco/eco.tcl flow/sic_path_eco/cones.py)

# The run target pipes the tool through tee, so the stage checks its own
# last line.
$(PATH_ECO_DIR)/stamps/eco.done: $(PATH_ECO_DIR)/stamps/eco.sha
	$(call timed,sic_path_eco,eco) $(call orfs,sic_path,$(PATH_ECO_DIR)) NUM_CORES=$(ECO_THREADS) \
	  SIC_BUILD=$(PATH_DIR) SIC_ECO_START=$(PATH_DIR)/results/6_final.odb \
	  RUN_SCRIPT=flow/sic_path_eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run > /dev/null
	grep -q "FLW-0989" $(PATH_ECO_DIR)/logs/5_eco.log
	cp $(PATH_DIR)/results/6_final.sdc $(PATH_ECO_DIR)/results/6_1_fill.sdc
	touch $@

$(PATH_ECO_DIR)/stamps/final.done: $(PATH_ECO_DIR)/stamps/eco.done
	$(call timed,sic_path_eco,final) $(call orfs,sic_path,$(PATH_ECO_DIR)) NUM_CORES=$(ECO_THREADS) \
	  SIC_BUILD=$(PATH_DIR) do-6_report do-gds
	touch $@

# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow corner's clock-to-output.
$(PATH_ECO_DIR)/stamps/abstract.done: $(PATH_ECO_DIR)/stamps/final.done flow/common/abstract.tcl
	mkdir -p $(PATH_ECO_DIR)/abstract
	for corner in slow fast typ; do \
	  SIC_CORNER=$$corner SIC_ODB=$(PATH_ECO_DIR)/results/6_final.odb SIC_SPEF=$(PATH_ECO_DIR)/results/6_final.spef \
	  SIC_OUT=$(PATH_ECO_DIR)/abstract SIC_SDC=constraints/sic_path_flow.sdc \
	  $(call timed,sic_path_eco,abstract_$$corner) openroad -exit -no_init -threads $(ECO_THREADS) flow/common/abstract.tcl \
	    > $(PATH_ECO_DIR)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# TOP AROUND THE ECO PARTITION
# The top's netlist, placement and routing stay. Its database is copied, and
# its GDS is merged again with the partition's ECO layout. That holds only
# while the ECO partition's abstract equals the frozen one, so the stage
# stops on any difference.
TOP_ECO_DIR = $(FLOW_ROOT)/sic_top_eco
TOP_ECO_FILES = 1_synth.v 1_synth.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_fill.odb 6_1_fill.sdc

.PHONY: top-leak
top-leak: $(TOP_ECO_DIR)/stamps/final.done

$(TOP_ECO_DIR)/stamps/final.sha: $(TOP_DIR)/stamps/final.done $(PATH_ECO_DIR)/stamps/abstract.done FORCE
	$(call content_hash,$(TOP_DIR)/stamps/final.sha $(PATH_ECO_DIR)/stamps/eco.sha)

$(TOP_ECO_DIR)/stamps/final.done: $(TOP_ECO_DIR)/stamps/final.sha
	cmp $(PATH_DIR)/abstract/sic_path.lef $(PATH_ECO_DIR)/abstract/sic_path.lef
	rm -rf $(TOP_ECO_DIR)/results $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/reports $(TOP_ECO_DIR)/objects
	mkdir -p $(TOP_ECO_DIR)/results $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/reports $(TOP_ECO_DIR)/objects
	for file in $(TOP_ECO_FILES); do cp $(TOP_DIR)/results/$$file $(TOP_ECO_DIR)/results/ || exit 1; done
	$(call timed,sic_top_eco,gds) $(call orfs,sic_top,$(TOP_ECO_DIR)) SIC_PARTITION=$(PATH_ECO_DIR)/abstract \
	  SIC_PARTITION_GDS=$(PATH_ECO_DIR)/results/6_final.gds do-gds
	test -s $(TOP_ECO_DIR)/results/6_final.gds
	touch $@

# SIGN-OFF OF BOTH ECOS
.PHONY: signoff-path-eco signoff-top-eco
signoff-path-eco: path-eco-abstract
	signoff run signoff/sic_path_eco.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sic_path_eco

signoff-top-eco: top-leak
	signoff run signoff/sic_top_eco.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sic_top_eco
