.PHONY: handoff handoff-lane handoff-top handoff-check handoff-check-lane handoff-check-top handoff-damaged

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# the log goes beside the step's .inputs file
define handoff_stage
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(1) 2>&1 | tee $(<D)/logs/$(2).log
endef

# views of each level
# GDS and SPEF are copies of the final database's. The kit has one set of extraction rules, so every corner gets
# the same SPEF.
define handoff_views
$(1)_HANDOFF := $(HANDOFF)/$(1)
$(1)_VIEWS := $$(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .func.sdc .shift.sdc .pins.csv \
  $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef))

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/work/$(1)/netlist.inputs: build/$(1)/6_final.odb flow/handoff/netlist.tcl FORCE
	$$(call hash_inputs)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/work/$(1)/netlist.inputs
	HANDOFF_LEVEL=$(1) $$(call handoff_stage,flow/handoff/netlist.tcl,netlist)

$(HANDOFF)/work/$(1)/constraints_%.inputs: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/kit.tcl \
    flow/handoff/constraints.tcl flow/handoff/records.tcl constraints/$(1).%.sdc $(2) FORCE
	$$(call hash_inputs)

$(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/work/$(1)/ports.% &: $(HANDOFF)/work/$(1)/constraints_%.inputs
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* $$(call handoff_stage,flow/handoff/constraints.tcl,constraints_$$*)

$(HANDOFF)/work/$(1)/pins.inputs: build/$(1)/6_final.odb $(HANDOFF)/work/$(1)/ports.func $(HANDOFF)/work/$(1)/ports.shift \
    flow/handoff/pins.tcl FORCE
	$$(call hash_inputs)

$(HANDOFF)/$(1)/$(1).pins.csv $(HANDOFF)/$(1)/README.txt &: $(HANDOFF)/work/$(1)/pins.inputs
	HANDOFF_LEVEL=$(1) $$(call handoff_stage,flow/handoff/pins.tcl,pins)
endef

# the constraint steps' .inputs files come from a pattern rule, and make would delete them after each run
.SECONDARY: $(foreach level,ilkn_lane ilkn_tx,$(foreach mode,func shift,$(HANDOFF)/work/$(level)/constraints_$(mode).inputs))

$(eval $(call handoff_views,ilkn_lane))
$(eval $(call handoff_views,ilkn_tx,flow/ilkn_tx/macros.tcl $(LANE_LIBS)))

# lane abstract and timing models
# the lane's own views, which the top's flow reads, are handed off as they are
$(ilkn_lane_HANDOFF)/ilkn_lane.lef: $(LANE)/views/ilkn_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(ilkn_lane_HANDOFF)/ilkn_lane_%.lib: $(LANE)/views/ilkn_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# top abstract and timing models, one corner a session as for the lane
$(HANDOFF)/work/ilkn_tx/abstract.inputs: $(TOP)/6_final.odb flow/handoff/abstract.tcl FORCE
	$(call hash_inputs)

$(ilkn_tx_HANDOFF)/ilkn_tx.lef: $(HANDOFF)/work/ilkn_tx/abstract.inputs
	HANDOFF_LEVEL=ilkn_tx $(call handoff_stage,flow/handoff/abstract.tcl,abstract)

$(HANDOFF)/work/ilkn_tx/model.inputs: $(TOP)/6_final.odb $(TOP)/6_final.spef $(LANE_LIBS) $(TOP_TCL) \
    constraints/ilkn_tx.func.sdc flow/handoff/model.tcl flow/handoff/records.tcl flow/handoff/forwarded.tcl \
    flow/handoff/derate.tcl FORCE
	$(call hash_inputs)

$(ilkn_tx_HANDOFF)/ilkn_tx_%.lib: $(HANDOFF)/work/ilkn_tx/model.inputs
	HANDOFF_LEVEL=ilkn_tx HANDOFF_CORNER=$* $(call handoff_stage,flow/handoff/model.tcl,model_$*)

handoff: handoff-lane handoff-top
handoff-lane: $(ilkn_lane_VIEWS) $(ilkn_lane_HANDOFF)/README.txt
handoff-top: $(ilkn_tx_VIEWS) $(ilkn_tx_HANDOFF)/README.txt

# checks of the views
# LEF pins against GDS labels, netlist ports against LEF pins, and the Liberty model against the full netlist's
# port slacks at SS and FF
handoff-check: handoff-check-lane handoff-check-top

handoff-check-lane: $(ilkn_lane_VIEWS)
	@mkdir -p $(HANDOFF)/checks
	{ $(PYTHON_EXE) checks/handoff_labels.py ilkn_lane $(ilkn_lane_HANDOFF)/ilkn_lane.lef $(ilkn_lane_HANDOFF)/ilkn_lane.gds $(HANDOFF_KIT); \
	  labels=$$?; \
	  $(PYTHON_EXE) checks/handoff_ports.py ilkn_lane $(ilkn_lane_HANDOFF)/ilkn_lane.v $(ilkn_lane_HANDOFF)/ilkn_lane.lef; \
	  ports=$$?; \
	  checks/handoff_model.sh ilkn_lane $(ilkn_lane_HANDOFF); \
	  model=$$?; \
	  [ $$labels -eq 0 ] && [ $$ports -eq 0 ] && [ $$model -eq 0 ]; } | tee $(HANDOFF)/checks/ilkn_lane.log

handoff-check-top: $(ilkn_tx_VIEWS) $(ilkn_lane_VIEWS)
	@mkdir -p $(HANDOFF)/checks
	{ $(PYTHON_EXE) checks/handoff_labels.py ilkn_tx $(ilkn_tx_HANDOFF)/ilkn_tx.lef $(ilkn_tx_HANDOFF)/ilkn_tx.gds $(HANDOFF_KIT); \
	  labels=$$?; \
	  $(PYTHON_EXE) checks/handoff_ports.py ilkn_tx $(ilkn_tx_HANDOFF)/ilkn_tx.v $(ilkn_tx_HANDOFF)/ilkn_tx.lef; \
	  ports=$$?; \
	  checks/handoff_model.sh ilkn_tx $(ilkn_tx_HANDOFF); \
	  model=$$?; \
	  [ $$labels -eq 0 ] && [ $$ports -eq 0 ] && [ $$model -eq 0 ]; } | tee $(HANDOFF)/checks/ilkn_tx.log

# each check once on a damaged copy of the lane's views
handoff-damaged: $(ilkn_lane_VIEWS)
	PYTHON_EXE=$(PYTHON_EXE) HANDOFF_KIT=$(HANDOFF_KIT) bash tests/handoff_damage.sh $(ilkn_lane_HANDOFF)
