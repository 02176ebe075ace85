# Proxima-SIC top level (sic_top), with four sic_path partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.44            # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.44
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["tx_ref_data*", "tx_ref_valid", "rx_in_data*", "rx_in_valid"]
modes = ["func"]
input_ns = [0.0, 3.35]         # 45% of the core period
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["err_data*", "err_valid"]
modes = ["func"]
input_ns = [0.0, 4.84]         # 65%: the slicer hands its error over late
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rx_out_data*", "rx_out_valid"]
modes = ["func"]
output_ns = [0.0, 4.84]        # 65%
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]          # 40% of the shift period
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_clocks_per_sample"   # sustained workload: core clocks per output sample
max = 8.0

[[goal]]
figure = "bench_rx_latency_clocks"   # rx_in to rx_out at zero alignment offset
max = 16.0

# Outline at RTL freeze: 54% of the area left after the partitions, the
# SRAMs and their 20 um halos, with 463,554 um2 of the top's own cells
# (scan included) at the frozen RTL. 3,105,498 (partitions) + 289,178
# (their halos) + 197,954 (SRAMs) + 55,536 (their halos, core edge abutted)
# + 463,554 / 0.54 = 4,506,599 um2.
[[goal]]
figure = "die_area_um2"
max = 4510000
