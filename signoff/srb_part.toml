include = ["signoff/srb_part.limits.toml", "signoff/srb_part_common.toml"]
design = "designs/srb_part.json"

[files]
synth = "build/srb_part/1_synth.v"
odb = "build/srb_part/6_final.odb"
gds = "build/srb_part/6_final.gds"
