Top trial placement and global route
====================================

The first placement of ``ilkn_tx`` used the top RTL at 16 channels, the
lane's abstract and timing views written from the lane's trial placement,
and the project's floorplan, grid, placement and global route stages
(``make top-route``, eight threads). It decided the die and showed whether
the top strip's tracks suffice for the buses that cross it.

The floorplan places the four lanes in a row on the south edge in R0 with
channels of 6.264 um, the twelve SRAMs upright in facing pairs near the
middle of the strip, the pass-through rank as a column at the die centre and
the control registers at the east end. The strip height came from the area
at 54% utilization, not from the cut-line budget:

::

   cells 5600 um2, macros 42007 um2, core 411.91 x 214.38 um, die 416.23 x 218.70 um
   strip 116.64 um: 116.28 um for 54% utilization, 98.80 um for 1850 nets across the centre

The die is 416.2 x 218.7 um (1.90:1) against the plan's 346 x 173 um,
because each lane came out 98.3 um square instead of 80 x 82 um and the top's
own cells are 2.3 times their estimate.

Global route ended with no overflow after 13 extra iterations, so the strip's
tracks suffice with room to spare (M4 at 35.7% and M6 at 28.5% of their
derated resources, M7 at 0.7%).

::

   M2             1381937        639634           46.29%             0 /  0 /  0
   M4             1342772        478704           35.65%             0 /  0 /  0
   M6              981378        279785           28.51%             0 /  0 /  0
   M7              985723          6969            0.71%             0 /  0 /  0
   Total          7750685       1831311           23.63%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Clock (SS, ideal clocks)
     - Placement WNS
     - Global route WNS
     - Global route TNS
   * - core_clk
     - -21.2 ps
     - -38.1 ps
     - -90.7 ps
   * - clk_div2
     - +255.6 ps
     - +240.2 ps
     - 0
   * - clk_div4
     - +234.4 ps
     - +3.4 ps
     - 0
   * - pass_clk
     - +207.1 ps
     - +165.9 ps
     - 0
   * - cl_clk
     - +1,461.5 ps
     - +1,428.7 ps
     - 0
   * - s_axil_aclk
     - +483.7 ps
     - +471.1 ps
     - 0

The worst core_clk slack of -38.1 ps is within the 47 ps (5% of the period)
allowed at this stage. The design area was 48,514 um2 at 55% utilization
with 45,015 placed instances. The congestion picture (ilkn_tx_congestion.png)
is the GUI's heat map after global route; the GUI warned that its routing
congestion layer had no data, so the table above, from the router's own
report, is the figure to use.

Not done here: clock tree, hold at the fast corner, detailed routing, and the
lane views are from a placement without a clock tree, so every lane arc
leaves out the lane's insertion delay.
