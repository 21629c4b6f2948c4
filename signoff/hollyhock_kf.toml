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

# Synthesis merges registers that hold equal values and drops constant ones, and it keeps other names for them
# than the RTL reading does. The rtl check finds each of these only in the RTL or only in the netlist.
[[retimed]]
registers = [
  "predict_out_entry[63]",
  "u_core_reset.level_three_port",
  "u_predict.lower_sum[0]",
  "u_predict.lower_sum[1]",
  "u_predict.lower_sum[2]",
  "u_predict.lower_sum[3]",
  "u_predict.lower_sum[4]",
  "u_predict.lower_sum[5]",
  "u_predict.lower_sum[6]",
  "u_predict.lower_sum[7]",
  "u_predict.lower_sum[36]",
  "u_predict.lower_sum[37]",
  "u_predict.lower_sum[38]",
  "u_predict.lower_sum[39]",
  "u_predict.lower_sum[40]",
  "u_predict.lower_sum[41]",
  "u_predict.lower_sum[42]",
  "u_predict.lower_sum[43]",
  "u_predict.lower_sum[72]",
  "u_predict.lower_sum[73]",
  "u_predict.lower_sum[74]",
  "u_predict.lower_sum[75]",
  "u_predict.lower_sum[76]",
  "u_predict.lower_sum[77]",
  "u_predict.lower_sum[78]",
  "u_predict.lower_sum[79]",
  "u_predict.u_recip.error_seed[15]",
  "u_predict.u_recip.product_offset[23]",
  "u_predict.u_recip.product_seed[15]",
  "u_predict.u_recip.seed_entry[15]",
  "u_predict.u_recip.seed_entry[39]",
  "u_predict.weighted_piece[0]",
  "u_predict.weighted_piece[1]",
  "u_predict.weighted_piece[2]",
  "u_predict.weighted_piece[3]",
  "u_predict.weighted_piece[92]",
  "u_predict.weighted_piece[93]",
  "u_predict.weighted_piece[94]",
  "u_predict.weighted_piece[95]",
  "u_predict.weighted_piece[184]",
  "u_predict.weighted_piece[185]",
  "u_predict.weighted_piece[186]",
  "u_predict.weighted_piece[187]",
  "u_update.u_recip.error_seed[15]",
  "u_update.u_recip.product_offset[23]",
  "u_update.u_recip.product_seed[15]",
  "u_update.u_recip.seed_entry[15]",
  "u_update.u_recip.seed_entry[39]",
]
reason = "synthesis merges these bits with equal registers (low bits of the predictor's weighted pieces and lower sums, sign and constant bits of the reciprocal seeds, the reset tree's equal port levels) and keeps the other names, so what they feed is compared by the random runs"
