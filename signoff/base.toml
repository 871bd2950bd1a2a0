design = "design.json"

[files]
synth = "build/leveret/1_synth.v"
odb = "build/leveret/10_eco.odb"
gds = "build/leveret/leveret.gds"
