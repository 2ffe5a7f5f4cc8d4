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
skew includes them. Hold repair at the fast corner alone found 2,096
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

That route's estimate missed setup by 47.3 ps on the lane 3 scan inputs and
by 32.3 ps on the scan input of a divider phase flop, whose clock is the
divider's early branch. Setup repair on the global route's wires, with the
moved cells routed again, brought core_clk to +4.2 ps, and detailed routing
started from there.

``ilkn_tx_cts.png`` shows the placement after the clock tree, each unit
highlighted in its own colour by ``flow/ilkn_tx/images.tcl``. The SRAM row
lies near the top of the strip, the pass-through rank is the column at the
centre, and the control registers fill the north-east corner.
``ilkn_tx_cts_congestion.png`` shows the horizontal routing demand of this
global route, which is highest in the middle of the strip between the SRAM
row and the lanes.
