Top seventh pass
================

The seventh pass rebuilt the top from its placement stage on the lane views
with the derate correction (commit 05c8208 and later; the lane's database is
the one of its sign-off run), with the flow of commits ffbcf86 and 2b57d01:
forwarded clocks aimed at the registers that capture their inputs, and the
late clk_div4 leaves climbing a stage (``flow/ilkn_tx/skew.tcl``). Eight
threads a stage. The sixth pass's figures come from its own stage logs and
its census (run record: *Top sixth pass*).

Clock tree and hold stages
--------------------------

The forwarded clock chains at the clock tree stage (SS, placement estimate)::

   cl_clk: 15 delay buffers, port at 621.1 ps early and 725.0 ps late, latest capture register 618.2 ps
   s_axil_aclk: 5 delay buffers, port at 570.6 ps early and 663.8 ps late, latest capture register 568.5 ps

The late-leaf step tried one leaf at the clock tree stage and took it back,
since it widened the clk_div4 spread from 66.4 to 69.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sixth pass
     - Seventh pass
   * - Hold buffers, clock tree stage at SS
     - 942 at 695 endpoints
     - 91 at 62 endpoints
   * - Hold buffers, functional hold stage at FF
     - 4,637 at 2,265 endpoints
     - 2,253 at 1,660 endpoints
   * - Hold buffers in the database after it (census, functional, FF)
     - 5,579
     - 2,344
   * - of them on client inputs (from ``cl_clk``)
     - 3,822 at 804 endpoints
     - 112 at 112 endpoints
   * - of them on SRAM inputs
     - 397 at 342 endpoints
     - 879 at 684 endpoints
   * - Shift hold stage at FF
     - 1,505 buffers at 958 endpoints
     - 3,694 buffers at 1,057 endpoints
   * - Pass-through rank's scan_clk chain (shift, FF)
     - not recorded at this stage
     - 25 buffers, rank at 546.8 ps against 561.4 ps
   * - clk_div4 skew, clock tree stage (SS)
     - 69.3 ps
     - 66.4 ps

The functional client-input group, the largest of the sixth pass, fell from
3,822 to 112 buffers. The total over both modes did not fall: the shift hold
stage put in 2,189 more buffers than in the sixth pass. A census of the
database after the shift stage, in shift mode at FF, counted every hold
buffer by the worst shift-mode hold path through it::

   hold buffers at fast: 7924
      5526 buffers   878 endpoints  scan_clk   -> scan_clk   register D, from a port
      1227 buffers  1085 endpoints  scan_clk   -> scan_clk   scan input
       883 buffers   686 endpoints  scan_clk   -> scan_clk   SRAM pin
       160 buffers   158 endpoints  scan_clk   -> scan_clk   other, from a lane pin
        ... 6 more groups of 3 to 56 buffers

The client inputs are timed into the ingress registers' D pins in shift
mode too (the SDFH cell's unconditioned D hold check, see *Hold on scan
paths, sixth pass*), and there they count from the scan_clk reference
register that the shift constraints choose at the register mean, not from
the forwarded clock. In the sixth pass the functional stage's buffers on
those inputs had covered the shift-mode need as well; now the shift stage
puts them in. A scratch session on the database after the shift hold stages
(FF, shift mode, global route's wires) shows where the need comes from, on
the worst client input::

   503.57 ^ u_packet_path/u_ingress/beat_data[155]$_DFF_P_/CLK   (reference pin, early arrival)
     0.00   input external delay
   561.17 ^ u_packet_path/u_ingress/beat_data[575]$_DFF_P_/CLK   (capture, late arrival)
     8.00   clock uncertainty
     0.00   clock reconvergence pessimism
     4.83   library hold time
    15.23   slack (MET), after seven hold buffers and the input buffer

The reference's early arrival and the capture register's late arrival take
the 0.95 and 1.05 derates on about 530 ps of clock path each, and the timer
gives an input delay through a reference pin no reconvergence credit, so
about 53 ps of the 57.6 ps between them is derate; the capture register
itself is only about 5 ps later than the reference's late arrival. The
specification's port budgets leave the minimum input delay at 0 in shift
mode (0% of the period), so this group is set by the shift clock's insertion,
which runs through the core_clk delay chain that balances the functional
trees, more than by the ingress registers' place in the tree.

In functional mode the ingress registers are among the latest of the domain:
at FF on the clock tree stage's database, the 14 latest clk_div4
leaves all hang below one level-5 buffer, ``clkbuf_5_26_0_clk_div4_regs``,
which drives 16 loads over 53.5 um, against 4 to 15 loads for the other 31
buffers of that level. A scratch split of that buffer into two, each half of
its loads behind its own copy, did not move the domain's latest sink
(66.4 ps spread before and after), because the striper's long leaf
(``clkbuf_leaf_237``, 65 um wide) then set it. Neither change is in the flow.

Global route
------------

The first global route stage stopped with a segmentation fault of the
router, in its callback for moved cells (``grt::GlobalRouter::addDirtyNet``),
when the placer legalised the repair's changes inside an incremental block;
the repair had taken out two buffers, which it had not done in the sixth
pass. The stage now routes the whole design again after its repair.

The late-leaf step on the global route's wires, in each run of the stage::

   clk_div4: spread 80.2 ps before the late leaves, limit 72.0 ps
   clk_div4: clkbuf_leaf_237_clk_div4_regs one stage up, latest u_packet_path/u_striper/queue[4][149]$_DFF_P_/CLK, spread 80.2 to 73.2 ps
   clk_div4: u_packet_path/u_queue/g_sram\[3\].u_sram/sram_clock24291 one stage up, latest u_packet_path/u_queue/g_sram[3].u_sram/u_macro/rclk, spread 73.2 to 65.6 ps
   clk_div4: 2 leaves moved, spread 65.6 ps (577.4 to 643.0 ps)

The second move is SRAM 3's own clock buffer. The step was meant to leave
the SRAM buffers to their own step, but its name test does not match their
hierarchical names; the move narrowed the spread and is kept in this pass,
and the comment in ``flow/ilkn_tx/skew.tcl`` that says otherwise is wrong.

The second run, with the whole design routed again after the repair, ended
at the stage's own gate::

   slow core_clk  setup wns    -24.3 ps  tns      -24.3 ps  failing     1
   slow clk_div2  setup wns    -21.5 ps  tns      -53.9 ps  failing     5
   Error: route.tcl, 177 setup at global route is -24.3 ps, too far from closure for detailed routing

The core_clk miss is the functional-mode path from lane 3's scan output pin
to ``scan_out[13]``, 425 um of wire from lane 3's scan pins to the scan ports
in the north-west corner, with a budget of 0.3 of the period. The clk_div2
miss is the control input ``s_axil_arvalid`` into ``s_axil_rdata[30]``, whose
five hold buffers (two from the functional, three from the shift hold stage)
and the later ``s_axil_aclk`` port leave its setup 21.5 ps short. A third run
added a setup repair by sizing alone on the fresh wires: clk_div2 then met
(+15.6 ps), and the scan output missed by 34.1 ps after the next fresh route.
A fourth run repairs with buffering at a 40 ps margin before the last route.
That fourth run met setup at the gate, with no overflow::

   slow clk_div4  sinks  3549  insertion min  577.3 mean  600.5 max  642.1 ps  skew  64.8 ps
   slow core_clk  setup wns     48.9 ps  tns        0.0 ps  failing     0
   slow clk_div2  setup wns     40.6 ps  tns        0.0 ps  failing     0
   slow clk_div4  setup wns    168.9 ps  tns        0.0 ps  failing     0
   slow clk_div4  hold  wns     28.1 ps  tns        0.0 ps  failing     0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route stage (SS)
     - Sixth pass
     - Seventh pass
   * - Worst setup
     - +22.2 ps (core_clk)
     - +40.6 ps (clk_div2)
   * - Worst hold
     - +23.2 ps (core_clk)
     - +28.1 ps (clk_div4)
   * - clk_div4 skew
     - 87.8 ps
     - 64.8 ps
   * - Overflow
     - 0
     - 0
   * - Cells and area
     - 55,389, 48,834 um2
     - 56,099, 48,889 um2

Routing
-------

The shift-mode hold stages on the global route's wires set the rank's
scan_clk chain to 23 buffers at SS (rank at 920.2 ps against 929.3 ps for
the other registers) and put in 941 hold buffers at 879 endpoints at FF (706
at 470 in the sixth pass).
The detailed route stage's functional hold repair at FF put in 49 buffers
at 49 endpoints, and the detailed router (twelve threads) ended clean::

   violations after each iteration: 27010 7452 6232 501 61 11 10 10 0

against 27,501 and 7,735 after the sixth pass's first two iterations.

Setup ECO and the hold and slew ECO stage
-----------------------------------------

The setup ECO on the extracted wires began at +12.7 ps (SS, at
``u_control/s_axil_rdata[1]``) and swapped 17 cells in two rounds, to
+27.2 ps. The hold and slew ECO stage (``make top-fix``) ran for the first
time. Its six listing sessions, one a mode and corner on the same
extraction, found no hold endpoint under its 5 ps margin::

   hold endpoints under 5.0 ps, func mode, fast corner: 0
   hold endpoints under 5.0 ps, func mode, slow corner: 0
   hold endpoints under 5.0 ps, func mode, typical corner: 0
   hold endpoints under 5.0 ps, shift mode, fast corner: 0
   hold endpoints under 5.0 ps, shift mode, slow corner: 0
   hold endpoints under 5.0 ps, shift mode, typical corner: 0

The functional SS session listed 95 pins over the 320 ps slew limit, worst
the pass-through rank's ``data[450]`` D pin at 430.3 ps. Its nets are long
wires with a weak driver: ``data[450]`` has one load at the end of 148.8 um
of wire (55.0 fF) from a placement repair BUFx3, ``data[448]`` 145.2 um from
another, a framer AO221x1 drives one load over 69.9 um (29.0 fF), and a
striper BUFx2 fanout buffer drives 24 loads over 46.4 um. The applying
session's design repair found 118 slew violations on the extracted wires but
only resized 7 cells and inserted no buffer, because it warned::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so it judged the buffering it could add on the kit's empty wire load. The
stage's design repair therefore does not repair slew as written; it needs
estimated parasitics (placement or global route) to buffer, and the long
single-load wires call for a wire length limit in the earlier repairs. Both
are for the next pass. The session routed the 34 changed nets again.

The stage's detailed route after its 7 resized cells and 34 rerouted nets::

   violations after each iteration: 541 77 63 2 0

Finishing
---------

The finishing stage (fill, GDS with the lanes, extraction) gave at SS on the
extracted wires::

   slow clk_div4  sinks  3549  insertion min  538.7 mean  566.4 max  612.4 ps  skew  73.7 ps
   slow clk_div2  setup wns     28.9 ps  tns        0.0 ps  failing     0
   slow core_clk  setup wns     36.9 ps  tns        0.0 ps  failing     0
   slow clk_div4  hold  wns     35.5 ps  tns        0.0 ps  failing     0
   cells 57087  area 48960.8 um2

and its session at FF (``6_timing_fast.log``) gave functional hold of
+7.1 ps at worst (clk_div4), +10.2 ps on core_clk and +13.7 ps on pass_clk.
The top's clk_div4 registers spread over 73.7 ps at SS, inside the 80 ps
target, against 88.5 ps in the fifth pass's flat timing; that is the
finishing stage's own figure, not sign-off's. The top's clk_div2 registers
sit at 490.9 to 502.7 ps there, earlier than on the global route's wires
(587.5 to 610.2 ps), which matters for clk_div2 through the hierarchy; that
was not measured. The routed picture is ``ilkn_tx_routed.png``.

Sign-off
--------

``signoff run signoff/ilkn_tx.toml -j 14 --record`` started on this pass's
final database once it was written. The session had to land while the run's
timing sessions were still going, so the run gave no verdict and
none of its slack, clock, electrical or IR figures exists. The checks
that had ended by then, in the run's own lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  bench        14 of 14 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  gatesim      18 of 18 items passed, 297 s
   PASS  placement    4 of 4 items passed, 770 s
   PASS  crossings    5 of 5 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 788 s
   PASS  rtl          7 of 7 items passed, 1350 s
   PASS  lvs          7 of 7 items passed, 1361 s
   PASS  grid         7 of 7 items passed, 2580 s
   PASS  drc          3 of 3 items passed, 2623 s

The drc and grid checks passed on the grid with the bottom strip's M6
straps, so the M8 pair of the fifth pass is gone from a routed top.

The equivalence and RTL checks cover the registers that synthesis merges
(``second_chan`` into ``second_row``, the lanes' ``st_count`` copies): both
passed, compared with ``scan_en = 0`` and with the scan outputs left out,
and the RTL check notes that 512 of 18,586 compare points (the framer's
``open_state`` bits among them) rest on 20,000 random cycles rather than a
full proof.

Hand-off views of the top
-------------------------

``make handoff-top handoff-check-top`` (two threads) beside the sign-off
run stopped twice in ``flow/handoff/constraints.tcl`` on the top's
``set_max_delay`` lines (both fixed), and a third
time in the derate correction of the SS model::

   Error: model.tcl, 29 pass_rst_n has a setup arc but no rise time

``pass_rst_n`` and ``rst_n`` carry only a ``set_max_delay`` and a hold false
path, so the correction finds no boundary time for them. Not fixed; the
top's views were not written.
