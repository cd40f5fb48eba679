include = ["signoff/srb_part.limits.toml", "signoff/srb_part_common.toml"]

# Release 1.1: the pair classification change, as a functional ECO on release 1.0's routed
# partition. The design file lists the patched RTL and bench, which make eco-src copies into
# build/eco_src.
design = "build/eco_src/designs/srb_part.json"

[files]
synth = "build/srb_part_eco/1_synth.v"
odb = "build/srb_part_eco/6_final.odb"
gds = "build/srb_part_eco/6_final_fill.gds"

# The ECO stage removes these gates of release 1.0's pair stage, which drive nothing once the
# counted register takes its new cone (build/srb_part_eco/reports/function_eco_cells.txt).
# Every other start cell keeps its place. New cells and fill are not start cells.
[frozen]
start = "build/srb_part/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_pair._674_", "u_pair._812_", "u_pair._813_", "u_pair._814_", "u_pair._815_", "u_pair._816_"]
reason = "the swept gates of the counted register's old cone, removed by the ECO stage"

# The ECO's own targets, from the patch and the routing method as the trial on release 1.0's
# routed partition measured them: seven gates for the new cone, six swept, nothing moved, and the
# 15 touched nets with five neighbours that the router moved, the seven new nets and the six
# removed ones rerouted.
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

# The GDS carries metal and Activ fill in the partition's own free area (make part-fill), but the
# kit's density rules are not judged here: [decks] density runs the kit's density deck as it
# stands, whose global minimums are the chip's, and the partition carries no TopMetal2 by
# specification (Layers), so its global TopMetal2 density can only read 0%. The partition's fill
# is judged in the top's density run (srb_top_eco.toml, make top-density-windows), which holds
# every partition copy in place.

# The partition's own bench drives srb_part at its ports, whose rules srb_tb cannot see from the
# top. It comes with the patch, like the rest of release 1.1's bench.
[[extra_bench]]
top = "srb_part_tb"
files = ["build/eco_src/tb/srb_model.sv", "build/eco_src/tb/srb_part_tb.sv"]
inc = ["build/eco_src/rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=config +seed=1", "+test=windows +seed=2", "+test=traffic +seed=3", "+test=traffic +seed=4",
            "+test=reset +seed=5"]
