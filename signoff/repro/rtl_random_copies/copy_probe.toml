kind = "block"
kit = "asap7"
cells = 5000
design = "design.json"

[vars]
flow = "build/plain"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
