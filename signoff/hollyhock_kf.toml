include = "signoff/hollyhock_kf.limits.toml"
design = "design.json"
patience = 4

# The flow's folder, which a trial run in another folder names with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_coeff.acknowledge", "u_ring_node.commit_flag"]
reason = "the coefficient commit is a four-phase handshake of two levels, each entering the other clock through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.u_sync.stage", "u_ring_reset.u_sync.stage"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own clock through a two-flop synchroniser, which then drives a synchronous reset tree"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_bank[*].value"]
reason = "the shadow bank is written only while the commit flag is low and is copied into the active bank at a swap, which follows from the synchronised flag"

[[crossing]]
scheme = "qualified"
from = ["u_coeff.snapshot"]
to = ["u_ring_node.counter_copy"]
reason = "the counter snapshot is loaded at a swap and held until the next one; the ring copies it on the rise of its synchronised acknowledge"

[[rebuilt]]
committed = "views/hollyhock_kf.lef"
built = "$flow/views/hollyhock_kf.lef"

[[rebuilt]]
committed = "views/hollyhock_kf_*.lib"
built = "$flow/views/hollyhock_kf_*.lib"

[[rebuilt]]
committed = "views/MANIFEST"
built = "$flow/views/MANIFEST"
