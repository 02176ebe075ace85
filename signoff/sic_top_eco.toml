include = "signoff/sic_top.limits.toml"
design = "designs/sic_top_eco.json"
patience = 4

# The top is assembled again around the partition's ECO views.
[files]
synth = "build/flow/sic_top_eco/results/1_synth.v"
odb = "build/flow/sic_top_eco/results/6_final.odb"
gds = "build/flow/sic_top_eco/results/6_final.gds"

[frozen]
start = "build/flow/sic_top/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement"]
reason = "the top's RTL, floorplan and placement are frozen, and only the partition's views change"

[[mode]]
name = "func"
sdc = ["constraints/sic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "sic_path"
lef = "build/flow/sic_path_eco/abstract/sic_path.lef"
gds = "build/flow/sic_path_eco/results/6_final.gds"
lib = { slow = "build/flow/sic_path_eco/abstract/sic_path_slow.lib", typical = "build/flow/sic_path_eco/abstract/sic_path_typ.lib", fast = "build/flow/sic_path_eco/abstract/sic_path_fast.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB slave takes word addresses, paddr[1:0] ignored (Interface description, Ports), and writes take pwdata[15:0], since no register is wider than 16 bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.acknowledge"]
reason = "four-phase request and acknowledge between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_address", "u_cfg_bridge.held_write", "u_cfg_bridge.held_wdata", "u_cfg_bridge.link_rdata"]
reason = "held stable while the synchronized request or acknowledge that qualifies them is asserted"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# PORTS THAT THE SPECIFICATION'S LIMITS LEAVE OUT
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.98]         # 40% of the core period; nothing samples the chains in func
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.98]
driver = "sg13g2_buf_4"
load_ff = 10

# Shift mode keeps the functional budgets of the data ports as written in ns.
[[timing.port]]
name = ["tx_ref_data*", "tx_ref_valid", "rx_in_data*", "rx_in_valid"]
modes = ["shift"]
input_ns = [0.0, 3.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["err_data*", "err_valid"]
modes = ["shift"]
input_ns = [0.0, 4.84]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rx_out_data*", "rx_out_valid"]
modes = ["shift"]
output_ns = [0.0, 4.84]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10
