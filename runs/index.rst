Runs
====

Each row is a run that decided something. Slack is setup at the slow corner
(SS, 5% derate, 3% uncertainty) and hold at the fast corner (FF). Area is the
standard cell area placed, taps aside.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 12 10 10 10 8 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Lane trial placement
     - ilkn_lane
     - global placement
     - +262 ps
     - 0
     - not timed
     - not routed
     - not run
     - 4,452
   * - Lane clock tree and routing
     - ilkn_lane
     - detailed route
     - +191.5 ps
     - 0
     - +7 ps
     - 0
     - 0
     - 4,576
   * - Channel count from the first synthesis
     - ilkn_tx
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 5,094 to 5,878
   * - Top trial placement and global route
     - ilkn_tx
     - global route
     - -79.2 ps
     - -105.9 ps
     - not timed
     - 0
     - not run
     - 6,508

   * - Lane build to GDS and its sign-off run
     - ilkn_lane
     - GDS, SIGNOFF PASS
     - +192.3 ps
     - 0
     - +8.7 ps (SS), +10.2 ps (FF)
     - 0
     - 0
     - 4,593
   * - Top clock tree and routing
     - ilkn_tx
     - GDS
     - +29.1 ps
     - 0
     - -35.4 ps (SS), -25.3 ps (FF)
     - 0
     - 0
     - 6,518
   * - Top route and sign-off, second pass
     - ilkn_tx
     - GDS, SIGNOFF FAIL
     - -1.0 ps (scan output port)
     - -1.0 ps
     - -4.9 ps (FF), -50.8 ps (shift, SS)
     - 0
     - 236 markers of one rule in 185 of 924 windows
     - 6,995
   * - Top rebuild and sign-off, third pass (lane rebuilt)
     - ilkn_lane
     - GDS, SIGNOFF PASS
     - +192.3 ps
     - 0
     - +8.7 ps (SS)
     - 0
     - 0
     - 4,593
   * - Top rebuild and sign-off, third pass
     - ilkn_tx
     - detailed route, not converged
     - +4.7 ps (global route)
     - 0
     - +10.7 ps (SS, global route)
     - 0
     - 57 (detailed router), 56 at the lanes' north edge
     - not measured
   * - Top route and sign-off, fourth pass
     - ilkn_tx
     - GDS, SIGNOFF FAIL
     - +42.0 ps
     - 0
     - +4.1 ps (SS), -8.1 ps (shift, FF)
     - 0
     - 32,786 markers of 7 rules in 185 of 924 windows, 49,057 in the routing check (router patches dropped by the ECO stage); 0 (detailed router)
     - 6,937
   * - Top route and sign-off, fifth pass
     - ilkn_tx
     - GDS; single checks only, no full sign-off run
     - +29.5 ps
     - 0
     - -7.7 ps (SS), -1.3 ps (FF), -7.8 ps (shift, FF)
     - 0
     - 0 judged markers in 185 of 924 windows, 0 in the routing check; 0 (detailed router)
     - 6,979
   * - Clean rebuild and full sign-off, fifth pass
     - both
     - GDS at both levels; lane SIGNOFF PASS, top SIGNOFF OPEN
     - +29.5 ps
     - 0
     - -7.7 ps (SS), -1.3 ps (FF), -7.8 ps (shift, FF)
     - 0
     - 0 judged markers in 185 of 924 windows, 0 in the routing check; 0 (detailed router)
     - 6,979
   * - Commit 1383e2a rebuilt to global route, for the sixth pass's comparison
     - ilkn_tx
     - global route
     - +9.4 ps (global route)
     - 0
     - +24.4 ps (SS, global route)
     - 0
     - not routed
     - 6,928 (global route)
   * - Top sixth pass
     - ilkn_tx
     - detailed route, stopped in its third iteration at landing
     - +22.2 ps (global route)
     - 0
     - +23.2 ps (SS, global route)
     - 0
     - 27,501 and 7,735 after the detailed router's first two iterations
     - 6,828 (global route)
   * - Top seventh pass
     - ilkn_tx
     - GDS, after the setup ECO and the hold and slew ECO stage
     - +28.9 ps (finishing stage, extracted)
     - 0
     - no endpoint under +5 ps (extracted, both modes, every corner)
     - 0
     - 0 (detailed router)
     - 6,883 (global route)
   * - Top ECO rerun on the seventh pass
     - ilkn_tx
     - GDS and full sign-off, SIGNOFF PASS
     - +25.2 ps (sign-off)
     - 0
     - +5.4 ps (sign-off)
     - 0
     - 0 (sign-off drc)
     - 6,992 (sign-off cell area)
   * - Top clk_div2 balance ECO
     - ilkn_tx
     - GDS and full sign-off, SIGNOFF PASS
     - +14.4 ps (sign-off)
     - 0
     - +3.3 ps (sign-off)
     - 0
     - 0 (sign-off drc)
     - 6,986 (sign-off cell area)
   * - Release 1.0, make signoff from a clean checkout
     - both
     - GDS and full sign-off of both levels, SIGNOFF PASS
     - +14.4 ps top, +192.3 ps lane (sign-off)
     - 0
     - +3.3 ps top, +8.7 ps lane (sign-off)
     - 0
     - 0 (sign-off drc)
     - 6,986 top, 4,593 lane (sign-off cell area)
   * - Top clock pins far from their leaf (release run's database)
     - ilkn_tx
     - GDS and sign-off, SIGNOFF FAIL (slew 0.1 ps over at one pin); flat timing passes, clk_div4 74.1 ps
     - +14.5 ps (sign-off)
     - 0
     - +4.7 ps (shift, FF, sign-off)
     - 0
     - 0 (sign-off drc)
     - 6,987 (sign-off cell area)
   * - Top port wires, from the clock tree stage (release run's placement)
     - ilkn_tx
     - GDS and sign-off, SIGNOFF PASS; flat timing and the checks of make signoff pass, the top model check fails at 5 pass_out bounds
     - +0.8 ps (sign-off)
     - 0
     - +4.8 ps (shift, FF, sign-off)
     - 0
     - 0 (sign-off drc)
     - 6,980 (sign-off cell area)
   * - Short rst_n pulses, make signoff, first and second attempts
     - ilkn_tx
     - global route, stopped (RSZ-3017, then signal 8 in insert_buffer)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
   * - Short rst_n pulses, make signoff, third attempt
     - ilkn_lane
     - GDS, SIGNOFF PASS, 28 checks
     - +192.3 ps (sign-off)
     - 0
     - +8.7 ps (func, SS, sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,593 (sign-off cell area)
   * - Short rst_n pulses, make signoff, third attempt
     - ilkn_tx
     - detailed route, 1 h 26 min; stopped in the setup ECO stage
     - +26.9 ps (global route)
     - 0
     - not timed at FF
     - 0
     - 0 (detailed router)
     - not measured
   * - Short rst_n pulses, make signoff, fourth attempt
     - ilkn_tx
     - top sign-off, stopped in its DRC after the slack check failed
     - -3.9 ps (sign-off, func, SS)
     - -3.9 ps
     - +6.1 ps (timing stage, FF)
     - 0
     - 0 (detailed router)
     - not measured
   * - Short rst_n pulses, make signoff, fifth attempt
     - ilkn_lane
     - GDS, SIGNOFF PASS, 27 checks
     - +192.3 ps (sign-off)
     - 0
     - +8.7 ps (func, SS, sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,593 (sign-off cell area)
   * - Short rst_n pulses, make signoff, fifth attempt
     - ilkn_tx
     - GDS, SIGNOFF FAIL (clocks: port skew of core_clk; ir: VSS 2.21%)
     - +8.0 ps (sign-off, func, SS)
     - 0
     - +4.7 ps (shift, FF, sign-off)
     - 0
     - 0 (detailed router)
     - 7,025 (sign-off cell area)
   * - Scan chain tail, ground rail and lane-pin swaps, make signoff and top sign-off again
     - ilkn_tx
     - GDS, SIGNOFF PASS (top sign-off run again without the stale pending rows)
     - +8.1 ps (sign-off, func, SS)
     - 0
     - +4.5 ps (shift, FF, sign-off)
     - 0
     - 0 (detailed router and sign-off drc)
     - 7,026 (sign-off cell area)
   * - AXI input hold buffers, timing sessions on the stage databases
     - ilkn_tx
     - timing only: the hold sessions replayed up to their repair, and the final database
     - +8.1 ps (func, SS)
     - 0
     - +32.5 ps (shift, FF, AXI inputs)
     - not routed again
     - not run
     - not measured
   * - Release run with the ECO stages, first part
     - ilkn_lane
     - GDS, SIGNOFF PASS under the release bars, 27 checks
     - +192.3 ps (sign-off)
     - 0
     - +8.7 ps (func, SS, sign-off)
     - 0
     - 0 (sign-off drc)
     - 4,593 (sign-off cell area)
   * - Release run with the ECO stages, first part
     - ilkn_tx
     - setup ECO; stopped in the hold and slew ECO stage
     - as in the ECO run (equal stage databases)
     - not timed
     - not timed
     - 0
     - 0 (detailed router)
     - not measured

Records: *Release run with the ECO stages, first part*, *AXI input hold buffers*, *Scan chain tail, first-row ground rail and lane-pin swaps*, *Short rst_n pulses and the rebuild from a clean checkout*, *Top port wires and the timing models*, *Top clock pins far from their leaf, setup ECO stage*, *Release 1.0*, *Top clk_div2 balance ECO*, *Top ECO rerun on the seventh pass*, *Top seventh pass*, *Top sixth pass*, *Hold buffers by clock, sixth pass*, *Hold on scan paths, sixth pass*, *Pin slew, sixth pass*, *Clock skew of the top's clk_div4, sixth pass*, *Bottom strip of the top's grid, sixth pass*, *Hand-off views and their checks*, *Clean rebuild and full sign-off, fifth pass*, *Lane build to GDS and its sign-off run*, *Top route and sign-off,
fifth pass*, *Top route and sign-off, fourth pass*, *Top rebuild and sign-off, third pass*, *Top route and sign-off, second pass*, *Top clock tree and routing*, *Flat timing and clock figures across the hierarchy*, *Mutant
survivors*, *Lane trial placement*, *Lane clock tree and routing*, *Channel
count from the first synthesis*, *Top trial placement and global route*,
*Own checks on bad inputs*. The lane's WNS after routing is the one timed at
global route; its DRC figure is the detailed router's own count. The lane's final
figures are sign-off's (extracted parasitics, all corners); the top's are the
finishing stage's, with extracted parasitics, except the fifth pass's, which
are sign-off's.
``signoff.csv`` holds the figures that sign-off recorded for both levels. The sixth and seventh passes'
areas are the global route stage's cell area less the four lanes and twelve SRAMs.
Pictures: ``ilkn_tx_regions.png`` (top's regions at the sixth pass's clock tree stage), ``ilkn_lane_routed.png`` (routed lane), ``ilkn_tx_routed.png``
(routed top after the scan chain and ground rail ECOs), ``ilkn_lane_place.png``
(lane at placement), ``ilkn_tx_cts.png`` and ``ilkn_tx_cts_congestion.png``
(top after its clock tree and global route), ``ilkn_tx_place.png`` and
``ilkn_tx_congestion.png`` (top trial after global route),
``ilkn_tx_third_gr.png`` and ``ilkn_tx_third_congestion.png`` (top of the
third pass after its global route).
