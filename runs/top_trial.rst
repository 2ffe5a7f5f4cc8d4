Top trial placement and global route
====================================

The first placements of ``ilkn_tx`` used the top RTL at 16 channels, the
lane's abstract and timing views written from the lane's trial placement,
and the project's floorplan, grid, placement and global route stages
(``make top-route``, eight threads, about 28 minutes). They decided the die
and showed whether the top strip's tracks suffice for the buses that cross
it.

The floorplan places the four lanes in a row on the south edge in R0 with
channels of 6.264 um, the twelve SRAMs upright in one row of six facing pairs
(MY on the west, R0 on the east of each pair) near the middle of the strip,
the pass-through rank in a region at the die centre and the control registers
in a region at the north-east corner. The strip height is the larger of the
height for 54% utilization and the height the cut-line budget needs, and the
area set it:

::

   cells 5600 um2, macros 42007 um2, core 411.91 x 214.38 um, die 416.23 x 218.70 um
   strip 116.64 um: 116.28 um for 54% utilization, 98.80 um for 1850 nets across the centre

The die is 416.2 x 218.7 um (1.90:1) against the plan's 346 x 173 um,
because each lane came out 98.3 um square instead of 80 x 82 um and the top's
own cells are 2.3 times their estimate.

Global route ended with no overflow on any layer, so the strip's tracks
suffice with room to spare. The route stage counts the horizontal nets that
cross vertical cut lines through the SRAM row, against the M4 and M6 tracks
of the strip; the worst cut, just west of the centre, uses 86% of them:

::

   M4             1295741        480838           37.11%             0 /  0 /  0
   M6              950274        286418           30.14%             0 /  0 /  0
   M7              955448          6322            0.66%             0 /  0 /  0
   Total          7488078       1827493           24.41%             0 /  0 /  0
   cut at x  174.82 um:  3040 nets,  3552 M4 and M6 tracks
   cut at x  183.46 um:  3015 nets,  3552 M4 and M6 tracks

.. list-table::
   :header-rows: 1

   * - Clock (SS, ideal clocks)
     - Placement WNS
     - Placement TNS
     - Global route WNS
     - Global route TNS
   * - core_clk
     - -21.8 ps
     - -37.7 ps
     - -79.2 ps
     - -105.9 ps
   * - clk_div2
     - +224.8 ps
     - 0
     - +209.6 ps
     - 0
   * - clk_div4
     - +236.0 ps
     - 0
     - +151.8 ps
     - 0
   * - pass_clk
     - +209.7 ps
     - 0
     - +167.7 ps
     - 0
   * - cl_clk
     - +1,443.5 ps
     - 0
     - +1,418.3 ps
     - 0
   * - s_axil_aclk
     - +502.8 ps
     - 0
     - +489.2 ps
     - 0

Placed timing is within 5% of every period. After global route, core_clk
misses by 79.2 ps on ``scan_out[13]`` to ``scan_out[15]``: the chain outputs
of lane 3 leave the lane on its north edge and run about 400 um to the scan
pins at the north-west corner, against the output budget of 30% of the
period that func mode also applies to them. The scan ports of each lane's
chains must move nearer their lane, or be buffered along the strip, before
the clock tree.

An earlier run of the same floorplan, before ``scan_en`` was buffered,
reached -38.1 ps on core_clk after global route. ``repair_design`` skips a
net held by case analysis, so ``scan_en`` had been left as one unbuffered
net of 5,541 pins; the placement stage now lifts the case analysis around
``repair_design``. In both runs the scheduler and the queue sideband were
placed east of the SRAM row rather than between the SRAMs and the lanes, which
was left unforced because the global route is clean.

Not done: clock tree, timing repair and hold, detailed routing, DRC of the M5
to M8 via stacks. The lane views come from a placement without a clock tree,
so every lane arc leaves out the lane's insertion delay, and the SRAM has a
typical view only, so these figures are estimates. ``signoff run --early`` on
the placed top gave SIGNOFF PARTIAL (lock, placement taps, exceptions,
constrained and sdc pass). The picture ilkn_tx_congestion.png shows
horizontal demand; the lanes and SRAMs show as full because they block the
lower layers.
