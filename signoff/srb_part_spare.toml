include = ["signoff/srb_part.limits.toml", "signoff/srb_part_common.toml"]

# Release 1.2: spare-cell islands inserted into release 1.1's routed partition. The function is
# release 1.1's, so the design file and the synthesized netlist are the ECO partition's.
design = "build/eco_src/designs/srb_part.json"

[files]
synth = "build/srb_part_eco/1_synth.v"
odb = "build/srb_part_spare/6_final.odb"
gds = "build/srb_part_spare/6_final_fill.gds"

# Every start cell keeps its place and the spares displace only fill
# (build/srb_part_spare/reports/spare_cells.txt, spare_map.tsv).
[frozen]
start = "build/srb_part_eco/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_i*_clkbuf", "spare_i*_flop_*"]
reason = "each island adds a clock leaf of its own to the tree: its buffer on an ungated tree net and its two spare flops as the buffer's sinks"

# The stage's own targets, from the hand trial on release 1.1's routed partition (run X1): 26
# islands of 16 cells, nothing moved or removed, and 257 nets rerouted: the islands' tie and
# clock nets, the tree nets that gained a buffer and the neighbours that the router moved.
[[goal]]
figure = "cells_added"
max = 416

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 257

# The partition's fill is judged in the top's density run, as for release 1.1 (srb_part_eco.toml).

[[extra_bench]]
top = "srb_part_tb"
files = ["build/eco_src/tb/srb_model.sv", "build/eco_src/tb/srb_part_tb.sv"]
inc = ["build/eco_src/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=config +seed=1", "+test=windows +seed=2", "+test=traffic +seed=3", "+test=traffic +seed=4",
            "+test=reset +seed=5"]
