source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# The passes of Yosys's synth command are written out, because the rtl check needs every RTL register as a
# flip-flop of its own. Keep on the flip-flops stops opt_merge from folding equal copies into one. With
# -keepdc, opt_dff and wreduce leave a register with a constant input in place, because the RTL register
# holds any value until its first clock. -nordff stops memory_dff from moving a register across a table
# lookup. proc and rename are also Tcl commands, so those two passes are called through yosys.
proc coarse_passes { args } {
  yosys proc
  check
  if { [lsearch $args -flatten] >= 0 } {
    flatten
  }
  setattr -set keep 1 t:\$*dff*
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  fsm
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap -nordff
  opt_clean
}

coarse_passes

if { [env_var_exists_and_non_empty SYNTH_MINIMUM_KEEP_SIZE] } {
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
} else {
  keep_hierarchy
}

if { [env_var_exists_and_non_empty SYNTH_HIER_SEPARATOR] } {
  scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
}

coarse_passes -flatten

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE SYNTHESIS
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check

chformal -remove
delete t:\$print

# REGISTER NAMES
yosys rename -wire
opt -purge -keepdc

# CELL MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
