# Revision A1: the metal-only fix on A0's final database, against the same limits
include = "signoff/hollyhock_kf.limits.toml"
design = "$a1/design.json"
patience = 4

# A1's copy of the sources, its flow folder, and A0's flow folder that holds the start database
[vars]
a1 = "build/a1"
flow = "build/a1/flow"
a0flow = "build/flow"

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

# METAL-ONLY FIX
# The start is the database that A0's sign-off reads. The spare flop that stands for select[38] joins the ring
# clock's tree at the select registers' gated clock net, so the tree gains that one sink. The fix routes on M2 to
# M5 with every other wire held, so the layers above M5 and their vias stay as A0 drew them.
[frozen]
start = "$a0flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_6_5_flop_0"]
reason = "spare_6_5_flop_0 is the spare flop put to use as u_ring_node.select[38], clocked from the net that clocks select[0] to select[37]"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# No path worse than A0's: each mode and corner at least A0's figure of release 1.3 less 0.5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.017522

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.216945

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 4.752756

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 4.855162

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.023222

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008149

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.020756

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.001649

[[rebuilt]]
committed = "views/hollyhock_kf.lef"
built = "$flow/views/hollyhock_kf.lef"

[[rebuilt]]
committed = "views/hollyhock_kf_*.lib"
built = "$flow/views/hollyhock_kf_*.lib"

[[rebuilt]]
committed = "views/MANIFEST"
built = "$flow/views/MANIFEST"
