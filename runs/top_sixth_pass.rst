Top sixth pass
==============

The sixth pass rebuilt the top from its grid stage with the fixes of the
class records below, at commit 1c685ea (flow) on the synthesis and lane
views of commit 1383e2a, eight threads a stage and twelve for detailed
routing. For comparison the flow of commit 1383e2a was rebuilt from its
floorplan to its global route stage on the same machine and views, on six
threads. Both ran beside each other in two work trees.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS unless noted)
     - Commit 1383e2a, rebuilt
     - Sixth pass
   * - Hold buffers, clock tree stage at SS
     - 141 at 87 endpoints
     - 942 at 695 endpoints
   * - Hold buffers, functional hold stage at FF
     - 4,243 at 2,274 endpoints
     - 4,637 at 2,265 endpoints
   * - Hold buffers in the database after it (census)
     - 4,384
     - 5,579
   * - of them on SRAM inputs
     - 2,083 at 1,403 endpoints
     - 397 at 342 endpoints
   * - of them on client inputs (from ``cl_clk``)
     - 779 at 381 endpoints
     - 3,822 at 804 endpoints
   * - Shift hold stage at FF
     - not run
     - 1,505 buffers at 958 endpoints
   * - clk_div4 skew, clock tree stage
     - not recorded
     - 69.3 ps
   * - clk_div4 skew, global route
     - 86.4 ps (589.7 to 676.1 ps)
     - 87.8 ps (574.6 to 662.4 ps)
   * - Global route overflow
     - 0
     - 0
   * - Worst setup at global route
     - +9.4 ps (clk_div2)
     - +22.2 ps (core_clk)
   * - Worst hold at global route
     - +24.4 ps (clk_div4)
     - +23.2 ps (core_clk)
   * - Slew repair at global route
     - 133 violations, 197 buffers
     - 153 violations, 251 buffers
   * - Cells and area at global route
     - 56,834, 48,934 um2
     - 55,389, 48,834 um2

What this shows
---------------

The SRAM inputs, the largest group of hold buffers, fell from 2,083 to 397
once the SRAMs were clocked ahead of the register mean. The client inputs
rose by more than that. They count from the ``cl_clk`` port, whose clock the
fifth pass's slow wire from an ICGx1 had made late, and that lateness had
covered the client inputs' hold for free. With the gate at its port and a
delay chain that holds the port at the mean of all clk_div4 registers, the
port came earlier than the ingress registers that capture the client inputs,
which are among the latest of the domain (643.5 ps against a mean of
606.3 ps in the clock tree stage). The next pass should hold the port at the
arrival of those ingress registers, or later by the hold that the inputs
need, at the cost of their setup (the clk_div4 domain's worst setup slack was
+182.1 ps at global route).

The clk_div4 skew is set on the global route's wires by the late end of the
domain, the ingress registers in the north band, not by the SRAMs: the SRAMs
now stand at the early end (574.6 ps) and the latest registers at 662.4 ps.
The SRAM change moved the skew from 86.4 to 87.8 ps at this stage, so it is
not yet within its target.

Runs that failed
----------------

The first placement run with the chains stitched before the timing-driven
placement aborted in the placer's rebuffering, and a second run stopped at
the same point (see *Hold on scan paths, sixth pass*); a single timing-driven
iteration was tried and passed, but the pass went on with the chains stitched
after the timing-driven placement, at the placer's own settings. The first
clock tree run stopped on a name lookup in the new SRAM step, a second was
stopped when its SRAMs came out up to 45 ps ahead of the mean and the skew
at 91.3 ps, and a third when the census showed the client inputs' 5,724
buffers at SS.

Routing
-------

The shift-mode hold stages on the global route's wires set the rank's
scan_clk chain to 23 buffers at SS, which left the rank 13.7 ps ahead of the
other registers (886.6 against 900.3 ps), and put in 11 hold buffers at SS and
706 at FF (470 endpoints). The detailed route stage's functional hold repair
at FF put in 58 buffers at 53 endpoints, and the detailed router reported::

   [INFO DRT-0199]   Number of violations = 27501.
   [INFO DRT-0199]   Number of violations = 7735.

after its first two iterations, against 28,711 and 8,166 in the fifth pass.
The session had to land while the router's third iteration ran, so the routed database, the
setup ECO, the new hold and slew ECO stage, the GDS and the sign-off run of
this pass are still to come, and none of the class records has a routed or
signed-off figure of this pass. The new ECO stage has not yet run at all.

Merged registers
----------------

The lane's sign-off run of this session covered the equivalence and RTL
checks: equivalence proved 2,634 of 2,634 registers' next states, and the RTL
check proved 2,265 of 2,634, with 369 of 7,956 compare points (encoder parity
bits) resting on 20,000 random cycles, 0 differences in 64 runs. The top's
checks, which cover ``second_chan`` merged into ``second_row``, were not run
in this session.

