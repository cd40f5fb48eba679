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

# The start is release 1.0's routed top, which release 1.1 kept. Every start cell keeps its place,
# and each spare flop is a new sink of the clock net that it joins.
[frozen]
start = "build/srb_top/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_i*_flop_*"]
reason = "the spare flops join ungated clock nets of the tree as new sinks, by design of the spare islands"

[[goal]]
figure = "cells_added"
max = 645

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# The GDS carries metal and Activ fill in the level's own free area (make part-fill, top-fill), so
# the kit's density rules are judged.
[decks]
density = true
