kind = "block"
kit = "asap7"
cells = 5000
design = "design.json"

[files]
synth = "build/plain/1_synth.v"
odb = "build/copies/final.odb"
