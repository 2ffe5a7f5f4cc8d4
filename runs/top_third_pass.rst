Top rebuild and sign-off, third pass
====================================

Both levels were rebuilt from an empty build folder: the lane from its
synthesis to GDS and views, the top from its synthesis into detailed
routing, which did not converge, each with the RTL of commit 0165cfb. The
top ran with the flow of commit c9fc359; the grid's keep-out around the lanes
(commit 4acfb0f) came after it and has not been built. No sign-off run of
the third pass's top exists. The lane ran on fourteen threads from its clock tree
on, the top on eight, with detailed routing on fourteen. Each change below
came from a report or a log of the second pass (run record: Top route and
sign-off, second pass) or of this one.

Lane
----

The lane's build and its sign-off run (``signoff run signoff/ilkn_lane.toml
-j 4 --record``) repeated the earlier lane figures exactly: SIGNOFF PASS, 27
checks passed, setup +192.35 ps and hold +8.67 ps, 10.73 mW, 32,829 cells
after synthesis. Detailed routing took 35 minutes on fourteen threads and
ended with no violation.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Finding
     - Fix
   * - The grid dropped 18.8% (VDD) and 23.6% (VSS) in the SRAM row, which
       no M8 strap crossed, and its M5-to-M8 via stacks had 1.574 um M6 pads
       against the 640 nm width rule (236 markers of M6.W.2).
     - M8 and M9 straps 1.6 um wide at 6.25 um per rail over the whole core,
       M5 straps 0.216 um wide, and M5-to-M8 stacks of seven cut rows at a
       0.08 um pitch (M6 pad 0.534 um). The supply sources of the sign-off
       file come from ``flow/ilkn_tx/bumps.py``: a bump every 50 um per rail,
       each 16 um pad fed to the M9 straps beneath it at 2 um steps. A scratch
       resistive model of the grid ranked the candidates (24.3% for the old
       grid, 1.8% for this one); it is no sign-off figure.
   * - The rtl check found no partner for 146 RTL registers and 109 netlist
       registers. A comparison of the netlist's flop names with the RTL showed
       that Yosys had widened the scheduler's ``queued`` and ``head`` arrays
       and the striper's ``pull`` array eightfold (memory sharing and width
       merging) and renamed their flops.
     - Top synthesis maps memories to flops as the RTL is read
       (``flow/ilkn_tx/canonicalize.tcl``), so each flop keeps its element's
       name. The synthesised netlist has 4,850 flops with the RTL's names.
       Synthesis still merges equal registers (``second_chan`` into
       ``second_row``, the high bits of ``st_count`` into its low ones), which
       no setting was found to stop.
   * - Shift mode failed output hold at the forwarded clock port
       ``s_axil_aclk`` by 56 ps at SS: the shift constraints held it as a data
       output to the mean scan_clk arrival, and the clock reaches the port
       ahead of the registers.
     - The shift-mode constraints declare ``cl_clk`` and ``s_axil_aclk`` as
       generated clocks of scan_clk on their ports, as the functional ones do
       of the divided clocks. An early sign-off run on the synthesised top
       passes the sdc, constrained and exceptions checks with them.
   * - Clock slew of 158 ps at TT on the lane port registers, which hung on
       level-three core_clk nets 80 to 95 um wide; 134 ps on a leaf that
       carried two SRAMs' clock pins.
     - After the tree, every core_clk register sink is regrouped behind
       BUFx4f clusters at most 20 um wide and eight sinks; each SRAM's clock
       pins take a BUFx12f beside them, driven from the input net of the
       nearest leaf buffer.
   * - 99 pins over the 320 ps slew limit at SS: design repair had run on the
       placement estimate only.
     - The global route stage runs ``repair_design -slew_margin 20`` on the
       global route's wires, with the scan enable's case analysis lifted.
   * - Shift-mode hold at the pass-through inputs, -50.8 ps at SS: the rank's
       scan delay chain had been set at FF only.
     - Two hold sessions after the global route, in shift mode at SS (where
       the chain is set again, in both directions) and at FF, on the global
       route's wires. The chain's buffers lie in the multiplexer's module,
       where the first version of the balance did not find them (it counted
       no buffers in a scratch run); they are now found by full name, and
       the step after the first round is the effect of the last round's
       buffers (10.9 ps a buffer at FF, against 17.2 ps of buffer delay).
   * - The first global route of this pass (scratch run) overflowed: 121
       gcells after three passes, on M2, M4 and M6 at the edges of the
       pass-through rank column and inside it.
     - M4 to M7 keep 10% in place of 15%. A scratch route with it had 26
       gcells over after three passes and converged with none.
   * - The flat timing script counted the forwarded clock ports as
       unconstrained endpoints.
     - Ports that are the source of a clock are left out of that count and
       named; the script fails if check_setup's count differs from the
       endpoints it lists.

Top stages
----------

Synthesis, with the memory step, gave 37,334 cells, against 37,814 in the
second pass. The clock tree stage made 22 core_clk leaf clusters and 12 SRAM
clock buffers, and left clk_div4 at 85.1 ps of skew at SS on the placement
estimate (105.5 ps in the second pass). Hold repair at FF in functional mode
found 2,677 endpoints (worst -55.6 ps) and inserted 5,315 buffers, against
3,736 in the second pass, ending at +15.0 ps on an SRAM write data input.
Why there were more endpoints than before was not analysed.

The shift-mode session at FF set the pass-through rank's delay chain in two
rounds:

::

   shift mode round 1: rank registers at 276.9 ps, the others at 535.6 ps, 0 delay buffers, +14 of 18.0 ps
   shift mode round 2: rank registers at 429.7 ps, the others at 535.7 ps, 14 delay buffers, +9 of 10.9 ps
   shift mode round 3: rank registers at 528.2 ps, the others at 535.8 ps, 23 delay buffers, +0 of 10.9 ps

and hold repair there inserted 3,385 buffers at 940 endpoints.

The global route, with M4 to M7 at a 10% reserve, had no overflow (M2
46.1%, M4 37.6%, M6 24.2% of resources, 1,201,782 um). The worst strip cut
uses 72% of the M4 tracks (1,236 of 1,707 at x = 174.82 um) and 62% of the
M6 tracks (1,123 of 1,805 at x = 200.74 um). Design repair on its wires
found 136 slew violations and inserted 186 buffers; setup repair found 7
endpoints and hold repair 3. The stage's timing on its wires at SS:

::

   slow core_clk  setup wns      4.7 ps  tns        0.0 ps  failing     0
   slow core_clk  hold  wns     22.7 ps  tns        0.0 ps  failing     0
   slow clk_div2  setup wns      5.4 ps  tns        0.0 ps  failing     0
   slow clk_div2  hold  wns     40.9 ps  tns        0.0 ps  failing     0
   slow clk_div4  setup wns    145.2 ps  tns        0.0 ps  failing     0
   slow clk_div4  hold  wns     26.9 ps  tns        0.0 ps  failing     0
   slow pass_clk  setup wns    146.2 ps  tns        0.0 ps  failing     0
   slow pass_clk  hold  wns     25.3 ps  tns        0.0 ps  failing     0

with the clk_div4 registers over 90.7 ps (580.0 to 670.7 ps) against the
80 ps domain target; on the placement estimate the latest clk_div4 pins were
the clock pins of the SRAMs 4 and 5, about 15 ps after the latest
register.

In shift mode at SS on the global route's wires, the rank was 52 ps late,
and one chain buffer came out (it moved the rank by 53 ps, against 38.9 ps
of buffer delay); the rank then stood 18.5 ps after the others, and a
buffer less would have put it about 34 ps before them, so the chain stayed
at 22 buffers and hold repair took care of the 3 endpoints left. At FF the
next session found 543 shift-mode endpoints under its 15 ps margin (worst
-17.6 ps) and inserted 642 buffers. The detailed routing stage's functional
repair at FF found 113 endpoints and inserted 124 buffers.

Detailed routing
----------------

Detailed routing on fourteen threads went from 29,166 violations after its
first pass (28 minutes) to 8,496, 7,550, 586, 103 and 57, and stayed at 57
in the stubborn-tile passes that followed:

::

   Viol/Layer          M3     M4     M5     M6
   Metal Spacing        1      2     40      9
   Short                0      0      3      0
   eolKeepOut           0      0      2      0

56 of the 57 lie at the lanes' north edge (y = 102.1 to 102.2 um), 47 on
the ``st_word`` nets that reach the lane pins: 46 against the VDD M5 straps
and the rest against the lanes' obstructions. The database shows the 0.216
um M5 straps ending 0.175 um above the lane edge (y = 102.06 um), where the
second pass's 0.12 um straps had routed clean. The grid now keeps 1.08 um
from each lane, as placement does; rerun in a scratch folder on this pass's
floorplan, the straps start 1.18 um above the lane edge. That grid has not
been routed.

The router was still in its stubborn-tile passes, at 56 and 57 violations
in the seventh, 136 minutes after the stage began (about 110 of them in detailed
routing). It was stopped there, since no GDS and
sign-off run could follow in the session, to free the machine for a check of
the landing script; the stage wrote no database.

What was not run
----------------

The third pass's top has no sign-off run, no flat timing run and no own
checks on a final database; the lane's own checks (utilization 52.0%, SLVT
0%, floorplan and routing layers, scan shift of its four chains of 2,634
flops) and the four-state simulation (50 passed) ran on the rebuilt lane
and RTL. The flat timing script's new unconstrained endpoint item was run
alone on the lane's final netlist, where it passed, and failed once the
lane SDC's PMA output delays were taken out (record: Own checks on bad
inputs); its leaving out of clock-source ports has not been run on the top. The scratch IR model that
ranked the grids was not calibrated against sign-off beyond the one grid
(24.3% against sign-off's 18.8% for the second pass's grid), so the new
grid's drop is not known until sign-off runs.
