export DESIGN_NAME = sic_path
export DESIGN_NICKNAME = sic_path
export PLATFORM = ihp-sg13g2

SIC_BUILD ?= build/flow/sic_path
SIC_RTL ?= rtl
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

# LIBRARIES
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(SIC_RTL)/,sic_sram_256x32.sv sic_clock_gate.sv sic_sync.sv \
  sic_path_seq.sv sic_path_history.sv sic_path_window.sv sic_path_fir.sv sic_path_lms.sv \
  sic_path_coef.sv sic_path_cfg.sv sic_path.sv)
export SDC_FILE = constraints/sic_path_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7440
# ABC's area script maps faster logic on this kit than its delay script.
export ABC_AREA = 1
# The floorplan drops the synthesis buffers; repair buffers afresh.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
-include $(SIC_BUILD)/floorplan/floorplan.mk
export LOAD_ADDITIONAL_FILES = 0
# Later stages would erase FOOTPRINT_TCL and place the pins afresh.
export KEEP_VARS = 1
export FOOTPRINT_TCL = $(SIC_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(SIC_BUILD)/floorplan/macros.tcl
export MAKE_TRACKS = flow/common/tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export TAPCELL_TCL = flow/common/rows.tcl
export PDN_TCL = flow/sic_path/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = flow/common/repair_placed.tcl
# Setup repair walks the worst tenth of the violating endpoints; past that
# it ran for many minutes on paths that need an RTL change.
export TNS_END_PERCENT = 10
export SIC_REPAIR_ITERATIONS = 300
# Slew is repaired with 20% to spare: the routed partition's SRAM address
# pin read 0.633 ns against its 0.595 ns limit once extracted, where the
# estimate had passed it.
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl
export SIC_SCAN_CHAINS = clk:0,1,2,3

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
export SIC_SDC = $(SDC_FILE)
# 0.05 ns left 12 ps of hold at the fast corner once extracted, and flat
# timing reads hold inside a partition a few ps worse than alone.
export HOLD_SLACK_MARGIN = 0.10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/sic_path/pre_global_route.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
