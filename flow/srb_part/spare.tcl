# SPARE ISLANDS
# Islands stand in the logic band between the macro strips and in the strip beside the
# histograms, in um. The rows at the port corner are 98.5% full, and no island placed near them
# keeps its cells close enough, so logic there is waived from the reach and reported apart.
set spare_reach 150.0
set spare_leaf_loads 7
set spare_max_lead 0.35
set spare_regions {
    {18.24 195.12 1616.16 408.43}
    {1404.05 408.43 1616.16 793.80}
}
set spare_near_clocks {}
set spare_waive {{1500.0 190.0 1620.0 310.0}}
set spare_default_clock core_clk

source flow/eco/spare_eco.tcl
