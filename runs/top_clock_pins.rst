Top clock pins far from their leaf, setup ECO stage
===================================================

The top's clk_div4 registers spread over 80.1 ps at SS against 80 ps in the
clk_div2 balance run. The latest two, the striper registers ``queue[4][149]``
and ``queue[6][149]``, stood behind the clock buffer that the hold and slew
ECO stage had put on their leaf wire. This record covers the change that
takes that buffer's cause away, and how far it was run.

Cause
-----

The clock tree stage left both registers on ``clknet_leaf_237_clk_div4_regs``,
62.3 and 58.5 um from its buffer, at the end of a thin leaf wire. Their clock
slew reached 87 ps at TT against the 60 ps that sign-off allows at a clock
pin, so the fix stage listed them and drove them from a BUFx4f of their own,
whose delay made them the latest clk_div4 sinks (618.4 ps). Another leaf of
the same tree, ``clknet_leaf_241_clk_div4_regs``, stands about 6 um from both.

On the release run's routed database (``6_route.odb`` with the extraction of
its setup ECO stage), 20 register clock pins lie more than 30 um from their
leaf buffer, all of them on clk_div4's tree.

Change
------

The setup ECO stage's first session (``flow/ilkn_tx/eco.tcl``) now moves each
register clock pin that lies more than 30 um from its leaf buffer to the
nearest leaf net of the same tree within 15 um. A leaf net takes at most two
such pins, and a move is left out when the earlier or later clock would leave
the register's setup paths under the stage's 25 ps margin. The list goes to
``6_eco.pins``, and the second session (``flow/ilkn_tx/eco_apply.tcl``)
reconnects the pins in the routed database and routes the old and new leaf
nets again, with the clk_div2 balance buffers' nets. The fix stage, which
extracts the result, then lists hold and clock slew on the moved registers.

Decision on the release run's database
--------------------------------------

``eco.tcl`` of this change ran on the release run's ``6_route.odb`` in a
scratch folder (four threads). It chose the same four clk_div2 balance
buffers and no swap as the release run's own stage, and 16 moves; four pins
had no leaf within 15 um with room. Arrivals at SS on the extracted wires,
read in a separate session (pin before the move, latest register of the new
leaf)::

   moved u_packet_path/u_striper/queue[4][149]$_DFF_P_/CLK now 600.5, leaf clknet_leaf_241_clk_div4_regs latest 560.7
   moved u_packet_path/u_striper/queue[6][149]$_DFF_P_/CLK now 600.4, leaf clknet_leaf_241_clk_div4_regs latest 560.7
   moved u_packet_path/u_ingress/beat_data[177]$_DFF_P_/CLK now 559.8, leaf clknet_leaf_76_clk_div4_regs latest 592.7

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk_div4 registers at SS, setup ECO stage
     - Earliest
     - Latest
   * - before the moves, 3,549 registers
     - 539.3 ps (``u_queue/side[125]``)
     - 613.0 ps (``u_ingress/beat_data[195]``)
   * - the 3,533 registers that do not move
     - 539.3 ps
     - 613.0 ps
   * - the 16 moved registers, at their new leaf's latest register
     - 542.9 ps
     - 592.7 ps

Each moved register takes the arrival of a leaf whose registers already lie
inside the domain's spread, so the moves leave the ends at 73.7 ps, and the
two striper registers come 39.7 ps earlier with a wire of about 6 um, which
the fix stage's slew listing should no longer catch.

Routed run
----------

After the release run, ``make top-timing`` in a copy of its build folder ran
the setup ECO stage and everything after it with this change (eight threads,
fourteen for detailed routing, as the release). The second session moved the
16 pins and routed 24 nets (the old and new leaf nets and the balance
buffers' nets) to 0 violations. The fix stage's listing then found no clock pin
over 58 ps of slew at TT, so no clock buffer was added, and three new hold
endpoints: ``beat_data[177]`` and ``[181]``, whose clock came 32.9 ps later
(-21.6 ps of shift-mode hold at TT), and ``queue[4][57]``'s scan input
(-0.1 ps at FF). The stage routed its changes to 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Finishing stage, extracted
     - Release 1.0 run
     - With the moves
   * - top clk_div4 registers at SS
     - 538.3 to 618.4 ps, 80.1 ps
     - 538.5 to 612.6 ps, 74.1 ps
   * - clk_div2 registers at SS
     - 566.5 to 578.3 ps
     - 566.2 to 578.0 ps
   * - functional setup, SS
     - +14.4 ps (clk_div2)
     - +14.5 ps (clk_div2)
   * - functional hold, FF
     - +6.8 ps (clk_div4)
     - +6.8 ps (clk_div4)
   * - fix stage: slew, clock and hold buffers
     - 44, 1, 371 at 343 endpoints
     - 44, 0, 386 at 348 endpoints
   * - nets routed again by the fix stage
     - 804
     - 822

The finishing stage's spread is the figure that flat timing checks for the top
(both read 80.1 ps on the release run).

Sign-off and flat timing
------------------------

``signoff run signoff/ilkn_tx.toml -j 12`` then ran on that database (54
minutes), with the lane's sign-off output of the release run, whose lane
database is the same file. It ended::

   FAIL  electrical   11 of 13 items passed, 1223 s
           fail slew/func/SS: 1 pins over; worst u_pass_rank/data[188]$_DFF_P_/D 0.3201 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_pass_rank/data[188]$_DFF_P_/D 0.3201 ns (at most 0.32)
   SIGNOFF FAIL ilkn_tx (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: setup +14.5 ps (func, SS), hold +4.7 ps (shift,
FF) and +6.8 ps (func, FF), IR drop 1.98% (VSS). Flat timing across the
hierarchy passed (``CLOCKS PASS``, ``FLAT PASS``) and reads the top's
clk_div4 registers at 566.3 ps mean and 612.6 ps latest, a spread of 74.1 ps
against 80 ps. The IR sum gave 1.71% (VDD) and 2.22% (VSS).

The pass-rank input ``data[188]`` is one of the long single-load wires from
the west input buffers. Read on the setup ECO stage's extraction, as the fix
stage reads it, its slew was 318.9 ps, under the limit, so the fix stage left
its net alone, and the stage's own routing then took it to 320.1 ps. The fix
stage now lists every pin over 310 ps at SS (148 pins on that extraction,
against 101 over 320 ps), so that a pin which its routing moves by a few
picoseconds has been buffered already. That change, and the result of the
next full run, are in *Top port wires and the timing models*.

The database of this run is therefore not signed off, and
``top_clock_skew`` stayed in ``signoff/pending`` until a database with both
the clock pin moves and a clean electrical check was signed off.
