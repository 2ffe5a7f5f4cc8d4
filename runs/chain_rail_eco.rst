Scan chain tail, first-row ground rail and lane-pin swaps
========================================================

The fifth attempt of the reset rebuild (record *Short rst_n pulses and the
rebuild from a clean checkout*) left the top with three misses: the port skew
of ``core_clk`` (416.1 ps at SS against 47.1 ps), the top's VSS drop (2.21%
against its 2% share) and one flat timing path (-7.6 ps at SS from
``scan_in[14]`` into lane 3). Three stages on the routed database address
them, between the late setup ECO and the finishing stage. This record covers
those stages and the sign-off run that followed, which resumed from the fifth
attempt's stage databases in a copy of its build folder.

Ground rail under the strap ends
--------------------------------

The VSS voltage map of the fifth attempt's sign-off run (``ir/VSS.voltage.csv``)
was read in 10 um squares and then row by row. Every point over 12 mV lies in
one row, the first above the lanes, whose ground rail is at y = 103.14 um::

   y (um)   worst drop in 5 um columns from x = 150 to 185 um (mV)
   103.14   14.6  15.1  15.4  15.5  15.4  15.1  14.7
   103.68    0.8   1.3   1.4   1.1   1.3   0.9   0.7
   104.22    0.5   0.7   0.9   1.0   0.8   0.7   0.5

A query of the routed database shows why. The core grid keeps 1.08 um from
each lane, so the lanes' top edge at 102.06 um puts the first rail at the
keep-out's edge, and the M5 ground straps of the strip start at 103.668 um,
on the next rail up::

   VSS M5 158952 103668 159168 216012 STRIPE
   VSS M2   2160 103131 414072 103149 FOLLOWPIN
   VSS M2   2160 103671 414072 103689 FOLLOWPIN

That rail was fed only from the M5 straps in the channels between the lanes,
up to 52 um away along 18 nm of M1 and M2, and the register band above lane 1
draws the most current in it. The VDD rail of that row, at 103.41 um, is
under the VDD straps' ends and has its stacks.

``flow/ilkn_tx/rails.py`` (``make top-rails``) copies each strap's M2-to-M5
stack at its lowest rail down to the rail below its end, when that rail lies
within 1.2 um, and lengthens the strap to it. A stack that comes within two
minimum spacings of a clock net or the other supply is left out, so that no
clock wire moves; signal nets within that clearance are listed and routed
again by the chain ECO's routing session. On this database it found 77 such
stacks, all on VSS over the lanes, added 69, left out 8 beside clock nets,
and listed 100 signal nets.

Scan chain 18
-------------

Chain 18 ended on the two divider flip-flops, which are clocked at the root
of the core_clk tree::

   chain 18: 1263 flops, ends on 2 root registers (u_clocking/u_divider/div2_q$_DFF_P_,
   u_clocking/u_divider/div4_q$_DFF_P_), leaf u_clocking/u_divider/phase_out\[0\]$_DFF_P_
   at 521.4 ps, mean 536.7 ps

The lane chains and chains 16, 17 and 19 have no such tail. Any order in which
a leaf register follows a root register has a step whose capture clock comes
about 430 ps after its launch clock in functional mode, where the SDC times
scan paths on ``core_clk``. In shift mode every register of the top is on
``scan_clk`` within 106 ps (flat timing of the fifth attempt), so the step
needs hold buffers for functional mode only. The chain ECO
(``flow/ilkn_tx/chain.tcl``, ``chain_find.tcl``, ``chain_apply.tcl`` and
``chain_check.tcl``, ``make top-chain``) moves the chain's last leaf register,
``phase_out[0]`` of the divider, behind the two root registers: they take its
scan input, it takes the clk_div4 register's output, and ``scan_out[18]``
takes its output. The chain keeps its 1,263 registers. The counting sessions
put BUFx2 cells on the new step until its hold reached 25 ps on wires not yet
routed: 20 at SS (45.1 ps) and 24 at FF (28.7 ps). The routing session
placed the larger count and routed 129 nets: those of the moved pins and new
cells, and the 100 that ``rails.py`` listed.

Lane-pin paths in the late setup ECO
------------------------------------

The failing flat path runs from ``scan_in[14]`` through two RVT buffers of
the top into lane 3, where the lane's first buffer sees 134.8 ps of
transition::

   1026.3 v place21384/Y (BUFx6f_ASAP7_75t_L)
   1170.7 v slew_fix33518/Y (BUFx4_ASAP7_75t_R)      slew 68.2 -> 134.8 at the lane pin
   1271.3 v u_lane3/hold2925/Y (BUFx2_ASAP7_75t_R)   60.7 ps

The lane's views carry their input checks at 0 ps of transition, so the top's
own timing reads that pin 28.5 ps better. ``swap_find.tcl`` now gives paths
into lane pins 30 ps more margin (45 ps), which on this database added one
such path and two LVT swaps (27 cells in all against 25).

Results
-------

The routing session's detailed router ended with no violation (668 after
its first pass, then 42, 25 and 0), and the chain stage's timing sessions on
the extracted result read::

   chain 18 leaf u_clocking/u_divider/phase_out[0]$_DFF_P_/SI: hold 39.3 ps, setup 769.9 ps (func, fast)
   worst hold slack 6.2 ps at u_packet_path/u_queue/side[390]$_DFFE_PP_/SI (func, fast)
   worst hold slack 4.5 ps at u_packet_path/u_framer/fc[4]$_DFF_P_/D (shift, fast)
   chain 18 leaf u_clocking/u_divider/phase_out[0]$_DFF_P_/SI: hold 152.6 ps, setup 506.2 ps (func, slow)
   worst setup slack 8.1 ps at u_control/_2324_/D (func, slow)

Given a database with four hold buffers in place of 24, the FF session of
``chain_check.tcl`` stopped the stage as it should (hold -190.1 ps at the
leaf, exit status 1).

``make signoff`` at commit 1498a1a (``SIGNOFF_FLAGS=--record``) resumed from
the late setup ECO stage, whose inputs had changed, and redid the lane's
sign-off, which read its figures as before::

   SIGNOFF PASS ilkn_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ilkn_tx (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every item of the top's ``clocks`` and ``ir`` checks passed, and each check
failed only on the pending rows that no longer matched a miss::

   fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ilkn_tx:clocks:port_skew/func/SS/core_clk: remove the row
   fail pending/drop/VSS: nothing fails under the pending row ilkn_tx:ir:drop/VSS: remove the row

With those four rows removed from ``signoff/pending``, the top's sign-off was
run again on the same databases (``signoff run signoff/ilkn_tx.toml -j 12
--record``, its own output folder)::

   SIGNOFF PASS ilkn_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top sign-off)
     - Fifth attempt
     - This run
   * - port skew of core_clk, func, SS / TT / FF
     - 416.1 / 309.2 / 246.6 ps
     - 20.3 / 16.0 / 13.5 ps
   * - IR drop, VDD / VSS
     - 1.21 / 2.21%
     - 1.21 / 1.40%
   * - worst VSS point
     - ``u_lane_ports1/lane_rst`` (167.0, 103.1)
     - ``hold29137`` (409.2, 2.7), bottom strip
   * - setup, func, SS
     - +8.0 ps
     - +8.1 ps
   * - hold, shift, FF / func, FF
     - +4.7 / +6.1 ps
     - +4.5 / +6.2 ps
   * - output setup at ``scan_out[18]``, func, SS
     - (driven from the root)
     - +25.4 ps, from ``phase_out[0]``
   * - flat timing, func, SS, core_clk setup
     - -7.6 ps
     - +25.4 ps (``scan_in[14]`` into lane 3: +35.0 ps)
   * - cell area
     - 7,024.7 um2
     - 7,026.5 um2

The port registers of ``core_clk`` are now within 20.3 ps of their mean at SS
(``u_lane_ports0/buffer_error`` the farthest), and ``phase_out[0]`` is the
register of ``scan_out[18]`` in shift mode as well, 58.3 ps from the mean of
``scan_clk`` against 500 ps. The worst VSS point moved to the bottom strip
under lane 3, where the drop is the one that the strip's M6 straps gave
before. The IR sum over both levels (``checks/ir_sum.py``) is
1.48% on VDD and 1.64% on VSS against 3% (``IR PASS``).

Flat timing passes (``CLOCKS PASS``, ``FLAT PASS``): at SS insertion from the
block port 586.3, 602.9 and 598.0 ps (core_clk, clk_div2, clk_div4), skew
through the hierarchy 67.0, 59.5 and 83.9 ps, top-to-lane crossings 57.9 ps
at most; hold 5.2 ps (func, FF) and 4.5 ps (shift, FF) at its worst. The
scan shift simulation of the top's final netlists passed (21 passed, 0
failed, chain 18 with 1,263 flip-flops), as did the other own checks of the
script: utilization (lane 52.0%, top 55.7%), SLVT share (0% at both
levels), floorplan of both levels, channels (6.264 um), the lane's scan shift
(5 passed) and the four-state simulation (50 passed). The script ended with
16 passed and 1 failed, the failure being the top's sign-off above.

What was not run or checked
---------------------------

The top's hand-off views were built again from the final databases (``make
handoff-top handoff-check-top``, 55 minutes beside the sign-off run): labels
and ports pass, and the models put every port within 10 ps of the full
netlist, +9.6 ps at SS (``s_axil_wstrb[2]``) and +4.7 ps at FF
(``pass_out[136]``). The lane's views are those of the fifth attempt, whose
lane databases this run kept. Chain 18's step into ``phase_out[0]`` takes 24 BUFx2 cells because the
divider flip-flops stand at the clock root; a restitch at the placement stage
that keeps the root registers off a chain's end would need none, but needs a
new layout of the top. ``chain_check.tcl`` prints each leaf once for each of
the two count lists. Of the 77 stacks under the strap ends, 8 beside clock
nets were left out.
