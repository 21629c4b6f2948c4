SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(CURDIR)
FLOW_DIR     ?= build/flow
NUM_CORES    ?= 8
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))

FLOW_PATH := $(abspath $(FLOW_DIR))
ORFS_WORK := $(FLOW_PATH)/orfs
SYNTH_DIR := $(ORFS_WORK)/results/asap7/hollyhock_kf/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 has no scan twin, so flops stay in the DFFHQN family.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
VT_FLAVOURS    := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  RTL_FILES="$(abspath $(RTL_FILES))" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD_RUN = FLOW_DIR=$(FLOW_PATH) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
  VT_FLAVOURS="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# STAGE INPUTS
SYNTH_INPUTS     = $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/pin_plan.tsv $(SYNTH_DIR)/1_2_yosys.v
PDN_INPUTS       = flow/pdn.tcl $(FLOW_DIR)/floorplan.odb
CTS_INPUTS       = flow/cts.tcl flow/cts_shift.tcl flow/scan_restitch.tcl flow/clock_report.tcl flow/channel_fill.tcl flow/libraries.tcl \
                   flow/stage.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_DIR)/place.odb
GRT_INPUTS       = flow/global_route.tcl flow/libraries.tcl flow/stage.tcl constraints/func.sdc $(FLOW_DIR)/cts.odb
DRT_INPUTS       = flow/detail_route.tcl $(FLOW_DIR)/grt.odb
FINAL_INPUTS     = flow/final.tcl flow/fixed_dates.py flow/final_timing.tcl flow/libraries.tcl flow/stage.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_DIR)/route.odb
ECO_INPUTS       = flow/eco_shift_list.tcl flow/fixed_dates.py flow/eco.tcl flow/detail_route.tcl flow/final.tcl flow/final_timing.tcl flow/libraries.tcl flow/stage.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_DIR)/final.hash
PLACE_INPUTS     = flow/place.tcl flow/clone_registers.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/spare_cells.tcl flow/channel_fill.tcl flow/libraries.tcl flow/stage.tcl constraints/func.sdc $(FLOW_DIR)/pdn.odb

# A stage runs again only when the hash of its inputs, settings included, differs from the one it last finished with.
# $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command
define stage
	@mkdir -p $(FLOW_DIR)/logs
	@hash=$$( (sha256sum $(2); echo '$(3)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).hash; \
	  $(5); \
	  echo "$$hash" > $(FLOW_DIR)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan pdn place cts global_route detail_route route final eco clock_report picture check fanout vt_share ci signoff clean

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(DONT_USE_CELLS),$(SYNTH_DIR)/1_synth.odb,\
	  $(ORFS_MAKE) clean_synth synth 2>&1 | tee $(FLOW_DIR)/logs/synth.log; \
	  cp $(SYNTH_DIR)/1_2_yosys.v $(FLOW_DIR)/1_synth.v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),,$(FLOW_DIR)/floorplan.odb,\
	  $(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/floorplan.log)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),,$(FLOW_DIR)/pdn.odb,\
	  $(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/pdn.log)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS),$(FLOW_DIR)/place.odb,\
	  $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/place.log)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS),$(FLOW_DIR)/cts.odb,\
	  $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/cts.log; \
	  $(OPENROAD_RUN) flow/cts_shift.tcl 2>&1 | tee $(FLOW_DIR)/logs/cts_shift.log)

global_route: cts
	$(call stage,global_route,$(GRT_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS),$(FLOW_DIR)/grt.odb,\
	  $(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/global_route.log)

detail_route: global_route
	$(call stage,detail_route,$(DRT_INPUTS),,$(FLOW_DIR)/route.odb,\
	  $(OPENROAD_RUN) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/detail_route.log)

route: detail_route

# FINAL VIEWS
# The .lyt lies beside the DEF, because KLayout reads its LEF paths from the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) log name
FINAL_VIEWS = \
  $(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log; \
  $(call FINAL_STREAM,$(1))

# Timing reports, GDS and SPEF dates of a database that the final stage or a metal fix wrote
# $(1) log name
FINAL_STREAM = \
  for mode in func shift; do \
    TIMING_MODE=$$mode $(OPENROAD_RUN) flow/final_timing.tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1)_timing_$$mode.log; \
  done; \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(FLOW_PATH)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_PATH); \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hollyhock_kf -rd in_def=$(FLOW_PATH)/6_final.def \
    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(FLOW_PATH)/6_final.gds \
    -rd tech_file=$(FLOW_PATH)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
    2>&1 | tee $(FLOW_DIR)/logs/$(1)_gds.log; \
  $(PYTHON_EXE) flow/fixed_dates.py --gds $(FLOW_DIR)/6_final.gds --spef $(FLOW_DIR)/6_final.spef \
    2>&1 | tee -a $(FLOW_DIR)/logs/$(1)_gds.log

final: detail_route
	$(call stage,final,$(FINAL_INPUTS),$(VT_FLAVOURS),$(FLOW_DIR)/6_final.odb,$(call FINAL_VIEWS,final))

# The ECO reads 6_final.odb and writes it again, so it keys on the final stage's hash instead. A shift session
# lists the shift hold misses first, one functional session then mends both and routes them globally, and the
# detailed route runs as in its own stage.
eco: final
	$(call stage,eco,$(ECO_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS),$(FLOW_DIR)/eco.odb,\
	  $(OPENROAD_RUN) flow/eco_shift_list.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_shift_list.log; \
	  $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco.log; \
	  ROUTE_SOURCE=eco_guides.odb ROUTE_TARGET=eco.odb $(OPENROAD_RUN) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_route.log; \
	  FINAL_SOURCE=eco.odb $(call FINAL_VIEWS,eco_final))

# CLOCK AND LAYOUT CHECKS
CLOCK_DB   ?= $(FLOW_DIR)/cts.odb
PICTURE_DB ?= $(firstword $(wildcard $(FLOW_DIR)/cts.odb) $(FLOW_DIR)/place.odb)

clock_report:
	CLOCK_DB=$(abspath $(CLOCK_DB)) $(OPENROAD_RUN) flow/clock_report.tcl

picture:
	mkdir -p $(FLOW_DIR)/reports
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_DEF=$(FLOW_PATH)/reports/layout.def \
	  PICTURE_SPARES=$(FLOW_PATH)/reports/layout_spares.txt openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/layout.def $(FLOW_DIR)/reports/layout.png \
	  $(FLOW_DIR)/reports/layout_spares.txt

# Floorplan and scan targets on a placed database
CHECK_DB ?= $(FLOW_DIR)/place.odb

check:
	CHECK_DB=$(abspath $(CHECK_DB)) openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# Register fanout through buffers and inverters, on the final database unless another is named
FANOUT_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/place.odb)

fanout:
	FANOUT_DB=$(abspath $(FANOUT_DB)) openroad -no_init -no_splash -exit flow/check_fanout.tcl

# SLVT share of the standard cells
VT_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/place.odb)

vt_share:
	VT_DB=$(abspath $(VT_DB)) openroad -no_init -no_splash -exit flow/check_vt.tcl

clean:
	rm -rf $(FLOW_DIR)

# LANDING CHECKS
ci:
	scripts/ci.sh

# SIGN-OFF
# A rebuild to GDS with the ECO, the project's own checks on the result and the sign-off command. Hours long.
signoff:
	scripts/signoff.sh

# HAND-OFF VIEWS
# Views come from the final database only. Their logs stay beside them, so a views run writes nothing into FLOW_DIR.
VIEW_DB      ?= $(FLOW_DIR)/6_final.odb
VIEW_DEF     ?= $(FLOW_DIR)/6_final.def
VIEW_DIR     ?= $(FLOW_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_RUN      = VIEW_DB=$(abspath $(VIEW_DB)) VIEW_DIR=$(abspath $(VIEW_DIR)) $(OPENROAD_RUN) flow/views.tcl
VIEW_CHECK    = VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_DEF=$(abspath $(VIEW_DEF)) $(OPENROAD_RUN) flow/check_views.tcl \
  2>&1 | tee $(VIEW_DIR)/logs/check.log

.PHONY: views check_views

# The layout session runs first, because it writes the SPEF that the timing sessions read.
views:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	VIEW_KIND=layout $(VIEW_RUN) 2>&1 | tee $(VIEW_DIR)/logs/layout.log
	$(PYTHON_EXE) flow/fixed_dates.py --spef $(VIEW_DIR)/hollyhock_kf.spef 2>&1 | tee -a $(VIEW_DIR)/logs/layout.log
	for mode in $(VIEW_MODES); do \
	  VIEW_KIND=constraints VIEW_MODE=$$mode VIEW_CORNER=ss $(VIEW_RUN) 2>&1 | tee $(VIEW_DIR)/logs/constraints_$$mode.log; \
	done
	for corner in $(VIEW_CORNERS); do \
	  VIEW_KIND=timing VIEW_CORNER=$$corner $(VIEW_RUN) 2>&1 | tee $(VIEW_DIR)/logs/timing_$$corner.log; \
	done
	$(PYTHON_EXE) flow/view_manifest.py --design hollyhock_kf --gds $(FLOW_DIR)/6_final.gds --views $(VIEW_DIR) \
	  --output $(VIEW_DIR)/MANIFEST
	$(VIEW_CHECK)

# Worst slack of each port group for the port table of the integration notes: at SS with the constraints' drivers,
# and at FF without them, as the timing models are written
PORT_DB   ?= $(FLOW_DIR)/6_final.odb
PORT_SPEF ?= $(VIEW_DIR)/hollyhock_kf.spef

.PHONY: port_slacks
port_slacks:
	PORT_DB=$(abspath $(PORT_DB)) PORT_SPEF=$(abspath $(PORT_SPEF)) PORT_CORNER=SS PORT_NO_DRIVER=0 \
	  $(OPENROAD_RUN) flow/port_slacks.tcl | grep '^GROUP'
	PORT_DB=$(abspath $(PORT_DB)) PORT_SPEF=$(abspath $(PORT_SPEF)) PORT_CORNER=FF PORT_NO_DRIVER=1 \
	  $(OPENROAD_RUN) flow/port_slacks.tcl | grep '^GROUP'

# Pins and edges against the final DEF, Liberty against the LEF, and port budgets at SS, in a session of its own
check_views:
	mkdir -p $(VIEW_DIR)/logs
	$(VIEW_CHECK)

# RTL CHECK ON THE SYNTHESIZED NETLIST
# Stands in for the rtl check's random runs on the final database, which start a register copy apart from its
# original (signoff/repro/rtl_random_copies). The synthesized netlist has no copies, and the equiv check proves
# the final netlist equal to it.
RTL_SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
RTL_SYNTH_DIR     ?= $(FLOW_DIR)/rtl_synth
RTL_SYNTH_CONFIG  ?= signoff/hollyhock_kf.toml

.PHONY: rtl_synth

rtl_synth:
	rm -rf $(RTL_SYNTH_DIR)
	mkdir -p $(RTL_SYNTH_DIR)
	cp $(RTL_SYNTH_NETLIST) $(RTL_SYNTH_DIR)/1_synth.v
	SYNTH_NETLIST=$(RTL_SYNTH_DIR)/1_synth.v SYNTH_DB=$(RTL_SYNTH_DIR)/6_final.odb \
	  openroad -no_init -no_splash -exit flow/synth_db.tcl > $(RTL_SYNTH_DIR)/synth_db.log 2>&1
	signoff run $(RTL_SYNTH_CONFIG) --only rtl -D flow=$(RTL_SYNTH_DIR) --out $(RTL_SYNTH_DIR)/signoff \
	  | tee $(RTL_SYNTH_DIR)/signoff.log
	grep -q '^PASS  rtl ' $(RTL_SYNTH_DIR)/signoff.log

# IDLE REGISTERS
# Flops of the synthesized netlist whose D is constant or whose output reaches nothing. Any that is not in
# scripts/idle_registers.keep fails the check.
IDLE_NETLIST ?= $(FLOW_DIR)/1_synth.v
IDLE_DIR     ?= build/idle_registers

.PHONY: idle_registers

idle_registers:
	python3 scripts/idle_registers.py --netlist $(IDLE_NETLIST) --keep scripts/idle_registers.keep --work $(IDLE_DIR) \
	  | tee $(IDLE_DIR).log

# SIMULATION CHECKS
SIM_DIR ?= build/simchecks
SCAN_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/place.odb)
SCAN_SIMULATOR ?= verilator

.PHONY: scan_sim reset_sim

scan_sim:
	SCAN_DB=$(SCAN_DB) SCAN_SIM_DIR=$(SIM_DIR)/scan SCAN_SIMULATOR=$(SCAN_SIMULATOR) NUM_CORES=$(NUM_CORES) \
	  scripts/scan_sim.sh

# The reset check runs in Icarus because it keeps unknown values, which Verilator does not.
reset_sim:
	@mkdir -p $(SIM_DIR)/reset
	@iverilog -g2012 -s reset_x_tb -o $(SIM_DIR)/reset/reset_sim.vvp tb/reset_x_tb.sv $(RTL_FILES) $(wildcard sim/*.sv) \
	  > $(SIM_DIR)/reset/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(SIM_DIR)/reset/compile.log | sort -u; \
	  echo "FAIL compile error, see $(SIM_DIR)/reset/compile.log"; echo "0 passed, 1 failed"; exit 1; }
	vvp -n $(SIM_DIR)/reset/reset_sim.vvp | tee $(SIM_DIR)/reset/reset_sim.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SIM_DIR)/reset/reset_sim.log | tail -n 1 | grep -q ' 0 failed$$'
