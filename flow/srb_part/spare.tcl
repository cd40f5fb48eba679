# SPARE ISLANDS
# Islands stand in the logic band between the macro strips and in the strip beside the
# histograms, in um.
set spare_reach 150.0
set spare_leaf_loads 7
set spare_max_lead 0.35
set spare_regions {
    {18.24 195.12 1616.16 408.43}
    {1404.05 408.43 1616.16 793.80}
}
set spare_near_clocks {}
set spare_waive {{1530.0 190.0 1620.0 260.0}}
set spare_default_clock core_clk

source flow/eco/spare_eco.tcl
