Lane clock tree and routing
===========================

The lane's trial placement was taken through the clock tree, hold repair,
global and detailed routing by the stages in ``flow/ilkn_lane`` (``cts.tcl``,
``hold.tcl``, ``route.tcl``), eight threads. It decided the clock structure
of the lane and showed that the lane routes on M1 to M6 without a violation.

The first tree balanced each clock on its own. The divided clocks start a
divider stage later and reached their registers about 165 ps after core_clk,
which put every crossing between core_clk and a divided domain far over the
80 ps limit:

::

   slow core_clk  sinks   280  insertion min  173.2 mean  177.1 max  186.0 ps  skew  12.8 ps
   slow clk_div4  sinks  1381  insertion min  335.1 mean  348.6 max  363.4 ps  skew  28.2 ps
   slow crossing core_clk -> clk_div4 paths   278  skew 182.0 ps

The core_clk sinks were then delayed to the divided clocks' arrival, so that
all three domains arrive within 30 ps of each other:

::

   slow core_clk  sinks   280  insertion min  315.8 mean  319.8 max  328.6 ps  skew  12.8 ps
   slow clk_div4  sinks  1381  insertion min  306.6 mean  320.0 max  334.8 ps  skew  28.2 ps
   slow crossing core_clk -> clk_div4 paths   278  skew  11.8 ps

Hold was repaired in a session with the fast corner alone, because with both
corners loaded a divided clock's arrival at the fast corner took the slow
corner's delays up to its divider and showed false misses (-291 ps against
-171 ps with the fast corner alone). 1,529 hold buffers were inserted.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - After global route
     - Limit
   * - insertion, core_clk / clk_div2 / clk_div4
     - 337.9 / 331.5 / 314.6 ps (mean)
     - 350 / 420 / 420 ps
   * - skew in each domain
     - 15.4 / 19.8 / 30.6 ps
     - 80 ps
   * - worst crossing skew
     - 36.9 ps (clk_div4 to clk_div2)
     - 80 ps
   * - setup WNS core_clk / clk_div2 / clk_div4
     - +191.5 / +413.0 / +547.3 ps
     - 0
   * - hold WNS at FF after repair
     - at least +7 ps
     - 0
   * - global route overflow
     - 0
     - 0
   * - cells, area, utilization
     - 32,859, 4,576 um2, 52%
     -

Detailed routing took 64 minutes on eight threads and ended with no
violation after seven iterations (13,273 after the first), with no antenna
violation and 251,689 um of wire:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The finishing stage then streamed a GDS of this run with every cell found.
Two faults of the stages showed there and were fixed for the next run: the
tree's inserted net and buffer had the same name, which broke the SPEF's node
names and so the extracted timing, and the hold margin drops from 15 to
10 ps, because 15 ps took 1,529 hold buffers.

Not done in this run: timing after detailed routing with extracted
parasitics, the lane's views from the routed database, and a sign-off run. The run used the lane's trial placement, from the RTL of commit
27b310f.
