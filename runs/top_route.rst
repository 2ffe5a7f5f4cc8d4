Top clock tree and routing
==========================

The top was rebuilt from its synthesis (RTL of commit 0165cfb, 16 channels)
with the routed lane's views and taken through the new stages
``flow/ilkn_tx/cts.tcl``, ``hold.tcl``, ``route.tcl`` and ``finish.tcl`` on
eight threads (``make top-timing``). The floorplan gave a die of
416.23 x 217.62 um, 1.08 um lower than the trial's, because the synchronous
reset of the AXI register contents (commit 0165cfb) made the top's cells
smaller.

Clock tree
----------

Six tree runs decided the structure. Each finding and its fix went into the
next run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Finding
     - Fix
   * - The lane's clock pin loaded the tree with 302 fF and arrived at
       1,400 ps, because the view had been written from the lane's placement
       with ideal clocks.
     - Views written from the routed lane with propagated clocks: the pin
       now loads 2.1 fF, and the view gives a clock tree path of 294 ps.
   * - The tree builder moved each bypass multiplexer and branch buffer to
       the centre of its sinks, up to 170 um from the divider. The clk_div2
       multiplexer then drove 47 fF with a 298 ps slew.
     - The root cells are placed back beside the divider after the tree,
       and each divided clock gets a strong buffer beside its multiplexer.
   * - The clk_div2 divider flop also drove the phase count to the lanes
       (synthesis had merged the two), 20 fF and 128 ps clock-to-output.
     - Those loads moved behind a buffer of their own.
   * - The tree builder took the four lane pins through four levels to
       318 ps.
     - An H-tree of two buffers, one between each pair of lanes: 208 ps.
   * - The scan input wires of the lane chains, about 400 um from the
       north-west corner, were left unbuffered (1,125 ps slew), because setup
       repair removed the repeaters that design repair had put in.
     - repair_design with a maximum wire length of 250 um, and setup repair
       that keeps buffers.

The divided trees then arrived at 557 ps (clk_div2) and 613 ps (clk_div4)
means, and the lanes' registers at 517 ps (pin arrival plus the view's
insertion with the 5% derate). The delay chains brought the lanes' registers,
the top's core_clk registers and clk_div2 to the 580 ps cap: three buffers
ahead of the lane H-tree, 16 on the top's core_clk root and one on clk_div2.

::

   delay buffers: lanes 3, core_clk 16
   lane registers at 571.9 ps
   slow core_clk  sinks   116  insertion min  111.5 mean  570.0 max  611.0 ps  skew 499.5 ps
   slow clk_div2  sinks   157  insertion min  560.4 mean  564.8 max  570.3 ps  skew   9.8 ps
   slow clk_div4  sinks  3549  insertion min  579.4 mean  601.6 max  655.0 ps  skew  75.6 ps

The core_clk minimum of 111.5 ps belongs to the two phase flops of the top
divider, which sit on the divider's own early branch; the reported core_clk
skew includes them. After the design and timing repairs the top's core_clk
registers read 615.5 ps mean and 658.8 ps max, over the 595 ps block target.
The latest are the lane port registers beside lane 0: their leaf buffer
drives 17 sinks spread along the lane's edge, and the last wire arrives with
a 130 ps slew (``u_lane_ports0/pull[1]`` at 661.9 ps with hold buffers in
place). The 116 top core_clk registers are spread over the whole width of
the die, and the tree builder's clusters for them are too wide. This is
listed in the pending list as a miss. Hold repair at the fast corner alone found 2,096
endpoints under the 15 ps margin (worst -63.8 ps), inserted 3,741 buffers and
ended at +15 ps. Where those buffers went was not analysed.

Global route
------------

The first global route, with a 25% reserve on every layer, did not converge.
A diagnostic run that allowed congestion ended with 52 overflowing gcells,
each one track over, all on M2, M4 and M6 along two vertical lines at
x = 175 um and x = 204 um, the edges of the pass-through rank column, where
the pass-through bus and the SRAM read data cross the rank:

::

   M2             1314566        647592           49.26%             1 /  0 / 13
   M4             1283656        469935           36.61%             1 /  0 / 17
   M6              941526        283494           30.11%             1 /  0 / 21
   Total          7417399       1856519           25.03%             4 /  0 / 52

The buses run straight on M4 and M6 and need less reserve than the local
layers, so the reserve on M4 to M7 went down to 15%. The next route had no
overflow:

::

   M4             1431594        486418           33.98%             0 /  0 /  0
   M6             1083446        312473           28.84%             0 /  0 /  0
   Total          7999226       1806296           22.58%             0 /  0 /  0

The route stage counts the nets whose M4 and M6 guides cross a vertical line
through each SRAM, against the tracks of the strip. The worst cut, at the
west edge of the rank column, uses 67% of the M4 tracks and 56% of the M6
tracks:

::

   cut at x  174.82 um: M4  1148 nets of  1707 tracks, M6  1013 nets of  1805 tracks
   cut at x  183.46 um: M4  1105 nets of  1707 tracks, M6   973 nets of  1805 tracks
   cut at x  200.74 um: M4  1033 nets of  1707 tracks, M6   967 nets of  1805 tracks

That route's estimate missed setup by 47.3 ps on the lane 3 scan inputs and
by 32.3 ps on the scan input of a divider phase flop, whose clock is the
divider's early branch. Setup repair on the global route's wires, with the
moved cells routed again, brought core_clk to +4.2 ps, and detailed routing
started from there.

Detailed route and GDS
----------------------

Detailed routing took 111 minutes on eight threads and ended with no
violation after eight iterations. The first iterations left mostly M2
end-of-line keep-out and spacing markers (2,289 and 564 after the third), in
the dense middle of the strip:

::

   violations by iteration: 23292 5773 4863 441 48 10 10 0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 1045796 um.

The finishing stage filled the rows, streamed the GDS with the four lanes'
GDS merged (the SRAM abstract has no layout and stays an empty cell) and
extracted the parasitics. Its timing at SS with the extracted wires:

::

   slow core_clk  sinks   116  insertion min   97.5 mean  602.5 max  652.5 ps  skew 555.0 ps
   slow clk_div2  sinks   157  insertion min  493.2 mean  498.4 max  505.6 ps  skew  12.4 ps
   slow clk_div4  sinks  3549  insertion min  546.0 mean  569.8 max  622.8 ps  skew  76.8 ps
   slow core_clk  setup wns     29.1 ps  tns        0.0 ps  failing     0
   slow core_clk  hold  wns    -32.1 ps  tns      -70.0 ps  failing     4
   slow clk_div4  hold  wns      3.1 ps  tns        0.0 ps  failing     0
   slow cl_clk    hold  wns    -35.4 ps  tns      -69.0 ps  failing     2

At FF (``logs/6_timing_fast.log``, a session of its own):

::

   fast core_clk  setup wns    249.2 ps  tns        0.0 ps  failing     0
   fast core_clk  hold  wns    -25.3 ps  tns     -100.1 ps  failing    10
   fast clk_div4  hold  wns    -10.7 ps  tns      -11.7 ps  failing     2

Setup is met on every clock at both corners. Hold misses at SS on four
core_clk endpoints (32.1 ps, among them the scan input of a sequencer flop
and the lane 3 configuration registers, which clk_div2 registers launch)
and on two cl_clk outputs, ``cl_ready`` and ``cl_credit_chan[1]`` (35.4 ps),
and at FF on ten core_clk and two clk_div4 endpoints. After routing the
clk_div2 registers arrive at 498 ps and the top's core_clk registers at
603 ps (means), so the crossing between them reads 154 ps against the 100 ps
target; the balance made at the clock tree stage (565 and 570 ps) did not
survive repair and routing. The hold repair ran at FF on the
placement estimate, and the routed clock and data wires moved these paths
after it. They are left for a hold ECO on the routed database, which was not
written in this run.

On the same estimate the PMA ports meet their budget. The latest PMA bit
leaves lane 3 at 719 ps and the port at 764 ps after the core_clk port's
edge, against a required time of 1,222 ps (the mean core_clk register arrival
of the top, 639 ps at that endpoint's reference, plus the period, less
330 ps and the uncertainty), so setup has +457.7 ps and hold +73.6 ps at SS.
The lane 3 scan outputs, 400 um from their ports, keep +26.9 ps.

::

   u_lane3/core_clk (ilkn_lane)           271.81
   u_lane3/pma_data[49] (ilkn_lane)       719.41
   pma_l3_data[49] (out)                  764.40   data arrival time
                                         1222.11   data required time
                                          457.71   slack (MET)

``ilkn_tx_cts.png`` showed the placement after the clock tree, each unit
highlighted in its own colour by ``flow/ilkn_tx/images.tcl``; the pictures of
that name in runs/ now come from the second pass (run record: Top route and
sign-off, second pass), whose placement differs only by the keep-outs. The SRAM row
lies near the top of the strip, the pass-through rank is the column at the
centre, and the control registers fill the north-east corner.
``ilkn_tx_cts_congestion.png`` showed the horizontal routing demand of this
global route, which is highest in the middle of the strip between the SRAM
row and the lanes.

Partial sign-off run
--------------------

``signoff run signoff/ilkn_tx.toml`` was started on the routed top with the
layout, timing and power groups and was stopped unfinished when the session
ended. What it reported:

::

   PASS  lock, design, placement, power
   FAIL  structure    constant outputs s_axil_bresp[0], s_axil_rresp[0]; 23 unread AXI inputs
   FAIL  grid         54 supply pins are on no net of their kind: core_clk_root23221/VDD, ...
   ERROR ir           the current of core_clk_root23221, core_clk_lanes_east23220, ... cannot be counted
   power note: each ilkn_lane counts with the 10.73 mW of its own run

The structure entries are now listed under ``[[allow]]``. The grid failure
comes from the clock tree stage, which holds its branch and delay buffers
with ``set_dont_touch``, so that ``global_connect`` in the finishing stage
passes over them. The slack, clocks, corners and electrical checks had not
reported when the run was stopped.
