include = ["signoff/srb_top.limits.toml", "signoff/srb_top_common.toml"]

# Release 1.1: release 1.0's top on the ECO partition. The design file lists the patched RTL and
# bench, so that the levels check judges the partition's GDS and RTL as its own sign-off did.
design = "build/eco_src/designs/srb_top.json"

[vars]
part_views = "build/srb_part_eco"

# The top's own layout and netlist are release 1.0's, copied by make eco-top. Its GDS is streamed
# again with the ECO partition's GDS.
[files]
synth = "build/srb_top/1_synth.v"
odb = "build/srb_top_eco/6_final.odb"
gds = "build/srb_top_eco/6_final_fill.gds"

[[macro]]
name = "srb_part"
lef = "$part_views/srb_part.lef"
gds = "build/srb_part_eco/6_final_fill.gds"
lib = { slow = "$part_views/srb_part_slow.lib", typical = "$part_views/srb_part_typ.lib", fast = "$part_views/srb_part_fast.lib" }
report = "build/signoff/srb_part_eco/report.json"

[frozen]
start = "build/srb_top/6_final.odb"
keep = ["netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the top keeps release 1.0's layout, and only its partition views and GDS change"

# The GDS carries metal and Activ fill in the level's own free area (make part-fill, top-fill), so
# the kit's density rules are judged.
[decks]
density = true
