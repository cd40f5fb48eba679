include = ["signoff/srb_top.limits.toml", "signoff/srb_top_common.toml"]

# Release 1.4: spare-cell islands inserted into the routed top, on the spare partition.
design = "designs/srb_top.json"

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

# Every start cell keeps its place and the spares displace only fill.
[frozen]
start = "build/srb_top/6_final.odb"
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

# The GDS carries metal and Activ fill in the level's own free area (make part-fill, top-fill), so
# the kit's density rules are judged.
[decks]
density = true
