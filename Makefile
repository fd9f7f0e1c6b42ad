# PSEQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8
NUM_LANES ?= 4
# The flow's scripts read FLOW_HOME and PYTHON_EXE from the environment
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
BUILD ?= build/pseq
export PSEQ_BUILD := $(BUILD)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/pseq/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/pseq/base
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

.PHONY: eco1_src eco1_synth eco1_cones eco1 eco1_finish eco1_views synth floorplan gplace place cts grt route eco finish views views_check scan_shift reset_x formal clock_check signoff outline check clock_gating early ci

# Run a stage when its inputs change
# A stage keeps the hash of its input files, its settings and the stamp of
# the stage before it. The stage runs again only when that hash differs, so
# a new date alone rebuilds nothing. Arguments: stage, inputs, settings,
# commands, and the build folder when it is not $(BUILD).
# The commands run in a subshell where a failure stops nothing by itself,
# so they are joined with && and a failed step fails the stage.
define stage
	@mkdir -p $(or $(5),$(BUILD))/$(1)
	@hash=$$( (cat $(2); echo "$(3)") | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(or $(5),$(BUILD))/$(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(or $(5),$(BUILD))/$(1)/inputs.sha256; \
	  echo "$(1): running, log in $(or $(5),$(BUILD))/$(1)/$(1).log"; \
	  ( $(4) ) > $(or $(5),$(BUILD))/$(1)/$(1).log 2>&1 || { tail -20 $(or $(5),$(BUILD))/$(1)/$(1).log; exit 1; }; \
	  echo "$$hash" > $(or $(5),$(BUILD))/$(1)/inputs.sha256; \
	fi
endef

# Synthesis in OpenROAD-flow-scripts
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk
synth:
	$(call stage,synth,$(SYNTH_INPUTS),NUM_LANES=$(NUM_LANES),\
	  rm -rf $(BUILD)/orfs && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(BUILD))/orfs NUM_CORES=$(NUM_CORES) NUM_LANES=$(NUM_LANES) \
	    $(abspath $(ORFS_RESULTS))/1_2_yosys.v && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/pseq.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth/synth_stat.txt)

# Floorplan, macros, pins, taps and power grid
FLOORPLAN_INPUTS := flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl \
  $(BUILD)/synth/inputs.sha256
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),,\
	  $(OPENROAD) flow/floorplan.tcl && \
	  $(OPENROAD) flow/macros.tcl && \
	  $(OPENROAD) flow/pins.tcl && \
	  $(OPENROAD) flow/grid.tcl)

# Global placement and scan chains
GPLACE_INPUTS := flow/libraries.tcl flow/gplace.tcl flow/scan_chains.tcl constraints/pseq_func.sdc \
  $(BUILD)/floorplan/inputs.sha256
gplace: floorplan
	$(call stage,gplace,$(GPLACE_INPUTS),,\
	  $(OPENROAD) flow/gplace.tcl)

# Repair, detailed placement and the placed timing report
PLACE_INPUTS := flow/libraries.tcl flow/place.tcl flow/fences.tcl constraints/pseq_func.sdc \
  $(BUILD)/gplace/inputs.sha256
place: gplace
	$(call stage,place,$(PLACE_INPUTS),,\
	  $(OPENROAD) flow/place.tcl && \
	  $(OPENROAD) flow/report_place.tcl)
	@head -3 $(BUILD)/place/timing.rpt

# Clock tree, repair at both corners
CTS_INPUTS := flow/corners.tcl flow/cts.tcl flow/fences.tcl constraints/pseq_func.sdc \
  $(BUILD)/place/inputs.sha256
cts: place
	$(call stage,cts,$(CTS_INPUTS),,\
	  $(OPENROAD) flow/cts.tcl)

# Global routing and repair on its wires
GRT_INPUTS := flow/corners.tcl flow/grt.tcl flow/fences.tcl constraints/pseq_func.sdc \
  $(BUILD)/cts/inputs.sha256
grt: cts
	$(call stage,grt,$(GRT_INPUTS),,\
	  $(OPENROAD) flow/grt.tcl)

# Detailed routing
# The router runs on 12 threads, since nothing else runs beside it. Its result
# repeats exactly only at one thread count, so the count is fixed here.
ROUTE_CORES ?= 12
ROUTE_INPUTS := flow/corners.tcl flow/droute.tcl constraints/pseq_func.sdc \
  $(BUILD)/grt/inputs.sha256
route: grt
	$(call stage,route,$(ROUTE_INPUTS),,\
	  openroad -no_init -threads $(ROUTE_CORES) -exit flow/droute.tcl)

# Timing ECO on the routed database
# The repairs read the sign-off tool's extraction of the routed database.
ECO_INPUTS := flow/corners.tcl flow/eco.tcl flow/eco_vt.tcl flow/eco_split.tcl flow/eco_route.tcl flow/eco_route.sh flow/fences.tcl constraints/pseq_func.sdc \
  $(BUILD)/route/inputs.sha256
eco: route
	$(call stage,eco,$(ECO_INPUTS),,\
	  signoff run signoff/pseq.toml --only parasitics -D build=$(BUILD) -D stage=route \
	    --out $(BUILD)/eco/extract && \
	  PSEQ_ECO_SPEF_DIR=$(BUILD)/eco/extract/parasitics \
	    openroad -no_init -threads $(ROUTE_CORES) -exit flow/eco.tcl && \
	  flow/eco_route.sh $(BUILD) $(ROUTE_CORES))

# Fill, the final database, netlist and GDS
# The GDS merges the kit's cell layouts into the routed DEF. The SRAM
# models have no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The finish commands for a build folder
finish_commands = PSEQ_BUILD=$(1) $(OPENROAD) flow/finish.tcl && \
  $$PYTHON_EXE $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/final/klayout.lyt \
    --lef-files $(KIT_LEFS) --reference-dir $(1)/final && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pseq \
    -rd in_def=$(1)/final/pseq.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
    -rd out_file=$(1)/final/pseq.gds -rd tech_file=$(1)/final/klayout.lyt \
    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
  PSEQ_BUILD=$(1) $(OPENROAD) flow/report_final.tcl
FINISH_INPUTS := flow/finish.tcl flow/report_final.tcl $(BUILD)/eco/inputs.sha256
finish: eco
	$(call stage,finish,$(FINISH_INPUTS),,$(call finish_commands,$(BUILD)))

# Hand-off views from the finished database
# Each corner gets a session of its own, since with both loaded the fast model
# takes the slow clock-to-output. The constraints follow the slow corner's SPEF.
VIEWS_DB ?= $(BUILD)/final/pseq.odb
VIEWS_PARASITICS ?= extract
VIEWS_INPUTS := flow/libraries.tcl flow/views.tcl flow/views_sdc.tcl flow/views_check.tcl \
  constraints/pseq_func.sdc constraints/pseq_shift.sdc constraints/pseq_views.sdc \
  $(BUILD)/finish/inputs.sha256
views: finish
	$(call stage,views,$(VIEWS_INPUTS),VIEWS_DB=$(VIEWS_DB) VIEWS_PARASITICS=$(VIEWS_PARASITICS),\
	  export PSEQ_VIEWS_DB=$(VIEWS_DB) PSEQ_VIEWS_PARASITICS=$(VIEWS_PARASITICS); \
	  PSEQ_VIEWS_CORNER=ss $(OPENROAD) flow/views.tcl && \
	  PSEQ_VIEWS_CORNER=ff $(OPENROAD) flow/views.tcl && \
	  PSEQ_VIEWS_MODE=func $(OPENROAD) flow/views_sdc.tcl && \
	  PSEQ_VIEWS_MODE=shift $(OPENROAD) flow/views_sdc.tcl)
	@ls -l $(BUILD)/final/pseq.gds $(BUILD)/views/pseq*

# ECO 1: a lane's result at or above its threshold
# A functional ECO on release 1.1's routed database (doc/eco1.rst). Its
# sources are a patched copy of the frozen ones, and its stages keep their
# files in a build folder of their own.
ECO_BUILD ?= build/pseq-eco1
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/pseq/base
ECO_REPORTS := $(ECO_BUILD)/orfs/reports/asap7/pseq/base

# Copy the frozen sources and apply the patches
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv)) model/pseq_model.py \
  tests/cases/gen_model_vectors.py tests/cases/model_vectors.hex design.json \
  eco/make_src.sh eco/rtl.patch eco/model.patch eco/tb.patch
eco1_src:
	$(call stage,patch,$(ECO_SOURCES),,eco/make_src.sh $(ECO_BUILD)/src,$(ECO_BUILD))

# Synthesise the patched copy with the frozen settings
# The hash reads the patched RTL itself, which the shell finds once the copy
# is made, so that a change of the bench alone leaves the layout as it is.
ECO_SYNTH_INPUTS := flow/config.mk $(ECO_BUILD)/src/rtl/*.sv
eco1_synth: eco1_src
	$(call stage,synth,$(ECO_SYNTH_INPUTS),NUM_LANES=$(NUM_LANES),\
	  rm -rf $(ECO_BUILD)/orfs && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(ECO_BUILD))/orfs NUM_CORES=$(NUM_CORES) NUM_LANES=$(NUM_LANES) \
	    VERILOG_FILES="$$(ls $(abspath $(ECO_BUILD))/src/rtl/*.sv | sort | tr '\n' ' ')" \
	    $(abspath $(ECO_RESULTS))/1_2_yosys.v && \
	  cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_BUILD)/synth/pseq.v && \
	  cp $(ECO_REPORTS)/synth_stat.txt $(ECO_BUILD)/synth/synth_stat.txt,$(ECO_BUILD))

# Find the changed registers and their cones
ECO_CONES_INPUTS := eco/find_changes.py eco/netlist.py tb/models/ICGx1_ASAP7_75t_L.sv \
  $(BUILD)/synth/inputs.sha256 $(ECO_BUILD)/synth/inputs.sha256
eco1_cones: synth eco1_synth
	$(call stage,cones,$(ECO_CONES_INPUTS),,\
	  python3 eco/find_changes.py rtl $(ECO_BUILD)/src/rtl $(BUILD)/synth/pseq.v \
	    $(ECO_BUILD)/synth/pseq.v $(ECO_BUILD)/cones,$(ECO_BUILD))

# Copy the cones into release 1.1's routed database and route the changed nets
# The start is the frozen eco stage's database, before fill; the ECO's own
# finish stage fills it again.
ECO1_INPUTS := eco/apply.py eco/netlist.py flow/eco_route.sh flow/eco_route.tcl flow/corners.tcl \
  constraints/pseq_func.sdc $(BUILD)/eco/inputs.sha256 $(ECO_BUILD)/cones/inputs.sha256
eco1: eco eco1_cones
	$(call stage,eco,$(ECO1_INPUTS),,\
	  openroad -python -no_init -threads $(ROUTE_CORES) eco/apply.py $(BUILD)/eco/pseq.odb \
	    $(ECO_BUILD)/cones/cones.json $(ECO_BUILD)/eco && \
	  flow/eco_route.sh $(ECO_BUILD) $(ROUTE_CORES),$(ECO_BUILD))

# Fill, GDS and reports of the ECO
eco1_finish: eco1
	$(call stage,finish,flow/finish.tcl flow/report_final.tcl $(ECO_BUILD)/eco/inputs.sha256,,\
	  $(call finish_commands,$(ECO_BUILD)),$(ECO_BUILD))

# Views of the ECO
eco1_views: eco1_finish
	$(call stage,views,$(filter-out $(BUILD)/%,$(VIEWS_INPUTS)) $(ECO_BUILD)/finish/inputs.sha256,,\
	  export PSEQ_BUILD=$(ECO_BUILD); \
	  PSEQ_VIEWS_CORNER=ss $(OPENROAD) flow/views.tcl && \
	  PSEQ_VIEWS_CORNER=ff $(OPENROAD) flow/views.tcl && \
	  PSEQ_VIEWS_MODE=func $(OPENROAD) flow/views_sdc.tcl && \
	  PSEQ_VIEWS_MODE=shift $(OPENROAD) flow/views_sdc.tcl,$(ECO_BUILD))
	@ls -l $(ECO_BUILD)/final/pseq.gds $(ECO_BUILD)/views/pseq*

# Read the views in a chip-side top and hold them to the routed database
# The flat session of a corner measures the ports on the database with the
# sign-off's SPEF, and the top session of the same corner then reads that
# corner's Liberty alone, beside the LEF and the SDC view.
VIEWS_CHECK_DIR ?= $(BUILD)/views
VIEWS_CHECK_DB ?= $(BUILD)/final/pseq.odb
VIEWS_CHECK_SPEF ?= build/signoff/pseq/parasitics
VIEWS_CHECK_OUT ?= $(BUILD)/views_check
views_check:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@export PSEQ_VIEWS_DIR=$(VIEWS_CHECK_DIR) PSEQ_VIEWS_DB=$(VIEWS_CHECK_DB) \
	  PSEQ_VIEWS_SPEF_DIR=$(VIEWS_CHECK_SPEF) PSEQ_VIEWS_CHECK_DIR=$(VIEWS_CHECK_OUT); \
	failed=0; \
	PSEQ_VIEWS_CHECK=pins $(OPENROAD) flow/views_check.tcl > $(VIEWS_CHECK_OUT)/pins.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL|  )|Error" $(VIEWS_CHECK_OUT)/pins.log || true; \
	for corner in ss ff; do \
	  for step in flat top; do \
	    PSEQ_VIEWS_CHECK=$$step PSEQ_VIEWS_CORNER=$$corner $(OPENROAD) flow/views_check.tcl \
	      > $(VIEWS_CHECK_OUT)/$${step}_$$corner.log 2>&1 || failed=1; \
	    grep -E "^(PASS|FAIL|NOTE|  )|signoff .* budgets count|Error" $(VIEWS_CHECK_OUT)/$${step}_$$corner.log || true; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# Shift a pattern through every scan chain of the final database
SCAN_ODB ?= $(BUILD)/final/pseq.odb
SCAN_BUILD ?= $(BUILD)/scan_shift
scan_shift:
	python3 tests/scan/scan_shift.py $(SCAN_ODB) --build $(SCAN_BUILD)

# Check that no output is unknown after reset, in Icarus
RESET_X_RTL ?= rtl
reset_x:
	RESET_X_BUILD=$(BUILD)/reset_x RESET_X_RTL=$(RESET_X_RTL) tests/reset/reset_x.sh

# Prove the head places of a channel and reach a pair release, then prove
# that the register bus's read selects are still when the read data is taken
# (the two-cycle read paths of the functional constraints)
# sby returns non-zero when a task does not pass, and each task leaves a file
# named after its status, so both are checked.
formal:
	@mkdir -p $(BUILD)/formal
	@echo "formal: running prove and cover, log in $(BUILD)/formal/formal.log"
	@sby -f -j 4 --prefix $(BUILD)/formal/head_places tb/formal/head_places.sby prove cover \
	  > $(BUILD)/formal/formal.log 2>&1 || { grep -E "DONE|ERROR|failed" $(BUILD)/formal/formal.log; exit 1; }
	@echo "formal: running the read hold proof and cover, log in $(BUILD)/formal/read_hold.log"
	@sby -f -j 4 --prefix $(BUILD)/formal/read_hold tb/formal/read_hold.sby prove cover \
	  > $(BUILD)/formal/read_hold.log 2>&1 || { grep -E "DONE|ERROR|failed" $(BUILD)/formal/read_hold.log; exit 1; }
	@grep -hE "DONE \(" $(BUILD)/formal/formal.log $(BUILD)/formal/read_hold.log
	@test -f $(BUILD)/formal/head_places_prove/PASS
	@test -f $(BUILD)/formal/head_places_cover/PASS
	@test -f $(BUILD)/formal/read_hold_prove/PASS
	@test -f $(BUILD)/formal/read_hold_cover/PASS

# Port-register skew and insertion delay, one corner a session
CLOCK_ODB ?= $(BUILD)/final/pseq.odb
CLOCK_PARASITICS ?= extract
CLOCK_LOGS ?= $(BUILD)
clock_check:
	@failed=0; \
	for corner in ss tt ff; do \
	  PSEQ_CHECK_CORNER=$$corner PSEQ_CHECK_DB=$(CLOCK_ODB) PSEQ_CHECK_PARASITICS=$(CLOCK_PARASITICS) \
	    $(OPENROAD) flow/check_clock.tcl > $(CLOCK_LOGS)/clock_check_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL)|insertion delay [0-9.]+ ps at|Error" $(CLOCK_LOGS)/clock_check_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# The whole sign-off
# Rebuilds what changed up to the views of release 1.1 and of ECO 1, runs
# the sign-off command on each, then the project's own scripts on each final
# database. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews release 1.1's rows of runs/signoff.csv after
# a change that moves its main figures, and ECO_SIGNOFF_FLAGS=--record the
# ECO's rows.
# The proofs read only RTL files that the ECO's patches leave as they are,
# which the ECO's step checks, so they run once.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
PROOF_RTL = $(sort $(shell grep -h '^rtl/' tb/formal/*.sby))
signoff: views eco1_views
	@failed=""; \
	echo "== release 1.1"; \
	signoff run signoff/pseq.toml -j $(NUM_CORES) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff/pseq \
	  || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan_shift || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory reset_x || failed="$$failed reset_x"; \
	$(MAKE) --no-print-directory formal || failed="$$failed formal"; \
	$(MAKE) --no-print-directory clock_check CLOCK_PARASITICS=build/signoff/pseq/parasitics \
	  || failed="$$failed clock_check"; \
	$(MAKE) --no-print-directory views_check VIEWS_CHECK_SPEF=build/signoff/pseq/parasitics \
	  || failed="$$failed views_check"; \
	$(MAKE) --no-print-directory check PLACED=finish CHECKED=$(BUILD)/final/pseq.odb || failed="$$failed check"; \
	$(MAKE) --no-print-directory clock_gating || failed="$$failed clock_gating"; \
	echo "== ECO 1"; \
	signoff run signoff/pseq-eco1.toml -j $(NUM_CORES) -D build=$(BUILD) -D eco=$(ECO_BUILD) $(ECO_SIGNOFF_FLAGS) \
	  --out build/signoff/pseq-eco1 || failed="$$failed eco1:signoff"; \
	$(MAKE) --no-print-directory scan_shift SCAN_ODB=$(ECO_BUILD)/final/pseq.odb SCAN_BUILD=$(ECO_BUILD)/scan_shift \
	  || failed="$$failed eco1:scan_shift"; \
	$(MAKE) --no-print-directory reset_x BUILD=$(ECO_BUILD) RESET_X_RTL=$(ECO_BUILD)/src/rtl \
	  || failed="$$failed eco1:reset_x"; \
	for file in $(PROOF_RTL); do \
	  cmp $$file $(ECO_BUILD)/src/$$file || failed="$$failed eco1:formal"; \
	done; \
	echo "formal: the proofs' RTL files are the same in the ECO's copy: $(PROOF_RTL)"; \
	$(MAKE) --no-print-directory clock_check CLOCK_ODB=$(ECO_BUILD)/final/pseq.odb CLOCK_LOGS=$(ECO_BUILD) \
	  CLOCK_PARASITICS=build/signoff/pseq-eco1/parasitics || failed="$$failed eco1:clock_check"; \
	$(MAKE) --no-print-directory views_check VIEWS_CHECK_DIR=$(ECO_BUILD)/views VIEWS_CHECK_DB=$(ECO_BUILD)/final/pseq.odb \
	  VIEWS_CHECK_SPEF=build/signoff/pseq-eco1/parasitics VIEWS_CHECK_OUT=$(ECO_BUILD)/views_check \
	  || failed="$$failed eco1:views_check"; \
	$(MAKE) --no-print-directory check PLACED=finish CHECKED=$(ECO_BUILD)/final/pseq.odb || failed="$$failed eco1:check"; \
	$(MAKE) --no-print-directory clock_gating GATING_ODB=$(ECO_BUILD)/final/pseq.odb || failed="$$failed eco1:clock_gating"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The outline that the floorplan's rule gives for the final cells
outline:
	PSEQ_OUTLINE_DB=$(BUILD)/final/pseq.odb $(OPENROAD) flow/outline.tcl

# Hold the placed design to the floorplan and scan targets
PLACED ?= place
CHECKED ?= $(BUILD)/$(PLACED)/pseq.odb
check: $(PLACED)
	openroad -python flow/check_floorplan.py $(BUILD)/floorplan/pseq.odb $(CHECKED)

# Share of flops behind a clock gate, and a written reason for each ungated register
GATING_ODB ?= $(BUILD)/final/pseq.odb
clock_gating:
	openroad -python -no_init flow/check_clock_gating.py $(GATING_ODB) flow/clock_gating.tsv

# Constraints and taps on the placed design
early: $(PLACED)
	signoff run signoff/pseq.toml --early $(BUILD)/$(PLACED)/pseq.odb

# Continuous integration
# The RTL checks run beside the flow, which stops after placement.
ci:
	bash .ci/checks.sh
