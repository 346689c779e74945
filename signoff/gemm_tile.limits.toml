kind = "block"
kit = "asap7"
cells = 50000                      # twice the planned 25,000 cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"                    # square outline of 72.90 um at 60% utilization, from RTL freeze
max = 5315
