Short rst_n pulses and the rebuild from a clean checkout
========================================================

A low pulse of ``rst_n`` that no rising core_clk edge sees released
``s_axil_aresetn`` and the top's divided domains for one divided cycle in the
middle of the reset sequence. This record covers the cause, the change in the
reset sequencer, the bench test that shows it, and the rebuild of both levels
by ``make signoff`` that carries the change and the output port buffers of
the clock tree stage.

Cause
-----

``reset_div4``, ``reset_div2`` and ``axi_reset_n`` are cleared asynchronously
by the output of the first reset synchroniser and load ``divided_reset`` and
``bus_release`` on divided edges. Those two were cleared only synchronously,
by the sequence's second copy of the reset, which lags the first by two
edges. After a pulse between two edges the first synchroniser is low for two
edges and releases while the two registers still hold their running values (0
and 1), so a divided edge in that window took the divided reset registers out
of reset. The RTL simulation of a pulse 600 ps into a phase 0 cycle gave
``s_axil_aresetn`` high after edges k + 2 and k + 3, and ``cl_ready`` and the
AXI readies a runt pulse, which the asynchronous clear then cut short.

Change
------

``divided_reset`` now has an asynchronous set and ``bus_release`` an
asynchronous clear from the first synchroniser's output, beside their
synchronous clear from the sequence (``rtl/reset_sequencer.sv``). They hold
their reset values whenever the divided reset registers are released, and the
sequence releases them as before. No other asynchronously released register
loads data from a register that the later copy clears: the handshake
flip-flops load from logic that the same divided reset clears, and the lanes
and the rest of the top have synchronous resets only. The top has 20
flip-flops with an asynchronous set or clear (20 DFFASRHQNx1 in the
synthesized netlist), which stay off the scan chains.

The top bench has a new test, ``reset_pulse``: 200 ps pulses of ``rst_n`` in
a cycle of each divider phase, 0.15, 0.40 and 0.65 of a period after the
edge, each checked for ``cl_ready`` rising in cycle L + 21,
``s_axil_aresetn`` in cycle L + 39 and no AXI ready before the first
``s_axil_aclk`` edge that samples ``s_axil_aresetn`` high, with reads and
writes kept waiting throughout. Rises are timed by event, so a runt pulse
between edges counts. On the RTL before the change (Verilator, seed 1)::

   BENCH FAIL phase 0 offset 0.15: s_axil_aresetn rose -13.000 cycles after L, expected in cycle L + 39

After the change the test and the nine others pass, and the four-state run
passes 50 of 50. ``signoff run signoff/ilkn_tx.toml --only
lock,design,bench,coverage,mutants`` gives 5 passed, with bench 15 of 15,
coverage 100% of lines and 99.7% of branches, and mutants 29 of 30 and 17 of
20 in control (the same four survivors as before). The mutant proofs pass 12
of 12. The landing checks (``.ci/run`` on a clean worktree of commit 2787ecf
with an empty home folder, beside the top's detailed routing) passed 11 of 11.

Clock tree stage
----------------

The rule that gives an output port a BUFx2 beside it when its driver stands
more than 30 um away now covers every output but the two forwarded clocks and
tie-driven ports, not only the scan outputs, since four ``pass_out`` ports had
their drivers 68 to 110 um away (*Top port wires and the timing models*). The
clock tree stage placed 152 such buffers.

First attempt
-------------

``make signoff`` ran on a clean worktree of commit 07bfbb5 with an empty build
folder (the lane started at commit 4b228c2, whose lane inputs are the same).
The lane built to GDS and its views in 80 minutes, and its sign-off gave
``SIGNOFF PASS ilkn_lane: 28 passed``. The top stopped in its global route
stage::

   balance round 1: lanes 579.5, core_clk 610.3, clk_div2 588.8, clk_div4 584.5 ps, target 575.0 ps
   core_clk_delay       at  610.3 ps, target  575.0 ps, -1 buffers of 28.7 ps
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'clk_div2_head24373/A'

The clk_div2 head came out 11 ps under its target, so the stage had to put a
delay buffer ahead of it, and ``insert_buffer`` refuses a held load pin. A
scratch session on the clock tree stage's database, without a global route,
inserted the buffer once the head was released, and commit bc5670f released
it. The second attempt, at that commit, rebuilt only the global route stage
and stopped at the same point::

   core_clk_delay       at  610.3 ps, target  575.0 ps, -1 buffers of 28.7 ps
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

``flow/ilkn_tx/route.tcl`` now creates and connects these buffers in the
database and places them at the head, and the detailed placement that follows
legalises them, as the clock tree stage does for its port buffers (commit
c49f189). A scratch session on the clock tree stage's database inserted three
buffers ahead of the clk_div2 head (arrival at its input 275.0 to 333.3 ps on
the placement estimate) and removed one again through the same chain.

Third attempt
-------------

``make signoff`` ran again in the same worktree at commit c49f189, with the
lane's sign-off output folder emptied, after the second attempt's own lane
sign-off had been stopped (two runs cannot share an output folder). Every
stage up to the top's clock tree was up to date by content, so the lane and
the top's synthesis, floorplan, placement and clock tree are those of the
first attempt.

The lane's sign-off ran again beside the top's build and ended
``SIGNOFF PASS ilkn_lane: 28 passed``, with the same figures as release 1.0
(setup +192.3 ps, hold +8.7 ps at SS, 10.73 mW, 4,593 um2).

The top's global route stage put one delay buffer ahead of the clk_div2 head
and took one off the core_clk root's chain in the first round and one more in
the second. Its repair on the routed estimate stopped with EST-0104 and fell
back to the placement estimate, as the stage provides for. On its wires (SS):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Global route stage, third attempt
   * - overflow
     - 0 on every layer
   * - setup, worst group
     - +26.9 ps (clk_div2), core_clk +47.1 ps, pass_clk +121.5 ps
   * - hold, SS
     - +15.2 ps (clk_div4)
   * - clk_div2 / clk_div4 / pass_clk registers
     - 594.5 to 606.5 ps / 559.1 to 635.0 ps / 265.2 to 303.2 ps

The shift-mode hold stage at FF that follows found 153 scan paths short by up
to 29.8 ps and inserted 1,051 hold buffers (design area 49,254 um2, 56%).
Detailed routing then started at 20:08 on 14 threads::

   [INFO DRT-0199]   Number of violations = 26054.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 7131.

The first two passes took about 25 minutes each, then the counts fell to 34
after the third pass and to 0 at the end, with no antenna violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:48:50, elapsed time = 01:26:14, memory = 24599.70 (MB), peak = 31282.57 (MB)
   Total wire length = 1083044 um.

Detailed routing took 1 h 26 min, against 36 minutes on the release run. The
cause of the slower routing is not known. Of the 152 port buffers, 145 stand
in a strip 2 um wide along the 92 um of east edge that also holds the 1,056
``pass_out`` pins (read from the shift-mode hold stage's database), where the
router's pin access is already dense; that, the 1,051 shift-mode hold buffers,
or both are the candidates, and neither has been tested.

The setup ECO stage started on the routed database at 21:48. With extracted
parasitics the AXI read data registers missed setup at SS by up to 117 ps,
and ten rounds of LVT swaps (94 cells) closed them::

   round 1: slack -117.0 ps to u_control/s_axil_rdata[24]$_SDFFE_PP0P_/D, 15 cells swapped
   round 7: slack -22.6 ps to u_control/_2327_/D, 8 cells swapped
   round 8: slack 13.7 ps to u_control/s_axil_rdata[16]$_SDFFE_PP0P_/D, 2 cells swapped
   eco: 94 cells swapped, worst setup slack 27.5 ps at SS

On the port wire run the same stage swapped 7 cells, on scan output paths,
and the AXI read path ended at +0.8 ps. Why it came out 117 ps short in this
layout (the control region beside the new port buffers on the east edge is
one candidate) was not traced. The run was stopped
before the rest of the ECO stage, the hold and slew fix and the finishing
stage were done, so
the top with the mended reset sequencer and the output port buffers has a
routed database but no final database, sign-off run, flat timing or hand-off
views.

Not run
-------

The top's sign-off, flat timing, the IR sum and the checks of both final
databases on this RTL, and the top's hand-off views and their model check.
The top's figures in the README remain those of the port wire run, whose RTL
is the one before this change. The lane's hand-off views from this rebuild
passed their checks (``make handoff-lane handoff-check-lane``: labels, ports,
and every model port within 10 ps, largest +7.7 ps at ``scan_out[3]`` at SS),
and the damaged-view test caught all three damaged views.
