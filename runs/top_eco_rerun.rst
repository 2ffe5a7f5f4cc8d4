Top ECO rerun on the seventh pass
=================================

The seventh pass's full sign-off run stopped in its timing checks when the
last session landed. A partial run on the same database (``signoff run
--only power,ir,clocks,electrical,slack``, six jobs, commit 87b8443) and the
timing reports that the stopped run had written gave the misses below. The
ECO stages were then run again on the seventh pass's routed database
(``6_route.odb``, unchanged), with the fixes of commits 1e2d0c6 to 6bc4308:
the setup ECO, the hold and slew ECO stage and the finishing stage. Eight
threads a stage, twelve for the fix stage's routing.

Seventh pass at sign-off
------------------------

::

   PASS  power        4 of 4 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 80 pins over; worst u_pass_rank/data[450]$_DFF_P_/D 0.4302 ns (at most 0.32)
   FAIL  slack        47 of 53 items passed
         fail hold/shift/FF: -0.006757 ns (at least 0), cl_data[448] to u_packet_path/u_ingress/beat_data[448]$_DFF_P_/D; 136 of 11564 endpoints miss, by 0.2784 ns in all
   FAIL  clocks       17 of 19 items passed
         fail slew/func/TT: 86.908 ps (at most 60), u_packet_path/u_striper/queue[4][149]$_DFF_P_/CLK; 2 of 4866 pins over
   PASS  ir           2 of 2 items passed
   figures: power_mw=96.387 period_ns=0.94118 setup_slack_ns=0.028891 hold_slack_ns=-0.006757

Setup met at every corner (+28.9 ps at SS), functional hold met at every
corner (+7.1 ps at FF), and shift hold met at SS (+12.2 ps) and TT. The
slack check's other five failures were pending rows of the fifth pass under
which nothing failed any more.

Shift-mode hold at FF. The hold and slew ECO stage had listed no endpoint
under 5 ps, where sign-off found 136 under 0. Sign-off's timing sessions
read the parasitics, then the SDC, then the parasitics again. The flow's
sessions after routing read the SDC first, and the SDC's port budgets take
as reference the register nearest the mean clock arrival when the SDC is
read, so on unannotated wires they chose another register. In shift mode at
FF that reference was about 12 ps later than sign-off's
(``u_packet_path/u_striper/queue[3][230]``, 478.4 ps early). With the order
changed, a scratch copy of the listing session on the same extraction gave
-6.66 ps at ``beat_data[448]`` against sign-off's -6.76 ps, and 396
endpoints under the 5 ps margin. The listing also stopped with a
segmentation fault once it had endpoints to list: each ``find_timing_paths``
frees the path ends of the one before, and the per-endpoint setup search ran
inside the loop over the hold path ends.

Pin slew. The stage's design repair had run on wire load models (EST-0027)
and found nothing to buffer. Sign-off's 80 pins at SS lie on 37 nets, all
long wires (a scratch session on sign-off's SS parasitics)::

   NET net22528 fanout 1 wire 154.8 um driver place22529 BUFx3_ASAP7_75t_R pins 1 {u_pass_rank/data[450]$_DFF_P_/D:430}
   NET u_packet_path/u_framer/net16190 fanout 11 wire 88.5 um driver u_packet_path/u_framer/place16191 BUFx5_ASAP7_75t_R pins 4 ...
   NET u_packet_path/u_framer/_1259_ fanout 16 wire 97.1 um driver u_packet_path/u_framer/_4444_ AND2x2_ASAP7_75t_L pins 16 ...

24 of them are single loads into the pass-through rank at 120 to 165 um from
a placement repair BUFx3, and the rest framer, striper and scheduler nets of
64 to 138 um with 2 to 24 loads (wire lengths here are the half perimeter of
the pins). The cause lies in placement repair, which buffers by its own
estimate and leaves such wires whole; the stage now gives each net with pins
over the limit a buffer halfway between its driver and those pins, and a
limit on wire length in placement repair stays for the next full rebuild.

Clock pin slew. Two striper registers, ``queue[4][149]`` and
``queue[6][149]``, hang 52 um from ``clkbuf_leaf_237_clk_div4_regs``, whose
other ten sinks are framer registers beside it; the tree builder made that
leaf 65 um wide (run record: *Top seventh pass*). At TT they reach 86.9 ps
against 60. The stage's TT listing session now lists register clock pins
over 58 ps, and the last session gives them a BUFx4f halfway to their leaf
buffer. The threshold stands above the pass-through rank's own leaves, at up
to 57.1 ps, which a buffer would move off the rank's mean.

IR drop. Both rails pass: VDD 1.43% and VSS 1.98% against 2%, worst at the
bottom strip's east end (x = 410.8 um, y = 2.7 um), where the M6 straps that
replaced the M8 pair carry the strip's current sideways (run record:
*Bottom strip of the top's grid, sixth pass*). The run's VDD report shows how
each lane's 10.73 mW is applied: the solver puts it on the nodes where the
lane's M6 supply straps cross its centre line, an equal share a strap::

   M6,42.6600,50.0370,M6,51.3000,50.0370,2.029e-04
   M6,51.3000,50.0370,M6,53.4600,50.0370,5.568e-04
   (18 straps of lane 0 meet at x = 51.3 um: 15.33 mA in all)

so it is drawn at the lane's own supply pins, concentrated at their middle
(integration notes, Power).

ECO rerun
---------

The setup ECO, now reading the extracted wires before the constraints,
chose the same 17 swaps in two rounds as in the seventh pass (+12.7 ps at
``u_control/s_axil_rdata[1]`` before them). The hold and slew ECO stage::

   hold endpoints under 5.0 ps, shift mode, fast corner: 396
   (no endpoint under 5 ps in the other five sessions)
   register clock pins over 58 ps of slew at TT: 2
   slew pins over the limit at SS: 95 on 44 nets
   slew buffers: 44
   clock buffers: 1 on 1 nets
   hold buffers: 453 at 396 endpoints
   changed cells: 498
   nets routed again: 937

No endpoint was left for want of setup slack. The detailed router, on
twelve threads, took the 937 nets through seven iterations::

   violations after each iteration: 2440 402 313 25 3 3 0

in about 33 minutes, against 541, 77, 63, 2 and 0 for the seventh pass's
34 nets. The finishing stage on the extracted wires (SS), and the FF timing
session after it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Seventh pass
     - ECO rerun
   * - Setup, SS
     - +28.9 ps (clk_div2)
     - +25.2 ps (clk_div2)
   * - Functional hold, FF
     - +7.1 ps (clk_div4)
     - +6.8 ps (clk_div4)
   * - clk_div4 spread, SS
     - 73.7 ps (538.7 to 612.4 ps)
     - 79.6 ps (539.4 to 619.0 ps)
   * - Cells and area, whole block
     - 57,087, 48,960.8 um2
     - 57,585, 48,998.6 um2

The clock buffer took the two striper registers from 93.6 to 38.6 ps of
clock slew at SS and from 599.9 to 619.0 ps of late arrival, so they are now
the domain's latest sinks, 5.6 ps after the ingress registers (613.5 ps);
the spread widened from 73.7 to 79.6 ps, just inside the 80 ps target
(scratch session on the finishing stage's extraction).

Sign-off
--------

``signoff run signoff/ilkn_tx.toml -j 12 --record`` on the ECO rerun's
database (commit 6bc4308 flow) gives::

   SIGNOFF PASS ilkn_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=96.426 period_ns=0.94118 setup_slack_ns=0.025219 hold_slack_ns=0.005448 ...

with electrical 13 of 13, slack 48 of 48 and clocks 19 of 19. Setup is
+25.2 ps at SS and hold +5.4 ps at the worst corner.

Flat timing (``checks/flat_timing.sh``) first failed every clock by up to
3.6 ns: its sessions read the top's constraints as sign-off wrote them, in
ns, in a session that counts in ps. Both flat scripts now read that file in ns
and check the period as read. The second run meets setup and hold in both
modes and fails two items::

   func slow  FAIL  clock block clk_div2 skew 108.4 ps, target 100 ps
   shift slow  FAIL  1 unconstrained endpoints, u_sequencer/u_sequence_reset/stage1$_DFF_PN0_/D

The boundary table, flat against the top's run with the lane's views, is in
``runs/boundary_eco_rerun.txt``; at SS in functional mode the lane inputs
read 21.4 ps of setup slack flat against 65.0 ps through the views. Not
analysed further in this run.
