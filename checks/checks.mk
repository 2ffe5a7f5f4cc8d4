.PHONY: four-state floorplan-check-lane floorplan-check-top floorplan-check-lane-routed floorplan-check-top-routed \
  cell-share-lane cell-share-top channels

CHECK_OPENROAD = $(OPENROAD) -no_init -exit -threads 4

four-state:
	checks/four_state.sh

floorplan-check-lane: $(LANE)/4_place.odb
	@mkdir -p build/checks
	LEVEL=ilkn_lane DATABASE=$< $(CHECK_OPENROAD) checks/floorplan_check.tcl | tee build/checks/floorplan_ilkn_lane.log

floorplan-check-top: $(TOP)/4_place.odb
	@mkdir -p build/checks
	LEVEL=ilkn_tx DATABASE=$< $(CHECK_OPENROAD) checks/floorplan_check.tcl | tee build/checks/floorplan_ilkn_tx.log

# the routed databases add the check of every wire's layer
floorplan-check-lane-routed: $(LANE)/6_route.odb
	@mkdir -p build/checks
	LEVEL=ilkn_lane DATABASE=$< ROUTED=1 $(CHECK_OPENROAD) checks/floorplan_check.tcl \
	  | tee build/checks/floorplan_ilkn_lane_routed.log

floorplan-check-top-routed: $(TOP)/6_route.odb
	@mkdir -p build/checks
	LEVEL=ilkn_tx DATABASE=$< ROUTED=1 $(CHECK_OPENROAD) checks/floorplan_check.tcl \
	  | tee build/checks/floorplan_ilkn_tx_routed.log

cell-share-lane: $(LANE)/4_place.odb
	@mkdir -p build/checks
	LEVEL=ilkn_lane DATABASE=$< $(CHECK_OPENROAD) checks/cell_share.tcl | tee build/checks/cell_share_ilkn_lane.log

cell-share-top: $(TOP)/4_place.odb
	@mkdir -p build/checks
	LEVEL=ilkn_tx DATABASE=$< $(CHECK_OPENROAD) checks/cell_share.tcl | tee build/checks/cell_share_ilkn_tx.log

channels: $(TOP)/4_place.odb
	@mkdir -p build/checks
	DATABASE=$< $(CHECK_OPENROAD) checks/channels.tcl | tee build/checks/channels.log

# scan shift
# every chain of a level is shifted on the netlist of its database, the top's together with the lane's
.PHONY: scan-shift scan-shift-lane scan-shift-top
SCAN_LANE_ODB ?= $(LANE)/4_place.odb
SCAN_TOP_ODB ?= $(TOP)/4_place.odb

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(SCAN_LANE_ODB)
	checks/scan_shift.sh ilkn_lane $<

scan-shift-top: $(SCAN_TOP_ODB) $(SCAN_LANE_ODB)
	checks/scan_shift.sh ilkn_tx $^

# checks across both levels
# each reads the levels' signoff outputs, so the lane and the top must have been signed off first
.PHONY: flat-timing ir-sum utilization-lane utilization-top
LANE_SIGNOFF ?= build/signoff/ilkn_lane
TOP_SIGNOFF ?= build/signoff/ilkn_tx

flat-timing:
	@mkdir -p build/checks
	checks/flat_timing.sh $(LANE_SIGNOFF) $(TOP_SIGNOFF) | tee build/checks/flat_timing.log

ir-sum:
	@mkdir -p build/checks
	python3 checks/ir_sum.py $(LANE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json | tee build/checks/ir_sum.log

utilization-lane:
	@mkdir -p build/checks
	LEVEL=ilkn_lane DATABASE=$(LANE)/6_final.odb $(CHECK_OPENROAD) checks/utilization.tcl \
	  | tee build/checks/utilization_ilkn_lane.log

utilization-top:
	@mkdir -p build/checks
	LEVEL=ilkn_tx DATABASE=$(TOP)/6_final.odb $(CHECK_OPENROAD) checks/utilization.tcl \
	  | tee build/checks/utilization_ilkn_tx.log
