include = ["signoff/srb_part.limits.toml", "signoff/srb_part_common.toml"]

# Release 1.4: spare-cell islands inserted into the routed partition, whose function the design
# file gives.
design = "designs/srb_part.json"

[files]
synth = "build/srb_part/1_synth.v"
odb = "build/srb_part_spare/6_final.odb"
gds = "build/srb_part_spare/6_final_fill.gds"

# Every start cell keeps its place and the spares displace only fill
# (build/srb_part_spare/reports/spare_cells.txt, spare_map.tsv).
[frozen]
start = "build/srb_part/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_i*_clkbuf", "spare_i*_flop_*"]
reason = "each island adds a clock leaf of its own to the tree: its buffer on an ungated tree net and its two spare flops as the buffer's sinks"

# The stage moves and removes nothing. The cells that it adds (16 an island) and the nets that it
# reroutes follow the island plan of this layout, so they are recorded without a bound.
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The partition's fill is judged in the top's density run, with every copy in place.

[[extra_bench]]
top = "srb_part_tb"
files = ["tb/srb_model.sv", "tb/srb_part_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=config +seed=1", "+test=windows +seed=2", "+test=traffic +seed=3", "+test=traffic +seed=4",
            "+test=reset +seed=5", "+test=pileup +seed=6"]
