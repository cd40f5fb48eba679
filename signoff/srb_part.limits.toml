# Ouarza-SRB partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # planned 17,000 cells; ceiling at twice the estimate

[limits]
ir_drop_pct = 0.4                  # 0.5% at 1.25 x peak power; the top holds the other 1.5% of 2%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.708                  # 103 MHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 1,620 x 797.58 um, 53% starting utilization
min = 1291000
max = 1293000
