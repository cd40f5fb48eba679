# SPARE ISLANDS
# Islands stand in the spine and in block T, never in the channels between partitions or in the
# notch, in um. An island within reach of a register-port flop takes its flops from a reg_clk
# leaf, so that a fix in that domain has flops of its own clock.
set spare_reach 150.0
set spare_leaf_loads 7
set spare_max_lead 0.35
set spare_regions {
    {1664.16 3.78 1904.16 2441.88}
    {1904.16 3.78 3524.16 311.92}
}
set spare_near_clocks {reg_clk 150.0}
set spare_waive {}
set spare_default_clock core_clk

source flow/eco/spare_eco.tcl
