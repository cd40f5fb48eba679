include = ["signoff/srb_top.limits.toml", "signoff/srb_top_common.toml"]

# Release 1.2: spare-cell islands inserted into the top's routed database, on the spare partition.
# The function is release 1.1's.
design = "build/eco_src/designs/srb_top.json"

[vars]
part_views = "build/srb_part_spare"

[files]
synth = "build/srb_top/1_synth.v"
odb = "build/srb_top_spare/6_final.odb"
gds = "build/srb_top_spare/6_final_fill.gds"

[[macro]]
name = "srb_part"
lef = "$part_views/srb_part.lef"
gds = "build/srb_part_spare/6_final_fill.gds"
lib = { slow = "$part_views/srb_part_slow.lib", typical = "$part_views/srb_part_typ.lib", fast = "$part_views/srb_part_fast.lib" }
report = "build/signoff/srb_part_spare/report.json"

# The start is release 1.0's routed top, which release 1.1 kept. Every start cell keeps its place
# and the spares displace only fill.
[frozen]
start = "build/srb_top/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_i*_clkbuf", "spare_i*_flop_*"]
reason = "each island adds a clock leaf of its own to the tree: its buffer on an ungated tree net and its two spare flops as the buffer's sinks"

# The stage's own targets, from the hand trial on the routed top (run X1): 43 islands of 16
# cells, nothing moved or removed, and 370 nets with new or changed wires in the flow's own
# comparison of the DEFs (the partition's 257 by sign-off's count against 258 there): the
# islands' tie and clock nets, the tree nets that gained a buffer and the neighbours that the
# router moved.
[[goal]]
figure = "cells_added"
max = 688

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 370

# The GDS carries metal and Activ fill in the level's own free area (make part-fill, top-fill), so
# the kit's density rules are judged.
[decks]
density = true
