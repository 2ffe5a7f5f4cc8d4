Top port wires and the timing models
====================================

The top's Liberty models (*Hand-off views and their checks*) read the
pass-through ports up to 27.1 ps and the ends of scan chains 16 to 19 up to
25.2 ps off the full netlist at SS, and gave ``scan_in[16]`` to ``[18]`` no
arc. The clock pin move run (*Top clock pins far from their leaf, setup ECO
stage*) also failed sign-off's slew check at one pass-rank input by 0.1 ps.
This record covers the causes, the changes in the clock tree stage, the fix
stage and the model writer, and the full run of the top from its clock tree
stage that carries them.

Causes
------

The ``pass_clk`` port drove 200 um of wire to the pass-through root
multiplexer at the middle of the rank (4.5 kOhm, 39.3 fF), with no buffer of
its own. The model gives that pin its 39.3 fF as a lumped capacitance, which
the constraints' BUFx4 then drives, while the full netlist drives the
resistive net. The pass_clk arrivals differ by about 26 ps between the two,
and every port timed on pass_clk (``pass_in``, ``pass_out``, chain 19) moves
by that much, in opposite directions for setup and hold.

The top's chains 16 and 17 end on lane port registers near the lanes, and
their last wire buffer stood next to them: ``scan_out[16]`` was driven by a
BUFx24 at (131.0, 110.2) through 225 um of wire, with 104 ps of wire delay and
315 ps of slew at the port (SS). ``write_timing_model`` leaves the port nets
without parasitics, so the model's output arcs missed about 22 ps of that wire.

``scan_in[16]`` to ``[18]`` are timed on core_clk and captured by clk_div4
registers (``scan_in[16]`` at ``u_ingress/beat_data[766]``). The model writer
keeps arcs only against clocks that enter on a port, as for the forwarded
clocks, so these ports got none. The first arcs written for them from the
full netlist's slacks were 88 ps optimistic at SS, because a check in the
model takes its related clock's uncertainty (core_clk, 28.2 ps at setup)
where sign-off takes the capturing register's (clk_div4, 112.9 ps).

Changes
-------

* ``flow/ilkn_tx/cts.tcl`` puts a BUFx12f beside the ``pass_clk`` port,
  which drives the wire to the root multiplexer, as the core_clk port already
  had. Each scan output whose driver stands more than 30 um from its port gets
  a BUFx2 beside the port (chains 3, 16, 17, 18 and 19).
* ``flow/ilkn_tx/fix_apply.tcl`` lists pins over 310 ps at SS for slew
  buffers, 10 ps under the limit, because its own routing took
  ``u_pass_rank/data[188]`` from 318.9 to 320.1 ps on the clock pin move run.
* ``flow/handoff/forwarded.tcl`` gives each port that is timed on a clock
  from a port but captured or launched on a clock divided inside the block
  check or output arcs from the full netlist's slacks, related to the clock's
  own port, moved by the arrival at the budget's reference pin and, at
  inputs, by the difference between the capturing clock's uncertainty and the
  related clock's. ``flow/handoff/records.tcl`` records the reference pins
  and the clock uncertainties of the constraints for it.

The model writer change was first run on the clock pin move run's databases
(``make handoff-top handoff-check-top``, three threads): ``scan_in[16]`` to
``[18]`` read 203.8 / 117.4 ps in the full netlist and 207.3 / 117.4 ps
through the model at SS (setup / hold of ``scan_in[16]``), within 6.4 ps for
the three ports at SS and 1.5 ps at FF, and the client and control ports did
not move. The pass-through ports and ``scan_out[16]`` to ``[18]`` failed as
before on that database, which has neither of the clock tree stage's changes.

Run from the clock tree stage
-----------------------------

``make top-timing`` (eight threads, fourteen for detailed routing) ran the
top from its clock tree stage in a copy of the clock pin move run's build
folder, whose placement and lane views are the release run's. The clock tree
stage placed the ``pass_clk`` trunk buffer and five scan output buffers. The
first try stopped in the fix stage::

   slew pins over the limit at SS: 111 on 49 nets
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'clkbuf_0_clk_div2/A'

The 310 ps listing had taken in a pin on the net from the clk_div2 balance
buffers to the tree's root buffer. The listing now passes over clock pins,
which the stage lists against the 60 ps clock limit on their own, and the
fix stage ran again from its start (commit 487976a)::

   slew pins over the limit at SS: 110 on 48 nets
   slew buffers: 48
   hold buffers: 253 at 246 endpoints
   nets routed again: 595

The setup ECO stage swapped seven cells to LVT for the setup paths to
``scan_out[14]`` and ``[12]`` and moved the same 16 clock pins. Every routing
pass ended with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Finishing stage, extracted, SS unless marked
     - Release 1.0 run
     - Clock pin moves
     - Port wires
   * - top clk_div4 registers
     - 538.3 to 618.4 ps, 80.1 ps
     - 538.5 to 612.6 ps, 74.1 ps
     - 538.9 to 605.2 ps, 66.3 ps
   * - pass_clk registers
     - not recorded
     - 291.1 to 321.7 ps, 30.6 ps
     - 257.4 to 292.7 ps, 35.3 ps
   * - functional setup
     - +14.4 ps (clk_div2)
     - +14.5 ps (clk_div2)
     - +0.8 ps (clk_div2, ``u_control/s_axil_rdata[1]``)
   * - functional hold, FF
     - +6.8 ps
     - +6.8 ps
     - +8.6 ps (clk_div4)
   * - fix stage: slew and hold buffers
     - 44, 371 at 343 endpoints
     - 44, 386 at 348 endpoints
     - 48, 253 at 246 endpoints

The AXI read path from ``s_axil_araddr[2]`` to ``u_control/s_axil_rdata[1]``
stays the worst setup path, now with 0.8 ps to spare.

Sign-off of the first database
------------------------------

``signoff run signoff/ilkn_tx.toml -j 12`` on that database passed the
electrical check (13 of 13, no pin over 320 ps), setup and hold at every
corner, DRC and LVS, and failed three netlist checks::

   FAIL  equiv        6 of 7 items passed, 38 s
           fail loops: only in the final netlist: the loop through scan_out[3], the loop through scan_out[16], ...
   FAIL  structure    5 of 7 items passed, 49 s
           fail drivers: 5 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[16], ...
   FAIL  rtl          7 of 8 items passed, 657 s

The clock tree stage had given each new scan output buffer a new net to the
port and left the old net, named after the port, on the wire ahead of the
buffer. The netlist writer then wrote ``.Y(scan_out[3])`` for the old driver,
which joins the port itself, and ``assign scan_out[3] = scan_out_3_port`` for
the buffer: a loop through the buffer and two drivers on the port. The layout
was right, so LVS passed. The hand-off model check on the same views read
``scan_out[3]`` and ``[19]`` with no finite setup slack in the full netlist,
and every pass-through port within the margin. The run was stopped after
these checks, and the finishing stage (``flow/ilkn_tx/finish.tcl``) now
gives each port's net the port's name and the wire ahead of it a name of its
own, before fill, stream and extraction. Only the finishing stage and what
follows ran again.

Sign-off and checks
-------------------

With the port nets named after their ports, ``make top-timing`` ran the
finishing stage and the timing reports again (the rest was unchanged), and
``signoff run signoff/ilkn_tx.toml -j 12`` on the result, with the lane's
sign-off output of the release run (the same lane database), ended::

   SIGNOFF PASS ilkn_tx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Then ``checks/flat_timing.sh``, ``checks/ir_sum.py`` and the database checks
of ``make signoff`` (utilization, SLVT share, floorplan, channels, scan shift
of both levels, four-state simulation) all passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clock pin move run
     - Port wire run
   * - top sign-off
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS, 30 checks
   * - setup, func, SS
     - +14.5 ps
     - +0.8 ps (``u_control/s_axil_rdata[1]``)
   * - hold, shift, FF / func, FF
     - +4.7 / +6.8 ps
     - +4.8 / +8.6 ps
   * - pins over the slew limit
     - 1 (320.1 ps)
     - 0
   * - top clk_div4 spread, flat timing, SS
     - 74.1 ps
     - 66.3 ps (538.9 to 605.2 ps)
   * - top pass_clk registers, flat timing, SS
     - 291.1 to 321.7 ps
     - 257.4 to 292.7 ps
   * - IR drop, top VDD / VSS; sum with the lane
     - 1.43 / 1.98%; 1.71 / 2.22%
     - 1.43 / 1.97%; 1.71 / 2.21%
   * - cell area
     - 6,987.3 um2
     - 6,979.7 um2

``make handoff handoff-check`` (three threads) on the same databases:

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Model minus full slack (ps)
     - Ports
     - SS
     - FF
   * - client
     - 821
     - -6.7 to +7.3
     - -2.6 to +3.0
   * - control (AXI4-Lite)
     - 107
     - -8.3 to +10.0
     - -2.9 to +3.4
   * - PMA outputs
     - 200
     - -4.1 to +6.1
     - -1.9 to +2.6
   * - ``pass_in``
     - 1,056
     - -3.1 to +7.9
     - -1.1 to +2.2
   * - ``pass_out``
     - 1,056
     - -10.9 to +12.8
     - -10.7 to +12.7
   * - scan ports, all 40
     - 40
     - -5.6 to +8.0
     - -3.2 to +4.0

::

   slow model  FAIL  5 port slacks differ by more than 10 ps, the largest: pass_out[1047] max full 303.4 model 316.2 ps; ...
   fast model  FAIL  2 port slacks differ by more than 10 ps, the largest: pass_out[1047] max full 469.0 model 481.7 ps; ...
   MODEL FAIL ilkn_tx within 10 ps: slow-model fast-model

The check fails at 5 port bounds at SS and 2 at FF, against 4,238 and 2,214
on the release run. The ports over the margin are ``pass_out[1047]``,
``[1052]``, ``[1053]`` and ``[1014]``, whose output buffers stand 110, 84, 68
and 68 um from their ports (``pass_out[5]``, within the margin, has its
buffer 9 um away). Their port wires are left out of the model's arcs, as the
scan outputs' were. The fix is the one made for the scan outputs, a buffer
held beside each port, which belongs in placement and needs a rebuild of the
top from that stage; it was not run. ``top_handoff_model`` stays in
``signoff/pending`` with these figures, after its third attempt (derate
correction, forwarded-clock arcs, and the changes of this record).

Not run: the lane's sign-off (its database and views did not change), a
``make signoff`` from a clean checkout with this flow, and the damaged-view
test on the new models.
