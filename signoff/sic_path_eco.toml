include = "signoff/sic_path.limits.toml"
design = "designs/sic_path_eco.json"

# The physical ECO writes its database beside the signed-off one.
[files]
synth = "build/flow/sic_path_eco/results/1_synth.v"
odb = "build/flow/sic_path_eco/results/6_final.odb"
gds = "build/flow/sic_path_eco/results/6_final.gds"

[frozen]
start = "build/flow/sic_path/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "one outline and one pin set serve all four placements, and the top that places them is frozen"

[[mode]]
name = "func"
sdc = ["constraints/sic_path_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_path_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "no register of the partition is wider than 8 bits (Specification, Configuration port: DELAY 7:0 is the widest, LEAK 4:0 is narrower); the port keeps the 16 data bits of the interface"

# PORT BUDGETS
[[timing.port]]
name = ["ref_data*", "ref_valid", "err_data*", "err_valid", "rst_n"]
input_ns = [0.0, 3.72]         # half the period: station clock-to-output and the channel crossing at the top
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["cfg_wr", "cfg_rd", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.0, 5.21]         # 70%: the bus crosses the margins unbuffered from the bridge
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["est_data*", "est_valid", "cfg_rdata*"]
output_ns = [0.0, 4.46]        # 60%: the top's combiner adders follow the estimate pins
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.1, 4.98]        # the top's 40% of the core period and 2.0 ns for its wires; nothing samples the chains in func
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.98]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.1, 10.0]        # the top's 40% of the shift period and 2.0 ns for its wires
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# The partition on its own, where a LEAK write can be placed at any clock against an error.
[[extra_bench]]
top = "sic_path_leak_tb"
files = ["build/eco/tb/sic_path_leak_tb.sv"]
plusargs = ["+test=leak_timing"]
timescale = "1ns/1ps"
