include = ["signoff/srb_top.limits.toml", "signoff/srb_top_common.toml"]
design = "designs/srb_top.json"

# The partition's views from its routed database. CI places the top on an abstract of the
# placed partition (make SRB_PART_VIEWS=placed), whose views are in build/srb_top/part.
[vars]
part_views = "build/srb_part"

[files]
synth = "build/srb_top/1_synth.v"
odb = "build/srb_top/6_final.odb"
gds = "build/srb_top/6_final.gds"

[[macro]]
name = "srb_part"
lef = "$part_views/srb_part.lef"
gds = "build/srb_part/6_final.gds"
lib = { slow = "$part_views/srb_part_slow.lib", typical = "$part_views/srb_part_typ.lib", fast = "$part_views/srb_part_fast.lib" }
