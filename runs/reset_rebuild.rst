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
and the AXI read path ended at +0.8 ps. The run was stopped before the rest
of the ECO stage, the hold and slew fix and the finishing stage were done.

Fourth attempt
--------------

``make signoff`` ran at commit adb09c1, whose changes after c49f189 are in
documents only, in the same worktree, so every stage up to detailed routing
was up to date by content and the build resumed at the setup ECO stage. The
lane's sign-off ran again beside it and ended
``SIGNOFF PASS ilkn_lane: 28 passed`` with the same figures.

The setup ECO stage chose the same changes as in the third attempt (two
clk_div2 balance buffers, 16 clock pin moves, 94 LVT swaps, +27.5 ps), and its
detailed routing of the changed nets took 38.5 minutes (133, 38, 35, 2 and 0
violations). The hold and slew fix that follows listed 14 shift-mode hold
endpoints under 5 ps at FF (worst -20.8 ps at ``u_pass_rank/data[793]``) and
none in functional mode, and then::

   slew pins over the limit at SS: 188 on 64 nets
   slew buffers: 64
   hold buffers: 18 at 14 endpoints
   nets routed again: 160

Its detailed routing took 37 minutes (2,382 violations in the first pass, 0
at the end). The timing stage on the final database then read::

   slow clk_div2  setup wns     -3.9 ps  tns       -3.9 ps  failing     1

and the top's sign-off agreed to the tenth of a picosecond::

   FAIL  slack        47 of 48 items passed, 2772 s
           fail setup/func/SS: -0.003941 ns (at least 0), s_axil_wvalid to u_control/_2324_/D; 1 of 11565 endpoints miss, by 0.003941 ns in all

Every other check that had finished by then passed (lock, size, design,
structure, equiv, bench, coverage, gatesim, crossings, mutants, rtl, grid,
electrical, corners, power, lvs). The run was stopped during sign-off's DRC,
since the miss needed a change to the flow.

The failing path runs from the ``s_axil_wvalid`` port through ten hold buffers,
its input buffer and five gates to a control register. The hold buffers make up 341 ps of the
607 ps from the port to the register at SS. The setup ECO had left the path at
+27.5 ps, and the fix stage's buffers and rerouted nets took 31 ps from it.
The AXI read paths that the setup ECO repaired are built the same way: 11 of
the 15 cells that its first round swapped were hold buffers. Which hold stage
inserted which buffer, and why the port wire run's ECO found these paths met,
were not traced.

A scratch session that loaded the slow and fast corners together (the default
of ``flow/kit.tcl``) reported hold misses of up to -76.7 ps at FF that the
one-corner timing stage does not show. Its FF paths carried slow-corner delays
on the capture clock, so the late setup ECO's hold checks load the fast corner
alone. Stages that load both corners and judge FF figures were not
reviewed for this.

Late setup ECO stage
--------------------

A stage between the fix and finishing stages (``make top-swap``, commit
58198a7) extracts the fix stage's database, gives every RVT cell on a path
under 15 ps its LVT twin until no path under 15 ps has an RVT cell left, and
applies the list to the routed database as it was read. Two further sessions
check the hold through every swapped cell at FF, one in each mode, and stop
the build when one is under 5 ps. An LVT cell has the RVT cell's layout, so no
net is rerouted. The list names cells by their database names, which escape
the brackets of generated blocks, since the database looks them up.

On a copy of the fourth attempt's fix database the stage swapped 25 cells in
two rounds and left the path at +8.0 ps, with no RVT cell left on it::

   round 1: 5 paths under 15.0 ps, worst -3.9 ps, 22 cells swapped
   round 2: 2 paths under 15.0 ps, worst 8.0 ps, 3 cells swapped
   swap: 25 cells, worst setup slack 8.0 ps at SS

Before the stage was used, the hold check was given a list of four hold
buffers from the fast corner's 6.1 and 8.3 ps hold paths, and it stopped the
session::

   hold through hold25644: 3.4 ps, func mode, FF
   hold through hold25588: 0.4 ps, func mode, FF
   Error: swap_apply.tcl, 54 4 swapped cells take hold under 5.0 ps in func mode at FF

Fifth attempt
-------------

``make signoff`` ran again in the same worktree at commit 58198a7, with
``SIGNOFF_FLAGS=--record`` so that both sign-off runs write their figures to
``signoff.csv``. The build resumed at the new stage, which gave the same 25
swaps as on the copy and no swapped cell under 5 ps of hold in either mode.
The timing stage then read +8.0 ps of setup at SS (clk_div2) and +6.1 ps of
hold at FF (clk_div4). The lane's sign-off ended
``SIGNOFF PASS ilkn_lane: 27 passed`` (``record`` is not applicable in a run
that records).

The top's sign-off passed every check but one::

   PASS  slack        48 of 48 items passed, 2733 s
   FAIL  clocks       16 of 19 items passed, 5390 s
           fail port_skew/func/SS/core_clk: 0.41611 ns (at most 0.047059), u_clocking/u_divider/div4_q$_DFF_P_/CLK at 0.08457, mean 0.5007; 1 of 3 port registers over

and a second check failed on the static IR drop of VSS::

   FAIL  ir           1 of 2 items passed, 5972 s
           fail drop/VSS: 2.2073 % (at most 2), 15.5 mV at u_lane_ports1/lane_rst$_DFF_P_ (166.995, 103.14)

VDD dropped 1.21%. On the port wire run the top's drops were 1.43% and 1.97%
at about the same total power (96.3 mW from the supply against 96.4 mW). The
worst point is a lane port register above lane 1, in the band where the lanes'
port registers and many of the 1,051 shift-mode hold buffers stand, but why
the drop there rose by 0.24 points was not traced. The item stands in
``signoff/pending``.

The setup and hold figures of the top's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Port wire run
     - Fifth attempt
   * - setup, func, SS
     - +0.8 ps (AXI read path)
     - +8.0 ps (AXI write path)
   * - hold, shift, FF / func, FF
     - +4.8 / +8.6 ps
     - +4.7 / +6.1 ps
   * - IR drop, top VDD / VSS
     - 1.43 / 1.97%
     - 1.21 / 2.21%

The register at the clock root in the port skew check is the clk_div4 divider flip-flop, the last
flip-flop of scan chain 18, whose output is ``scan_out[18]``::

   slack	max	output setup	1	0.493927	scan_out[18]	u_clocking/u_divider/div4_q$_DFF_P_/QN

In functional mode ``scan_out`` is timed on ``core_clk``, so the divider
flip-flop is one of the three port registers of ``core_clk``, and it stands
416 ps ahead of their mean. The reset sequencer change took ``divided_reset``
and ``bus_release`` off the scan chains, and the chains were stitched again in
the new netlist, so chain 18 now ends at the divider. The release and port
wire runs had another register there. Moving the divider off the end of a
chain needs a change to the scan stitching, and with it a new layout of the
top from its floorplan, or a reordering ECO on the routed database with its
own detailed routing. Neither fitted in this run, so the item stands in
``signoff/pending`` with its three corners.

The hand-off views of both levels, built from the final databases
(``make handoff-top handoff-check-top`` and ``make handoff-check-lane``),
pass their checks. The top's models put every port within 10 ps of the full
netlist, at most +9.5 ps at SS (``cl_chan[2]``) and +4.8 ps at FF
(``pass_out[136]``), so the output port buffers of the clock tree stage
closed the ``pass_out`` bounds that were up to 12.8 ps on the port wire run.
The lane's models lie within +7.7 ps at SS and +4.3 ps at FF.

Of the own checks, flat timing fails one path at SS in functional mode::

   func slow  FAIL  u_lane3 scan_in setup -7.6 from scan_in[14] (core_clk) to u_lane3/u_input/pin_words[0][161]$_DFFE_PP_/SI (core_clk)

The top's sign-off, which times the lanes through their views, reads +20.9 ps
at ``u_lane3/scan_in[2]``. The lane's views were written at 0 ps of
transition, which the record *Flat timing and clock figures across the
hierarchy* found worth up to 43.6 ps of setup at the lane inputs, and this run
is the first in which that difference hides a miss. The item stands in
``signoff/pending`` under ``flat_timing``. Flat timing's clock figures at SS
meet every target: insertion from the block port 585.4, 602.0 and 597.1 ps
(core_clk, clk_div2, clk_div4), skew through the hierarchy 66.2, 58.6 and
82.9 ps, crossings from the top to a lane 57.3 ps at most.

The IR sum over both levels passes (VDD 1.48%, VSS 2.45%, limit 3%). The
checks of the final databases, run by hand beside ``make signoff``'s flat
timing with the same commands as its script, passed: utilization (lane 52.0%,
top 55.7%), SLVT share (0% at both levels), floorplan (both levels, no cell
within 1.08 um of the top's 16 macros), channels (6.264 um). The script's own
run of these checks, the scan shift simulations and the four-state simulation
had not ended when this record was written, and the scan shift of the top,
started by hand, neither. The four-state simulation passed in the landing
checks of commit 58198a7 (``.ci/run`` with an empty home folder: 11 passed,
0 failed), whose RTL is this run's.

``signoff.csv`` now holds both levels' figures from this run. Its die area of
the top is 90,805 um2 against 90,580 um2 before; the floorplan is unchanged,
and the difference was not traced.
