# HAND-OFF
# The defaults are the partition after the leak ECO and the top assembled
# around it. Any routed build folder of the level can stand in, for example
# make handoff-path HANDOFF_PATH_DIR=build/flow/sic_path.
HANDOFF_ROOT ?= build/handoff
HANDOFF_PATH_DIR ?= $(FLOW_ROOT)/sic_path_eco
HANDOFF_TOP_DIR ?= $(FLOW_ROOT)/sic_top_eco
HANDOFF_PARTITION_VIEWS ?= $(HANDOFF_PATH_DIR)/abstract
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_RUN = openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS = flow/handoff.mk flow/handoff/parasitics.tcl flow/handoff/clock.tcl flow/handoff/sdc.py \
  flow/handoff/check.py

# $(1) input files. A missing one fails here, since the hash would take it
# as empty.
define handoff_inputs
	@missing=0; for f in $(1); do \
	  [ -s "$$f" ] || { echo "handoff: missing input $$f"; missing=1; }; done; exit $$missing
	$(call content_hash,$(1))
endef

# $(1) session log, then the command
handoff_session = $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# $(1) level, $(2) build folder, $(3) views script, $(4) settings for the
# views and the clock report
define handoff_level
	rm -rf $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/logs/$(1)
	mkdir -p $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/logs/$(1)
	cp $(2)/results/6_final.gds $(HANDOFF_ROOT)/$(1)/$(1).gds
	$(call handoff_session,$(HANDOFF_ROOT)/logs/$(1)/parasitics.log,SIC_LEVEL=$(1) \
	  SIC_ODB=$(2)/results/6_final.odb SIC_OUT=$(HANDOFF_ROOT)/$(1) $(4) $(HANDOFF_RUN) flow/handoff/parasitics.tcl)
	for corner in $(HANDOFF_CORNERS); do \
	  export SIC_LEVEL=$(1) SIC_CORNER=$$corner SIC_ODB=$(2)/results/6_final.odb \
	    SIC_SPEF=$(HANDOFF_ROOT)/$(1)/$(1)_$$corner.spef SIC_OUT=$(HANDOFF_ROOT)/$(1) \
	    SIC_SDC=constraints/$(1)_flow.sdc SIC_REPORT=$(HANDOFF_ROOT)/$(1)/$(1)_clock.rpt $(4); \
	  $(call handoff_session,$(HANDOFF_ROOT)/logs/$(1)/views_$$corner.log,$(HANDOFF_RUN) $(3)); \
	  $(call handoff_session,$(HANDOFF_ROOT)/logs/$(1)/clock_$$corner.log,$(HANDOFF_RUN) flow/handoff/clock.tcl); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(PYTHON) flow/handoff/sdc.py $(1) $$mode $(HANDOFF_ROOT)/$(1)/$(1)_$$mode.sdc || exit 1; \
	done
	$(PYTHON) flow/handoff/check.py $(1) $(HANDOFF_ROOT)/$(1)
endef

.PHONY: handoff handoff-path handoff-top
handoff: handoff-path handoff-top
handoff-path: $(HANDOFF_ROOT)/stamps/sic_path/views.done
handoff-top: $(HANDOFF_ROOT)/stamps/sic_top/views.done

# PARTITION
# The timing views and the LEF come from the flow's own abstract script,
# one corner a session, here on the hand-off's SPEF of that corner.
$(HANDOFF_ROOT)/stamps/sic_path/inputs.sha: FORCE
	$(call handoff_inputs,$(HANDOFF_PATH_DIR)/results/6_final.odb $(HANDOFF_PATH_DIR)/results/6_final.gds \
	  $(wildcard constraints/sic_common.sdc constraints/sic_path_*.sdc) $(HANDOFF_SCRIPTS) flow/common/abstract.tcl)

$(HANDOFF_ROOT)/stamps/sic_path/views.done: $(HANDOFF_ROOT)/stamps/sic_path/inputs.sha
	$(call handoff_level,sic_path,$(HANDOFF_PATH_DIR),flow/common/abstract.tcl,)
	touch $@

# TOP
# The partitions are timed by the views that the top was built with. The
# top's views have a script of their own: flow/common/abstract.tcl is
# hashed into the partition's abstract stage, which the top's synthesis
# waits on, so an option there would rebuild both levels.
HANDOFF_PARTITION_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_VIEWS)/sic_path_$(corner).lib)
HANDOFF_TOP_SETTINGS = SIC_PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) SIC_PARTITION_LIB=$(HANDOFF_PARTITION_VIEWS)/sic_path_typ.lib

$(HANDOFF_ROOT)/stamps/sic_top/inputs.sha: FORCE
	$(call handoff_inputs,$(HANDOFF_TOP_DIR)/results/6_final.odb $(HANDOFF_TOP_DIR)/results/6_final.gds \
	  $(HANDOFF_PARTITION_LIBS) $(wildcard constraints/sic_common.sdc constraints/sic_top_*.sdc) \
	  $(HANDOFF_SCRIPTS) flow/handoff/top_views.tcl)

$(HANDOFF_ROOT)/stamps/sic_top/views.done: $(HANDOFF_ROOT)/stamps/sic_top/inputs.sha
	$(call handoff_level,sic_top,$(HANDOFF_TOP_DIR),flow/handoff/top_views.tcl,$(HANDOFF_TOP_SETTINGS))
	touch $@
