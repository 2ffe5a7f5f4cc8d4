.PHONY: lane-views top-floorplan top-grid top-place top-cts top-route top-fix top-swap top-rails top-chain top-finish \
  top-timing

LANE_LIBS := $(foreach corner,slow typical fast,$(LANE)/views/ilkn_lane_$(corner).lib)
TOP_VIEWS := $(LANE)/views/ilkn_lane.lef $(LANE)/views/ilkn_lane_slow.lib $(LANE)/views/ilkn_lane_fast.lib
TOP_TCL := flow/kit.tcl flow/ilkn_tx/macros.tcl
ROUTE_CORES ?= 14

lane-views: $(LANE)/views/ilkn_lane.lef $(LANE_LIBS)
top-floorplan: $(TOP)/2_floorplan.odb
top-grid: $(TOP)/3_grid.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-route: $(TOP)/6_route.odb
top-fix: $(TOP)/6_fix.odb
top-swap: $(TOP)/6_swap.odb
top-rails: $(TOP)/6_rails.odb
top-chain: $(TOP)/6_chain.odb
top-finish: $(TOP)/6_final.gds
top-timing: $(TOP)/logs/6_timing_slow.log $(TOP)/logs/6_timing_fast.log

# lane views
# one corner a session, since write_timing_model with several corners loaded gives every view the slow clock-to-output
$(LANE)/views/ilkn_lane.inputs: $(LANE)/6_final.odb $(LANE)/6_final.spef flow/kit.tcl flow/ilkn_tx/views.tcl flow/handoff/derate.tcl \
    constraints/ilkn_lane.func.sdc FORCE
	$(call hash_inputs)

$(LANE)/views/ilkn_lane.lef $(LANE)/views/ilkn_lane_slow.lib &: $(LANE)/views/ilkn_lane.inputs
	VIEW_CORNER=slow $(call openroad_stage,flow/ilkn_tx/views.tcl)

$(LANE)/views/ilkn_lane_typical.lib $(LANE)/views/ilkn_lane_fast.lib: $(LANE)/views/ilkn_lane_%.lib: $(LANE)/views/ilkn_lane.inputs
	VIEW_CORNER=$* $(call openroad_stage,flow/ilkn_tx/views.tcl)

# top floorplan, grid, placement and global route
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(TOP_VIEWS) $(TOP_TCL) flow/scan.tcl flow/ilkn_tx/floorplan.tcl \
    constraints/ilkn_tx.func.sdc FORCE
	$(call hash_inputs)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call openroad_stage,flow/ilkn_tx/floorplan.tcl)

$(TOP)/3_grid.inputs: $(TOP)/2_floorplan.odb flow/kit.tcl flow/ilkn_tx/grid.tcl FORCE
	$(call hash_inputs)

$(TOP)/3_grid.odb: $(TOP)/3_grid.inputs
	$(call openroad_stage,flow/ilkn_tx/grid.tcl)

$(TOP)/4_place.inputs: $(TOP)/3_grid.odb $(TOP_VIEWS) $(TOP_TCL) flow/scan.tcl flow/ilkn_lane/report.tcl flow/ilkn_tx/report.tcl \
    flow/ilkn_tx/place.tcl constraints/ilkn_tx.func.sdc FORCE
	$(call hash_inputs)

$(TOP)/4_place.odb: $(TOP)/4_place.inputs
	$(call openroad_stage,flow/ilkn_tx/place.tcl)

# clock tree
# the tree and setup repair run at the slow corner, and hold repair follows in sessions of its own
TOP_REPORT := $(TOP_TCL) flow/ilkn_lane/report.tcl flow/ilkn_tx/report.tcl constraints/ilkn_tx.func.sdc

$(TOP)/5_1_cts.inputs: $(TOP)/4_place.odb $(TOP_VIEWS) $(TOP_REPORT) flow/ilkn_tx/skew.tcl flow/ilkn_tx/cts.tcl FORCE
	$(call hash_inputs)

$(TOP)/5_1_cts.odb: $(TOP)/5_1_cts.inputs
	$(call openroad_stage,flow/ilkn_tx/cts.tcl)

# hold repair in three sessions: functional mode at the fast corner, then shift mode at the fast and the slow
# corner, since the shift constraints put every register on scan_clk through the bypass multiplexers
$(TOP)/5_2_hold.inputs: $(TOP)/5_1_cts.odb $(TOP_VIEWS) $(TOP_REPORT) constraints/ilkn_tx.shift.sdc flow/ilkn_tx/hold.tcl FORCE
	$(call hash_inputs)

$(TOP)/5_2_hold.odb: $(TOP)/5_2_hold.inputs
	HOLD_CORNER=fast HOLD_MODE=func HOLD_INPUT=$(TOP)/5_1_cts.odb HOLD_OUTPUT=$@ \
	  $(call openroad_stage,flow/ilkn_tx/hold.tcl)

$(TOP)/5_3_hold.inputs: $(TOP)/5_2_hold.odb $(TOP_VIEWS) $(TOP_REPORT) constraints/ilkn_tx.shift.sdc flow/ilkn_tx/hold.tcl FORCE
	$(call hash_inputs)

$(TOP)/5_3_hold.odb: $(TOP)/5_3_hold.inputs
	HOLD_CORNER=fast HOLD_MODE=shift HOLD_BALANCE=1 HOLD_INPUT=$(TOP)/5_2_hold.odb HOLD_OUTPUT=$@ \
	  $(call openroad_stage,flow/ilkn_tx/hold.tcl)

$(TOP)/5_cts.inputs: $(TOP)/5_3_hold.odb $(TOP_VIEWS) $(TOP_REPORT) constraints/ilkn_tx.shift.sdc flow/ilkn_tx/hold.tcl FORCE
	$(call hash_inputs)

$(TOP)/5_cts.odb: $(TOP)/5_cts.inputs
	HOLD_CORNER=slow HOLD_MODE=shift HOLD_INPUT=$(TOP)/5_3_hold.odb HOLD_OUTPUT=$@ \
	  $(call openroad_stage,flow/ilkn_tx/hold.tcl)

# routing
# the global route stage balances the clock branches and repairs the slow corner, and draws the placement and
# congestion pictures in an offscreen GUI session; the detailed route stage repairs hold at the fast corner first
$(TOP)/6_1_global_route.inputs: $(TOP)/5_cts.odb $(TOP_VIEWS) $(TOP_REPORT) flow/ilkn_tx/layers.tcl flow/ilkn_tx/skew.tcl flow/ilkn_tx/route.tcl \
    flow/ilkn_tx/images.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_1_global_route.odb: $(TOP)/6_1_global_route.inputs
	QT_QPA_PLATFORM=offscreen $(call openroad_stage,flow/ilkn_tx/route.tcl)

# shift-mode hold on the global route's wires, since the global route stage moves the mean arrival that the shift
# port budgets count from: the slow corner first, where the pass-through rank's delay chain is set again, then
# the fast corner
$(TOP)/6_2_hold.inputs: $(TOP)/6_1_global_route.odb $(TOP_VIEWS) $(TOP_REPORT) constraints/ilkn_tx.shift.sdc \
    flow/ilkn_tx/layers.tcl flow/ilkn_tx/hold.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_2_hold.odb: $(TOP)/6_2_hold.inputs
	HOLD_CORNER=slow HOLD_MODE=shift HOLD_BALANCE=1 HOLD_ROUTED=1 HOLD_INPUT=$(TOP)/6_1_global_route.odb HOLD_OUTPUT=$@ \
	  $(call openroad_stage,flow/ilkn_tx/hold.tcl)

$(TOP)/6_3_hold.inputs: $(TOP)/6_2_hold.odb $(TOP_VIEWS) $(TOP_REPORT) constraints/ilkn_tx.shift.sdc \
    flow/ilkn_tx/layers.tcl flow/ilkn_tx/hold.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_3_hold.odb: $(TOP)/6_3_hold.inputs
	HOLD_CORNER=fast HOLD_MODE=shift HOLD_ROUTED=1 HOLD_INPUT=$(TOP)/6_2_hold.odb HOLD_OUTPUT=$@ \
	  $(call openroad_stage,flow/ilkn_tx/hold.tcl)

$(TOP)/6_route.inputs: $(TOP)/6_3_hold.odb $(TOP_VIEWS) $(TOP_REPORT) flow/ilkn_tx/layers.tcl flow/ilkn_tx/detail.tcl FORCE
	$(call hash_inputs)

# detailed routing is most of the build, and runs on a fixed thread count of its own
$(TOP)/6_route.odb: $(TOP)/6_route.inputs
	$(OPENROAD) -no_init -exit -threads $(ROUTE_CORES) flow/ilkn_tx/detail.tcl 2>&1 | tee $(@D)/logs/$(basename $(@F)).log

# setup ECO on the routed wires, by threshold swaps, and the clk_div2 balance buffers, whose nets alone are routed
$(TOP)/6_eco.inputs: $(TOP)/6_route.odb $(TOP_VIEWS) $(TOP_TCL) flow/ilkn_lane/report.tcl constraints/ilkn_tx.func.sdc \
    flow/ilkn_tx/layers.tcl flow/ilkn_tx/eco.tcl flow/ilkn_tx/eco_apply.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_eco.odb: $(TOP)/6_eco.inputs
	$(call openroad_stage,flow/ilkn_tx/eco.tcl)
	$(OPENROAD) -no_init -exit -threads $(ROUTE_CORES) flow/ilkn_tx/eco_apply.tcl 2>&1 | tee $(@D)/logs/6_eco_apply.log

# hold and slew ECO on the routed wires: one session a mode and corner lists the hold endpoints under the
# margin, the first of them extracting, and a last session inserts the buffers, repairs slew and routes the
# changes
FIX_LISTS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(TOP)/6_fix_$(mode)_$(corner).list))

$(TOP)/6_fix.inputs: $(TOP)/6_eco.odb $(TOP_VIEWS) $(TOP_TCL) constraints/ilkn_tx.func.sdc constraints/ilkn_tx.shift.sdc \
    flow/ilkn_tx/layers.tcl flow/ilkn_tx/fix_find.tcl flow/ilkn_tx/fix_apply.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_fix.odb: $(TOP)/6_fix.inputs
	rm -f $(TOP)/6_fix_*.list $(TOP)/6_fix_clock_pins.txt
	FIX_EXTRACT=1 FIX_MODE=func FIX_CORNER=slow FIX_LIST=$(TOP)/6_fix_func_slow.list $(OPENROAD) -no_init -exit \
	  -threads $(NUM_CORES) flow/ilkn_tx/fix_find.tcl 2>&1 | tee $(@D)/logs/6_fix_func_slow.log
	for mode in func shift; do for corner in slow typical fast; do \
	  if [ $$mode-$$corner != func-slow ]; then \
	    FIX_MODE=$$mode FIX_CORNER=$$corner FIX_LIST=$(TOP)/6_fix_$${mode}_$$corner.list $(OPENROAD) -no_init -exit \
	      -threads $(NUM_CORES) flow/ilkn_tx/fix_find.tcl > $(@D)/logs/6_fix_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep "^hold endpoints" $(@D)/logs/6_fix_$${mode}_$$corner.log; \
	  fi; done; done
	$(OPENROAD) -no_init -exit -threads $(ROUTE_CORES) flow/ilkn_tx/fix_apply.tcl 2>&1 | tee $(@D)/logs/6_fix_apply.log

# late setup ECO by LVT swaps on the fix stage's wires, with the hold through the swapped cells checked at FF in
# both modes
$(TOP)/6_swap.inputs: $(TOP)/6_fix.odb $(TOP_VIEWS) $(TOP_TCL) constraints/ilkn_tx.func.sdc constraints/ilkn_tx.shift.sdc \
    flow/ilkn_tx/swap_find.tcl flow/ilkn_tx/swap_apply.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_swap.odb: $(TOP)/6_swap.inputs
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/ilkn_tx/swap_find.tcl 2>&1 | tee $(@D)/logs/6_swap_find.log
	SWAP_MODE=shift $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/ilkn_tx/swap_apply.tcl 2>&1 | \
	  tee $(@D)/logs/6_swap_shift.log
	SWAP_MODE=func SWAP_OUTPUT=$@ $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/ilkn_tx/swap_apply.tcl 2>&1 | \
	  tee $(@D)/logs/6_swap_func.log

# supply ECO: via stacks down to the rails under the M5 straps' ends, and a list of the signal nets beside them
$(TOP)/6_rails.inputs: $(TOP)/6_swap.odb flow/ilkn_tx/rails.py FORCE
	$(call hash_inputs)

$(TOP)/6_rails.odb $(TOP)/6_rails.nets &: $(TOP)/6_rails.inputs
	$(OPENROAD) -python -no_init -exit flow/ilkn_tx/rails.py $(TOP)/6_swap.odb $(TOP)/6_rails.odb $(TOP)/6_rails.nets 2>&1 | \
	  tee $(@D)/logs/6_rails.log

# scan chain ECO: each top chain's last leaf register moves behind the divider registers at its tail, with hold
# buffers counted at SS and FF; the routing session also routes the nets that the supply ECO listed, and the
# routed result is timed in both modes at FF and in functional mode at SS
CHAIN_LISTS := $(TOP)/6_chain_slow.list $(TOP)/6_chain_fast.list

$(TOP)/6_chain.inputs: $(TOP)/6_rails.odb $(TOP)/6_rails.nets $(TOP_VIEWS) $(TOP_TCL) \
    constraints/ilkn_tx.func.sdc constraints/ilkn_tx.shift.sdc flow/ilkn_tx/layers.tcl flow/ilkn_tx/chain.tcl \
    flow/ilkn_tx/chain_find.tcl flow/ilkn_tx/chain_apply.tcl flow/ilkn_tx/chain_check.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_chain.odb: $(TOP)/6_chain.inputs
	rm -f $(CHAIN_LISTS)
	for corner in slow fast; do \
	  CHAIN_CORNER=$$corner CHAIN_LIST=$(TOP)/6_chain_$$corner.list $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	    flow/ilkn_tx/chain_find.tcl > $(@D)/logs/6_chain_find_$$corner.log 2>&1 || exit 1; \
	  grep "^chain" $(@D)/logs/6_chain_find_$$corner.log | tail -2; \
	done
	$(OPENROAD) -no_init -exit -threads $(ROUTE_CORES) flow/ilkn_tx/chain_apply.tcl 2>&1 | tee $(@D)/logs/6_chain_apply.log
	CHAIN_EXTRACT=1 CHAIN_MODE=func CHAIN_CORNER=fast $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  flow/ilkn_tx/chain_check.tcl 2>&1 | tee $(@D)/logs/6_chain_func_fast.log
	CHAIN_MODE=shift CHAIN_CORNER=fast $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  flow/ilkn_tx/chain_check.tcl 2>&1 | tee $(@D)/logs/6_chain_shift_fast.log
	CHAIN_MODE=func CHAIN_CORNER=slow $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  flow/ilkn_tx/chain_check.tcl 2>&1 | tee $(@D)/logs/6_chain_func_slow.log

# fill, stream with the lanes' GDS, and extraction
$(TOP)/6_final.inputs: $(TOP)/6_chain.odb $(TOP_VIEWS) $(LANE)/6_final.gds $(TOP_REPORT) flow/ilkn_tx/finish.tcl FORCE
	$(call hash_inputs)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.gds $(TOP)/6_final.spef &: $(TOP)/6_final.inputs
	QT_QPA_PLATFORM=offscreen $(call openroad_stage,flow/ilkn_tx/finish.tcl)

# extracted timing, one corner a session
$(TOP)/logs/6_timing_%.log: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_REPORT) flow/ilkn_tx/timing.tcl
	TIMING_CORNER=$* $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/ilkn_tx/timing.tcl 2>&1 | tee $@

# the README's picture of the regions, from the clock tree stage, where the clocking cells stand at the root
.PHONY: top-regions
top-regions: $(TOP)/5_cts.odb flow/ilkn_tx/regions.tcl
	@mkdir -p build/regions
	REGIONS_DATABASE=$(TOP)/5_cts.odb REGIONS_IMAGE=build/regions/ilkn_tx_regions.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/ilkn_tx/regions.tcl
	cp build/regions/ilkn_tx_regions.png runs/ilkn_tx_regions.png
