SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(CURDIR)
FLOW_DIR     ?= build/flow
NUM_CORES    ?= 4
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
SYNTH_INPUTS     = $(RTL_FILES) flow/config.mk constraints/func.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl $(SYNTH_DIR)/1_2_yosys.v
PDN_INPUTS       = flow/pdn.tcl $(FLOW_DIR)/floorplan.odb
CTS_INPUTS       = flow/cts.tcl flow/clock_report.tcl flow/channel_fill.tcl flow/libraries.tcl constraints/func.sdc $(FLOW_DIR)/place.odb
PLACE_INPUTS     = flow/place.tcl flow/scan_stitch.tcl flow/channel_fill.tcl flow/pins.tcl flow/libraries.tcl constraints/func.sdc $(FLOW_DIR)/pdn.odb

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

.PHONY: synth floorplan pdn place cts clock_report picture check ci clean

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
	  $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/cts.log)

# CLOCK AND LAYOUT CHECKS
CLOCK_DB   ?= $(FLOW_DIR)/cts.odb
PICTURE_DB ?= $(firstword $(wildcard $(FLOW_DIR)/cts.odb) $(FLOW_DIR)/place.odb)

clock_report:
	CLOCK_DB=$(abspath $(CLOCK_DB)) $(OPENROAD_RUN) flow/clock_report.tcl

picture:
	mkdir -p $(FLOW_DIR)/reports
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_DEF=$(FLOW_PATH)/reports/layout.def \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/layout.def $(FLOW_DIR)/reports/layout.png

# Floorplan and scan targets on a placed database
CHECK_DB ?= $(FLOW_DIR)/place.odb

check:
	CHECK_DB=$(abspath $(CHECK_DB)) openroad -no_init -no_splash -exit flow/check_floorplan.tcl

clean:
	rm -rf $(FLOW_DIR)

# LANDING CHECKS
ci:
	scripts/ci.sh
