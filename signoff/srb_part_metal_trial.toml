include = ["signoff/srb_part.limits.toml", "signoff/srb_part_common.toml"]

# A metal-only trial fix on a copy of release 1.2's partition (make metal-trial), never released.
# A spare buffer is wired in front of a net's loads, and only wires and vias may change.
design = "build/eco_src/designs/srb_part.json"

[files]
synth = "build/srb_part_eco/1_synth.v"
odb = "build/srb_part_metal_trial/6_final.odb"
gds = "build/srb_part_metal_trial/6_final_fill.gds"

[frozen]
start = "build/srb_part_spare/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only fix: every cell and fill cell of release 1.2 stays as it is"
