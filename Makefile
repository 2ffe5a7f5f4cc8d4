SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

NUM_CORES ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

LANE := build/ilkn_lane
TOP := build/ilkn_tx

.PHONY: lane lane-synth lane-floorplan lane-grid lane-place top-synth clean FORCE

lane: lane-place
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-grid: $(LANE)/3_grid.odb
lane-place: $(LANE)/4_place.odb
top-synth: $(TOP)/1_synth.v

# a stage's .inputs file lists the content hashes of its inputs and is rewritten only when
# they change, so a stage reruns after a real change and never after a mere touch
define hash_inputs
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

define openroad_stage
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(1) 2>&1 | tee $(@D)/logs/$(basename $(@F)).log
endef

rtl_files = $(filter-out rtl/fakeregfile_128x64.v,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1)))

# synthesis
# the platform resets DONT_USE_CELLS after the design's config, so the list goes on the command line.
# DFFHQx4 has no scan twin and is barred, which leaves yosys the DFFHQN flops that the floorplan swaps for SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
  YOSYS_EXE=$(shell command -v $(YOSYS)) OPENROAD_EXE=$(shell command -v $(OPENROAD))

$(LANE)/1_synth.inputs: $(call rtl_files,designs/ilkn_lane.json) flow/ilkn_lane/config.mk FORCE
	$(call hash_inputs,$(SYNTH_DONT_USE))

$(LANE)/1_synth.v: $(LANE)/1_synth.inputs
	rm -rf $(LANE)/synth
	$(ORFS) DESIGN_CONFIG=flow/ilkn_lane/config.mk WORK_HOME=$(LANE)/synth $(LANE)/synth/results/asap7/ilkn_lane/base/1_2_yosys.v
	cp $(LANE)/synth/results/asap7/ilkn_lane/base/1_2_yosys.v $@

$(TOP)/1_synth.inputs: $(call rtl_files,design.json) flow/ilkn_tx/config.mk flow/ilkn_tx/canonicalize.tcl FORCE
	$(call hash_inputs,$(SYNTH_DONT_USE))

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	rm -rf $(TOP)/synth
	$(ORFS) DESIGN_CONFIG=flow/ilkn_tx/config.mk WORK_HOME=$(TOP)/synth $(TOP)/synth/results/asap7/ilkn_tx/base/1_2_yosys.v
	cp $(TOP)/synth/results/asap7/ilkn_tx/base/1_2_yosys.v $@

# lane floorplan, grid and placement
$(LANE)/2_floorplan.inputs: $(LANE)/1_synth.v flow/kit.tcl flow/scan.tcl flow/ilkn_lane/floorplan.tcl constraints/ilkn_lane.func.sdc FORCE
	$(call hash_inputs)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.inputs
	$(call openroad_stage,flow/ilkn_lane/floorplan.tcl)

$(LANE)/3_grid.inputs: $(LANE)/2_floorplan.odb flow/kit.tcl flow/ilkn_lane/grid.tcl FORCE
	$(call hash_inputs)

$(LANE)/3_grid.odb: $(LANE)/3_grid.inputs
	$(call openroad_stage,flow/ilkn_lane/grid.tcl)

$(LANE)/4_place.inputs: $(LANE)/3_grid.odb flow/kit.tcl flow/scan.tcl flow/ilkn_lane/place.tcl constraints/ilkn_lane.func.sdc FORCE
	$(call hash_inputs)

$(LANE)/4_place.odb: $(LANE)/4_place.inputs
	$(call openroad_stage,flow/ilkn_lane/place.tcl)

clean:
	rm -rf $(LANE) $(TOP)

include flow/ilkn_tx/stages.mk
include flow/ilkn_lane/backend.mk
include flow/handoff.mk

include checks/checks.mk

# landing checks, the test command of the README
.PHONY: check model signoff
check:
	bash checks/ci.sh

# both levels from a clean checkout to GDS, their sign-off runs and the project's own checks, outside
# continuous integration
signoff:
	bash checks/signoff.sh

# protocol models, outside continuous integration
RUMUR_FLAGS := --deadlock-detection stuck
model:
	@mkdir -p build/model
	for name in credit_messages queue_pipeline; do \
	  rumur $(RUMUR_FLAGS) --output build/model/$$name.c model/murphi/$$name.m && \
	  cc -O2 -mcx16 -o build/model/$$name build/model/$$name.c -lpthread && \
	  timeout 300 build/model/$$name || exit 1; \
	done
