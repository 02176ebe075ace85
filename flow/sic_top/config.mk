export DESIGN_NAME = sic_top
export DESIGN_NICKNAME = sic_top
export PLATFORM = ihp-sg13g2

SIC_BUILD ?= build/flow/sic_top
SIC_RTL ?= rtl
SIC_PARTITION ?= build/flow/sic_path/abstract
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

# LIBRARIES
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(SIC_PARTITION)/sic_path.lef
SIC_PARTITION_GDS ?= build/flow/sic_path/results/6_final.gds
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds $(SIC_PARTITION_GDS)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(SIC_PARTITION)/sic_path_slow.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SIC_PARTITION)/sic_path_fast.lib
# Synthesis keeps sic_path a black box from its RTL: read as a Liberty cell
# it would lose the TAPS parameter that the instances carry.
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(SIC_RTL)/,sic_sram_256x32.sv sic_clock_gate.sv sic_sync.sv \
  sic_path_seq.sv sic_path_history.sv sic_path_window.sv sic_path_fir.sv sic_path_lms.sv \
  sic_path_coef.sv sic_path_cfg.sv sic_path.sv sic_apb_regs.sv sic_cfg_bridge.sv sic_frame.sv \
  sic_rx_align.sv sic_combiner.sv sic_arith.sv sic_xpic.sv sic_capture.sv sic_err_pipe.sv sic_east_station.sv sic_reset_sync.sv sic_top.sv)
export SYNTH_BLACKBOXES = sic_path
# Band sizes come from each module's cells, so every module keeps its name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = constraints/sic_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7440
export ABC_AREA = 1
# The floorplan drops the synthesis buffers; repair buffers afresh.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
-include $(SIC_BUILD)/floorplan/floorplan.mk
export LOAD_ADDITIONAL_FILES = 0
export KEEP_VARS = 1
export FOOTPRINT_TCL = $(SIC_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(SIC_BUILD)/floorplan/macros.tcl
export MAKE_TRACKS = flow/common/tracks.tcl
export LAYER_PARASITICS_FILE = flow/sic_top/layer_rc.tcl
export FASTROUTE_TCL = flow/sic_top/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export TAPCELL_TCL = flow/sic_top/rows.tcl
export PDN_TCL = flow/sic_top/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# No repair buffer of the smallest drive: on the routed top, buf_1 fan-out
# buffers that placement left drove 130 to 180 fF each, at 0.8 to 1.0 ns a
# stage, on the worst paths.
export DONT_USE_CELLS = sg13g2_buf_1
export PLACE_DENSITY = 0.62
# Each cell goes to its pipeline stage's band, then the chains are stitched.
export PRE_GLOBAL_PLACE_TCL = flow/sic_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/sic_top/post_global_place.tcl
export POST_RESIZE_TCL = flow/sic_top/post_resize.tcl
# Setup repair walks the worst tenth of the violating endpoints; past that
# it ran for many minutes on paths that need an RTL change.
export TNS_END_PERCENT = 10
export SIC_REPAIR_ITERATIONS = 300
# Slew is repaired with 20% to spare, as in the partition, whose extracted
# SRAM address slew exceeded the estimate's.
export SLEW_MARGIN = 20
# The SRAMs' outputs carry the only capacitance limit that binds here
# (64 fF). On run top, crossings global route's repair left all but two of
# them under it, and the routed capture SRAM outputs read up to 87.1 fF
# (A_DOUT[18], one load 290 um away): they are repaired with 30% to spare.
export CAP_MARGIN = 30
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl
export SIC_SCAN_CHAINS = clk:16,17,18 pclk:19
export SIC_SCAN_BLOCKS = u_path_hh:0 u_path_hv:4 u_path_vh:8 u_path_vv:12

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# The clock crosses the partition cluster on a trunk of its own.
export PRE_CTS_TCL = flow/sic_top/clock_trunk.tcl
export POST_CTS_TCL = flow/sic_top/post_cts.tcl
export SIC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.10

# ROUTING
# Diodes at the partitions' edge, whose abstract views carry no antenna
# data, and the bands' routing reserves.
export PRE_GLOBAL_ROUTE_TCL = flow/sic_top/pre_global_route.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
