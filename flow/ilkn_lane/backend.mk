.PHONY: lane-cts lane-route lane-finish lane-timing

LANE_REPORT := flow/kit.tcl flow/ilkn_lane/report.tcl constraints/ilkn_lane.func.sdc

lane-cts: $(LANE)/5_cts.odb
lane-route: $(LANE)/6_route.odb
lane-finish: $(LANE)/6_final.gds
lane-timing: $(LANE)/logs/6_timing_slow.log $(LANE)/logs/6_timing_fast.log

# clock tree
# the tree and setup repair run at the slow corner, hold repair in a session of its own at the fast corner
$(LANE)/5_1_cts.inputs: $(LANE)/4_place.odb $(LANE_REPORT) flow/ilkn_lane/cts.tcl FORCE
	$(call hash_inputs)

$(LANE)/5_1_cts.odb: $(LANE)/5_1_cts.inputs
	$(call openroad_stage,flow/ilkn_lane/cts.tcl)

$(LANE)/5_cts.inputs: $(LANE)/5_1_cts.odb $(LANE_REPORT) flow/ilkn_lane/hold.tcl FORCE
	$(call hash_inputs)

$(LANE)/5_cts.odb: $(LANE)/5_cts.inputs
	$(call openroad_stage,flow/ilkn_lane/hold.tcl)

# routing
$(LANE)/6_route.inputs: $(LANE)/5_cts.odb $(LANE_REPORT) flow/ilkn_lane/route.tcl FORCE
	$(call hash_inputs)

$(LANE)/6_route.odb: $(LANE)/6_route.inputs
	$(call openroad_stage,flow/ilkn_lane/route.tcl)

# fill, stream and extraction
# the picture is drawn in an offscreen GUI session
$(LANE)/6_final.inputs: $(LANE)/6_route.odb $(LANE_REPORT) flow/ilkn_lane/finish.tcl FORCE
	$(call hash_inputs)

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.gds $(LANE)/6_final.spef &: $(LANE)/6_final.inputs
	QT_QPA_PLATFORM=offscreen $(call openroad_stage,flow/ilkn_lane/finish.tcl)

# extracted timing, one corner a session
$(LANE)/logs/6_timing_%.log: $(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_REPORT) flow/ilkn_lane/timing.tcl
	TIMING_CORNER=$* $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/ilkn_lane/timing.tcl 2>&1 | tee $@
