# A database of the synthesized netlist as it is, with no scan, copies or placement
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef

read_verilog $::env(SYNTH_NETLIST)
link_design hollyhock_kf
write_db $::env(SYNTH_DB)
