export DESIGN_NAME = hollyhock_kf
export PLATFORM    = asap7

# SOURCES
# The top Makefile passes PROJECT_ROOT and RTL_FILES.
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# SRAM VIEWS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# Yosys's own Verilog reader lacks parts of SystemVerilog that the RTL uses (longint, size casts).
export SYNTH_HDL_FRONTEND = slang

# Our own script keeps every RTL register as a flip-flop of its own, so the rtl check can pair them.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl

# Map at the slow corner. LVT comes first, so flops and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map and Yosys's early ABC pass give slow arithmetic at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Keep every module, so paths and cells carry the RTL's module and instance names.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
