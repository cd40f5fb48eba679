# Ouarza-SRB top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # planned 13,000 cells at the top level; ceiling at twice the estimate

[limits]
ir_drop_pct = 1.2                  # 1.5% at 1.25 x peak power; each partition holds the other 0.5% of 2%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.708                  # 103 MHz

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0                   # register port, 25 MHz, asynchronous to the core

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["ev_*"]                    # event link from the adjacent coincidence sorter
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["rd_*"]                    # readout stream to the host DMA across the die
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["reg_*"]                   # register port, timed against reg_clk
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_coincidences_per_kcycle"   # sustained acquisition at one coincidence per cycle
min = 1000

[[goal]]
figure = "die_area_um2"            # L outline fixed at RTL freeze: bounding box 3,528 x 2,445.66 um, notch a quarter of it
min = 8620000
max = 8636000
