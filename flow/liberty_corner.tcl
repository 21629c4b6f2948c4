# LIBERTY OF ONE CORNER
# Reads the standard cells of every Vt flavour in VT_FLAVOURS at one process corner (SS, TT or FF), with the
# platform's message suppressions. A session loads one corner only: with several loaded, a timing model's fast
# view would get the slow clock-to-output. The SRAM has only a typical view, so that view stands in at every corner.
proc read_corner_liberty {process} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  uplevel #0 [list source $platform_dir/liberty_suppressions.tcl]
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $::env(VT_FLAVOURS) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
}
