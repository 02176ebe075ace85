# The flow's results repeat exactly only at one thread count, so each level
# runs at its own fixed count, 8 threads at both levels, which
# leaves cores for a partition run or a sign-off run beside the top.
FLOW_THREADS ?= 8
TOP_THREADS ?= 8
FLOW_ROOT ?= build/flow
SIC_RTL ?= rtl
# The flow's own make runs its goals in order (-j1), also under make -j.
ORFS_RUN = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile

# $(1) level, $(2) build folder if not the level's own
orfs = $(call orfs_in,$(1),$(or $(2),$(FLOW_ROOT)/$(1)))
orfs_in = $(ORFS_RUN) NUM_CORES=$(if $(filter sic_top,$(1)),$(TOP_THREADS),$(FLOW_THREADS)) DESIGN_CONFIG=flow/$(1)/config.mk SIC_BUILD=$(2) SIC_RTL=$(SIC_RTL) \
  WORK_HOME=$(2) RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
  REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects

# A stage reruns when the hash of its inputs changes, not their dates. The
# hash file is rewritten only when its content differs. Names are hashed
# without the build folder, so that a build folder can be moved whole.
# $(1) input files
# Each make writes its own temporary file, since makes side by side (make
# -j signoff) hash the same stages.
define content_hash
	@mkdir -p $(@D); new=$@.$$$$.new; \
	for f in $(sort $(1)); do echo "$${f#$(FLOW_ROOT)/}"; cat "$$f"; done | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# $(1) level, $(2) stage, $(3) build folder if not the level's own
timed = /usr/bin/time -f "$(1) $(2) %e s" -a -o $(or $(3),$(FLOW_ROOT)/$(1))/runtime.log

.PHONY: FORCE
FORCE:

PATH_DIR = $(FLOW_ROOT)/sic_path
TOP_DIR = $(FLOW_ROOT)/sic_top
PATH_RTL = $(addprefix $(SIC_RTL)/,sic_sram_256x32.sv sic_clock_gate.sv sic_sync.sv sic_path_seq.sv \
  sic_path_history.sv sic_path_window.sv sic_path_fir.sv sic_path_lms.sv sic_path_coef.sv \
  sic_path_cfg.sv sic_path.sv)
TOP_RTL = $(PATH_RTL) $(addprefix $(SIC_RTL)/,sic_apb_regs.sv sic_cfg_bridge.sv sic_frame.sv \
  sic_rx_align.sv sic_combiner.sv sic_arith.sv sic_xpic.sv sic_capture.sv sic_err_pipe.sv sic_east_station.sv sic_reset_sync.sv sic_top.sv)
COMMON_HOOKS = flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/rows.tcl \
  flow/common/scan_replace.tcl

# PARTITION
.PHONY: path-synth path-floorplan path-place path-abstract path-check path-route path-final
path-synth: $(PATH_DIR)/stamps/synth.done
path-floorplan: $(PATH_DIR)/stamps/floorplan.done
path-place: $(PATH_DIR)/stamps/place.done
path-abstract: $(PATH_DIR)/stamps/abstract.done
path-route: $(PATH_DIR)/stamps/route.done
path-final: $(PATH_DIR)/stamps/final.done

$(PATH_DIR)/stamps/synth.sha: FORCE
	$(call content_hash,$(PATH_RTL) flow/sic_path/config.mk constraints/sic_common.sdc \
	  constraints/sic_path_ports.sdc constraints/sic_path_func.sdc constraints/sic_path_flow.sdc)

$(PATH_DIR)/stamps/synth.done: $(PATH_DIR)/stamps/synth.sha
	rm -rf $(PATH_DIR)/results $(PATH_DIR)/logs $(PATH_DIR)/reports $(PATH_DIR)/objects $(PATH_DIR)/floorplan
	$(call timed,sic_path,synth) $(call orfs,sic_path) do-yosys-canonicalize do-yosys do-1_synth
	cp $(PATH_DIR)/results/1_2_yosys.v $(PATH_DIR)/results/1_synth.v
	touch $@

# The floorplan generator writes the pin, macro and size files; the flow's
# floorplan reruns when those files change, not when the generator does.
$(PATH_DIR)/stamps/plan.sha: $(PATH_DIR)/stamps/synth.done FORCE
	$(call content_hash,$(PATH_DIR)/stamps/synth.sha scripts/floorplan.py)

$(PATH_DIR)/stamps/plan.done: $(PATH_DIR)/stamps/plan.sha
	$(call timed,sic_path,floorplan) openroad -python -exit scripts/floorplan.py -- partition \
	  $(PATH_DIR)/results/1_synth.odb $(PATH_DIR)/floorplan
	touch $@

$(PATH_DIR)/stamps/floorplan.sha: $(PATH_DIR)/stamps/plan.done FORCE
	$(call content_hash,$(PATH_DIR)/stamps/synth.sha $(PATH_DIR)/floorplan/*.tcl $(PATH_DIR)/floorplan/*.mk \
	  $(COMMON_HOOKS) flow/sic_path/pdn.tcl)

$(PATH_DIR)/stamps/floorplan.done: $(PATH_DIR)/stamps/floorplan.sha
	$(call timed,sic_path,floorplan) $(call orfs,sic_path) do-floorplan
	touch $@

$(PATH_DIR)/stamps/place.sha: $(PATH_DIR)/stamps/floorplan.done FORCE
	$(call content_hash,$(PATH_DIR)/stamps/floorplan.sha flow/common/scan_stitch.tcl \
	  flow/common/repair_placed.tcl flow/common/connect_supplies.tcl)

$(PATH_DIR)/stamps/place.done: $(PATH_DIR)/stamps/place.sha
	$(call timed,sic_path,place) $(call orfs,sic_path) do-place
	touch $@

$(PATH_DIR)/stamps/route.sha: $(PATH_DIR)/stamps/place.done FORCE
	$(call content_hash,$(PATH_DIR)/stamps/place.sha flow/common/post_cts.tcl \
	  flow/sic_path/pre_global_route.tcl flow/common/sram_diodes.tcl)

$(PATH_DIR)/stamps/route.done: $(PATH_DIR)/stamps/route.sha
	$(call timed,sic_path,cts) $(call orfs,sic_path) do-cts
	$(call timed,sic_path,route) $(call orfs,sic_path) do-route
	touch $@

$(PATH_DIR)/stamps/final.sha: $(PATH_DIR)/stamps/route.done FORCE
	$(call content_hash,$(PATH_DIR)/stamps/route.sha)

$(PATH_DIR)/stamps/final.done: $(PATH_DIR)/stamps/final.sha
	$(call timed,sic_path,final) $(call orfs,sic_path) do-finish do-gds
	touch $@

$(PATH_DIR)/stamps/abstract.sha: $(PATH_DIR)/stamps/final.done FORCE
	$(call content_hash,$(PATH_DIR)/stamps/final.sha flow/common/abstract.tcl)

# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow corner's clock-to-output.
$(PATH_DIR)/stamps/abstract.done: $(PATH_DIR)/stamps/abstract.sha
	mkdir -p $(PATH_DIR)/abstract
	for corner in slow fast typ; do \
	  SIC_CORNER=$$corner SIC_ODB=$(PATH_DIR)/results/6_final.odb SIC_SPEF=$(PATH_DIR)/results/6_final.spef \
	  SIC_OUT=$(PATH_DIR)/abstract \
	  SIC_SDC=constraints/sic_path_flow.sdc \
	  $(call timed,sic_path,abstract_$$corner) openroad -exit -no_init flow/common/abstract.tcl \
	    > $(PATH_DIR)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# TOP
.PHONY: top-synth top-floorplan top-place top-route top-eco top-final
top-synth: $(TOP_DIR)/stamps/synth.done
top-floorplan: $(TOP_DIR)/stamps/floorplan.done
top-place: $(TOP_DIR)/stamps/place.done
top-route: $(TOP_DIR)/stamps/route.done
top-eco: $(TOP_DIR)/stamps/eco.done
top-final: $(TOP_DIR)/stamps/final.done

$(TOP_DIR)/stamps/synth.sha: $(PATH_DIR)/stamps/abstract.done FORCE
	$(call content_hash,$(TOP_RTL) flow/sic_top/config.mk constraints/sic_common.sdc \
	  constraints/sic_top_ports.sdc constraints/sic_top_func.sdc constraints/sic_top_flow.sdc \
	  $(PATH_DIR)/stamps/abstract.sha)

# $(1) build folder, $(2) partition views
define top_yosys
	rm -rf $(1)/results $(1)/logs $(1)/reports $(1)/objects $(1)/floorplan
	$(call timed,sic_top,synth,$(1)) $(call orfs,sic_top,$(1)) SIC_PARTITION=$(2) \
	  do-yosys-canonicalize do-yosys
	# Yosys writes the partitions' default TAPS onto the black boxes, and
	# OpenSTA reads no parameter on a cell, so the list goes.
	perl -0pi -e 's/\bsic_path\s+#\(\s*\.TAPS\([^)]*\)\s*\)/sic_path/g' $(1)/results/1_2_yosys.v
endef

$(TOP_DIR)/stamps/synth.done: $(TOP_DIR)/stamps/synth.sha
	$(call top_yosys,$(TOP_DIR),$(PATH_DIR)/abstract)
	$(call timed,sic_top,synth) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract do-1_synth
	cp $(TOP_DIR)/results/1_2_yosys.v $(TOP_DIR)/results/1_synth.v
	touch $@

$(TOP_DIR)/stamps/plan.sha: $(TOP_DIR)/stamps/synth.done FORCE
	$(call content_hash,$(TOP_DIR)/stamps/synth.sha scripts/floorplan.py)

$(TOP_DIR)/stamps/plan.done: $(TOP_DIR)/stamps/plan.sha
	$(call timed,sic_top,floorplan) openroad -python -exit scripts/floorplan.py top \
	  $(TOP_DIR)/results/1_synth.odb $(TOP_DIR)/floorplan --netlist $(TOP_DIR)/results/1_2_yosys.v
	touch $@

$(TOP_DIR)/stamps/floorplan.sha: $(TOP_DIR)/stamps/plan.done FORCE
	$(call content_hash,$(TOP_DIR)/stamps/synth.sha $(TOP_DIR)/floorplan/*.tcl $(TOP_DIR)/floorplan/*.mk \
	  $(COMMON_HOOKS) flow/sic_top/pdn.tcl flow/sic_top/fastroute.tcl flow/sic_top/rows.tcl \
	  flow/sic_top/layer_rc.tcl)

$(TOP_DIR)/stamps/floorplan.done: $(TOP_DIR)/stamps/floorplan.sha
	$(call timed,sic_top,floorplan) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract do-floorplan
	touch $@

$(TOP_DIR)/stamps/place.sha: $(TOP_DIR)/stamps/floorplan.done FORCE
	$(call content_hash,$(TOP_DIR)/stamps/floorplan.sha flow/common/scan_stitch.tcl \
	  flow/common/repair_placed.tcl flow/common/connect_supplies.tcl flow/sic_top/post_resize.tcl \
	  flow/sic_top/band_cells.tcl flow/sic_top/band_assign.tcl flow/sic_top/post_global_place.tcl \
	  flow/sic_top/crossings.tcl flow/sic_top/pre_global_place.tcl)

$(TOP_DIR)/stamps/place.done: $(TOP_DIR)/stamps/place.sha
	$(call timed,sic_top,place) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract do-place
	touch $@

include flow/sic_top/route.mk
$(TOP_DIR)/stamps/route.sha: $(TOP_DIR)/stamps/place.done FORCE
	$(call content_hash,$(TOP_DIR)/stamps/place.sha flow/sic_top/route.mk flow/common/post_cts.tcl flow/common/partition_diodes.tcl \
	  flow/common/sram_diodes.tcl \
	  flow/sic_top/clock_trunk.tcl flow/sic_top/balance_trunk.tcl flow/sic_top/balance_gates.tcl flow/sic_top/post_cts.tcl \
	  flow/sic_top/fastroute.tcl \
	  flow/sic_top/pre_global_route.tcl flow/sic_top/band_cells.tcl flow/sic_top/band_reserves.tcl)

$(TOP_DIR)/stamps/route.done: $(TOP_DIR)/stamps/route.sha
	$(call timed,sic_top,cts) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract do-cts
	$(call timed,sic_top,route) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_END_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=$(TOP_DRT_SKIP_ANTENNA_REPAIR) do-route
	touch $@

# ECO on the routed top: repair on sign-off's parasitics and antenna diodes
# (flow/sic_top/eco.tcl), then routing in a session of its own
# (flow/sic_top/eco_route.tcl). The run target pipes the tool through tee,
# so the stage checks what each session leaves.
$(TOP_DIR)/stamps/eco.sha: $(TOP_DIR)/stamps/route.done FORCE
	$(call content_hash,$(TOP_DIR)/stamps/route.sha flow/sic_top/eco.tcl flow/sic_top/eco_route.tcl \
	  flow/sic_top/eco_common.tcl flow/sic_top/crossings.tcl flow/sic_top/band_cells.tcl \
	  flow/sic_top/balance_gates.tcl flow/sic_top/skew_y.tcl flow/sic_top/skew_products.tcl)

$(TOP_DIR)/stamps/eco.done: $(TOP_DIR)/stamps/eco.sha
	rm -f $(TOP_DIR)/results/5_4_eco_grt.odb
	$(call timed,sic_top,eco) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract \
	  RUN_SCRIPT=flow/sic_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run > /dev/null
	test -f $(TOP_DIR)/results/5_4_eco_grt.odb
	$(call timed,sic_top,eco_route) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract \
	  DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_END_ITERATION) SIC_ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) \
	  RUN_SCRIPT=flow/sic_top/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route run > /dev/null
	grep -q "FLW-0992" $(TOP_DIR)/logs/5_5_eco_route.log
	touch $@

# The partitions' GDS is merged into the top's. The final stage takes the
# ECO stage's database; with TOP_ECO_STAGE = 0 it takes the route stage's.
TOP_ECO_STAGE ?= 1
TOP_ROUTED = $(if $(filter 1,$(TOP_ECO_STAGE)),eco,route)

$(TOP_DIR)/stamps/final.sha: $(TOP_DIR)/stamps/$(TOP_ROUTED).done $(PATH_DIR)/stamps/final.done FORCE
	$(call content_hash,$(TOP_DIR)/stamps/$(TOP_ROUTED).sha $(PATH_DIR)/stamps/final.sha)

$(TOP_DIR)/stamps/final.done: $(TOP_DIR)/stamps/final.sha
	cp $(TOP_DIR)/results/$(if $(filter 1,$(TOP_ECO_STAGE)),5_5_eco.odb,5_3_fillcell.odb) $(TOP_DIR)/results/5_route.odb
	$(call timed,sic_top,final) $(call orfs,sic_top) SIC_PARTITION=$(PATH_DIR)/abstract \
	  SIC_PARTITION_GDS=$(PATH_DIR)/results/6_final.gds do-finish do-gds
	touch $@

# REPORTS
# $(1) level, $(2) mode
timing_report = SIC_MODE=$(2) SIC_ODB=$(FLOW_ROOT)/$(1)/results/3_place.odb SIC_SDC=constraints/$(1)_$(2).sdc \
  $(if $(filter sic_top,$(1)),SIC_PARTITION_LIB=$(PATH_DIR)/abstract/sic_path_slow.lib) \
  openroad -no_init -exit flow/common/report_timing.tcl > $(FLOW_ROOT)/$(1)/reports/placed_timing_$(2).rpt 2>&1

.PHONY: path-report top-report
path-report: path-place
	$(call timing_report,sic_path,func)
	$(call timing_report,sic_path,shift)
	grep -A2 "^mode\|^wns\|^tns" $(PATH_DIR)/reports/placed_timing_*.rpt

top-report: top-place
	$(call timing_report,sic_top,func)
	$(call timing_report,sic_top,shift)
	grep -A2 "^mode\|^wns\|^tns" $(TOP_DIR)/reports/placed_timing_*.rpt

# CHECKS
CONSTRAINTS ?= constraints

# $(1) level, $(2) mode, $(3) database
constraint_check = SIC_ODB=$(3) SIC_SDC=$(CONSTRAINTS)/$(1)_$(2).sdc \
  $(if $(filter sic_top,$(1)),SIC_PARTITION_LIB=$(PATH_DIR)/abstract/sic_path_slow.lib) \
  openroad -no_init -exit flow/common/check_constraints.tcl > $(FLOW_ROOT)/$(1)/reports/constraints_$(2).log 2>&1; \
  if grep -q "^Warning\|^Error\|CHECK FAIL\|\[ERROR\|\[WARNING STA" $(FLOW_ROOT)/$(1)/reports/constraints_$(2).log \
     || ! grep -q "CHECK unmatched names: 0" $(FLOW_ROOT)/$(1)/reports/constraints_$(2).log; then \
    cat $(FLOW_ROOT)/$(1)/reports/constraints_$(2).log; echo "constraints of $(1) $(2): FAIL"; exit 1; \
  else echo "constraints of $(1) $(2): PASS"; fi

.PHONY: path-check top-check
path-check: ci-flow ci-floorplan

top-check: top-place
	$(call constraint_check,sic_top,func,$(TOP_DIR)/results/3_place.odb)
	$(call constraint_check,sic_top,shift,$(TOP_DIR)/results/3_place.odb)
	openroad -python -exit scripts/check_floorplan.py top --placed $(TOP_DIR)/results/3_place.odb \
	  --floorplan $(TOP_DIR)/results/2_floorplan.odb --config flow/sic_top/config.mk \
	  --bands $(TOP_DIR)/floorplan/floorplan.json

# PICTURES
.PHONY: pictures
pictures: path-final top-final
	openroad -python -exit flow/common/picture.py $(PATH_DIR)/results/6_final.odb runs/sic_path_routed.png --width 600
	openroad -python -exit flow/common/picture.py $(PATH_DIR)/results/6_final.odb runs/sic_path_sram_diodes.png --width 900 \
	  --highlight sram_diode_ --window 500 600 950.88 816.48
	openroad -python -exit flow/common/picture.py $(TOP_DIR)/results/4_cts.odb runs/sic_top_cts.png --width 900
	openroad -python -exit flow/common/picture.py $(TOP_DIR)/results/6_final.odb runs/sic_top_routed.png --width 900
	openroad -python -exit flow/common/picture.py $(TOP_DIR)/results/6_final.odb runs/sic_top_sram_diodes.png --width 600 \
	  --highlight sram_diode_ --window 0 1050 320 1620

# CI
.PHONY: ci-flow ci-floorplan ci-early-path ci-early-top
ci-flow: path-place
	$(call constraint_check,sic_path,func,$(PATH_DIR)/results/3_place.odb)
	$(call constraint_check,sic_path,shift,$(PATH_DIR)/results/3_place.odb)

ci-floorplan: path-place
	openroad -python -exit scripts/check_floorplan.py partition --placed $(PATH_DIR)/results/3_place.odb \
	  --floorplan $(PATH_DIR)/results/2_floorplan.odb --config flow/sic_path/config.mk

ci-early-path: path-place
	signoff run signoff/sic_path.toml -j $(FLOW_THREADS) --early $(PATH_DIR)/results/3_place.odb --out build/signoff_early_path

# The top's own synthesis waits for the routed partition's abstract, whose
# LEF its database needs. Yosys itself reads no partition view, so CI
# synthesizes the top in a folder of its own, stops at the netlist and
# times the partitions by views of the placed one, which has the paths
# into and out of them judged too.
CI_TOP_DIR = build/ci/sic_top
CI_VIEWS = build/ci/sic_path_views

.PHONY: ci-top-synth ci-path-views
ci-top-synth: $(CI_TOP_DIR)/stamps/synth.done
ci-path-views: $(CI_VIEWS)/stamps/views.done

$(CI_TOP_DIR)/stamps/synth.sha: FORCE
	$(call content_hash,$(TOP_RTL) flow/sic_top/config.mk constraints/sic_common.sdc \
	  constraints/sic_top_ports.sdc constraints/sic_top_func.sdc constraints/sic_top_flow.sdc)

$(CI_TOP_DIR)/stamps/synth.done: $(CI_TOP_DIR)/stamps/synth.sha
	$(call top_yosys,$(CI_TOP_DIR),$(CI_VIEWS))
	touch $@

$(CI_VIEWS)/stamps/views.sha: $(PATH_DIR)/stamps/place.done FORCE
	$(call content_hash,$(PATH_DIR)/stamps/place.sha flow/common/placed_views.tcl)

$(CI_VIEWS)/stamps/views.done: $(CI_VIEWS)/stamps/views.sha
	for corner in slow fast typ; do \
	  SIC_CORNER=$$corner SIC_ODB=$(PATH_DIR)/results/3_place.odb SIC_SDC=constraints/sic_path_flow.sdc \
	  SIC_OUT=$(CI_VIEWS) openroad -exit -no_init flow/common/placed_views.tcl \
	    > $(CI_VIEWS)/views_$$corner.log 2>&1 || { cat $(CI_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	touch $@

ci-early-top: ci-top-synth ci-path-views
	signoff run signoff/sic_top.toml -j $(FLOW_THREADS) -D partition_views=$(CI_VIEWS) \
	  --early $(CI_TOP_DIR)/results/1_2_yosys.v --out build/signoff_early_top
