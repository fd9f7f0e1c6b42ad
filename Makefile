# PSEQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 4
NUM_LANES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/pseq
export PSEQ_BUILD := $(BUILD)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/pseq/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/pseq/base
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

.PHONY: synth floorplan gplace place cts route finish check early ci

# Run a stage when its inputs change
# A stage keeps the hash of its input files, its settings and the stamp of
# the stage before it. The stage runs again only when that hash differs, so
# a new date alone rebuilds nothing. Arguments: stage, inputs, settings, commands.
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( (cat $(2); echo "$(3)") | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(BUILD)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1)/inputs.sha256; \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  ( $(4) ) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	  echo "$$hash" > $(BUILD)/$(1)/inputs.sha256; \
	fi
endef

# Synthesis in OpenROAD-flow-scripts
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk
synth:
	$(call stage,synth,$(SYNTH_INPUTS),NUM_LANES=$(NUM_LANES),\
	  rm -rf $(BUILD)/orfs; \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(NUM_CORES) NUM_LANES=$(NUM_LANES) \
	    $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v; \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/pseq.v; \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth/synth_stat.txt)

# Floorplan, macros, pins, taps and power grid
FLOORPLAN_INPUTS := flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl \
  $(BUILD)/synth/inputs.sha256
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),,\
	  $(OPENROAD) flow/floorplan.tcl; \
	  $(OPENROAD) flow/macros.tcl; \
	  $(OPENROAD) flow/pins.tcl; \
	  $(OPENROAD) flow/grid.tcl)

# Global placement and scan chains
GPLACE_INPUTS := flow/libraries.tcl flow/gplace.tcl flow/scan_chains.tcl constraints/pseq_func.sdc \
  $(BUILD)/floorplan/inputs.sha256
gplace: floorplan
	$(call stage,gplace,$(GPLACE_INPUTS),,\
	  $(OPENROAD) flow/gplace.tcl)

# Repair, detailed placement and the placed timing report
PLACE_INPUTS := flow/libraries.tcl flow/place.tcl constraints/pseq_func.sdc \
  $(BUILD)/gplace/inputs.sha256
place: gplace
	$(call stage,place,$(PLACE_INPUTS),,\
	  $(OPENROAD) flow/place.tcl; \
	  $(OPENROAD) flow/report_place.tcl)
	@head -3 $(BUILD)/place/timing.rpt

cts route finish:
	@echo "$@: not built yet"
	@exit 1

# Hold the placed design to the floorplan and scan targets
PLACED ?= place
check: $(PLACED)
	openroad -python flow/check_floorplan.py $(BUILD)/floorplan/pseq.odb $(BUILD)/$(PLACED)/pseq.odb

# Constraints and taps on the placed design
early: $(PLACED)
	signoff run signoff/pseq.toml --early $(BUILD)/$(PLACED)/pseq.odb

# Continuous integration
# The RTL checks run beside the flow, which stops after placement.
ci:
	bash .ci/checks.sh
