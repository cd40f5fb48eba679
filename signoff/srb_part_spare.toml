include = ["signoff/srb_part.limits.toml", "signoff/srb_part_common.toml"]

# Release 1.2: spare-cell islands inserted into release 1.1's routed partition. The function is
# release 1.1's, so the design file and the synthesized netlist are the ECO partition's.
design = "build/eco_src/designs/srb_part.json"

[files]
synth = "build/srb_part_eco/1_synth.v"
odb = "build/srb_part_spare/6_final.odb"
gds = "build/srb_part_spare/6_final_fill.gds"

# Every start cell keeps its place. The spares displace only fill, and each spare flop is a new
# sink of the clock net that it joins (build/srb_part_spare/spare_map.tsv).
[frozen]
start = "build/srb_part_eco/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_i*_flop_*"]
reason = "the spare flops join ungated clock nets of the tree as new sinks, by design of the spare islands"

# The stage's own targets, from the hand trial on release 1.1's routed partition (run S1): 27
# islands of 15 cells, nothing moved or removed, and the tie nets, the clock nets that gain a
# spare flop and the neighbours that the router moved.
[[goal]]
figure = "cells_added"
max = 405

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# The partition's fill is judged in the top's density run, as for release 1.1 (srb_part_eco.toml).

[[extra_bench]]
top = "srb_part_tb"
files = ["build/eco_src/tb/srb_model.sv", "build/eco_src/tb/srb_part_tb.sv"]
inc = ["build/eco_src/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=config +seed=1", "+test=windows +seed=2", "+test=traffic +seed=3", "+test=traffic +seed=4",
            "+test=reset +seed=5"]
