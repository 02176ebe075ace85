# Proxima-SIC leakage-path partition (sic_path), one master placed four times.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the planned 17,000 cells of one partition

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.44
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]
