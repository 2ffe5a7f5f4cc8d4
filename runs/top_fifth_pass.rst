Top route and sign-off, fifth pass
==================================

The top was rebuilt from its grid stage with the fixes that the fourth
pass's sign-off run called for (commits 085750a and e039e75), on the third pass's synthesis and floorplan and the lane views
of that pass. The RTL is that of commit 0165cfb. Every stage ran on fourteen
threads. The lane was not rebuilt; its sign-off run of the third pass
stands.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Finding (fourth pass)
     - Fix (fifth pass)
   * - About 49,000 routing markers and most of the 32,786 DRC markers in
       the top cell. The ECO stage's database held no router patch: 0 in
       the first 5,000 nets, against 6,933 in the routed database it read.
       It extracted parasitics and then wrote its database.
     - The ECO stage runs in two sessions. ``eco.tcl`` extracts, chooses
       the LVT swaps and writes them to a list; ``eco_apply.tcl`` reads the
       routed database again, applies the list with no extraction and
       writes the ECO database. A scratch run of both sessions on the
       fourth pass's routed database swapped the same 10 cells and kept
       all 6,933 patches of the first 5,000 nets.
   * - VSS drop of 11.73% in the bottom row, y = 2.70 um, and nowhere else.
       The two rows between the core's south edge and the lanes have VSS
       rails at y = 2.16 and 2.70 um. The grid's 1.08 um keep-out around the
       lanes began at 2.70 um, and the M5 stubs below the lanes ended at
       2.616 um, so the upper VSS rail had no via to them and was fed from
       the channels between the lanes alone.
     - The lanes' grid keeps 0.54 um on their south side. In the grid
       stage the VSS stubs now reach 2.856 um with a via stack on both VSS
       rails (read from the grid database).
   * - 1,897 markers of M7.W.3 (an M7 width that is an even multiple of
       32 nm). The M5-to-M8 stacks had three cuts at 80 nm across the
       0.216 um strap, which made each M7 pad 192 nm wide.
     - Two cuts at 128 nm across the strap (``-cut_pitch {0.128 0.08}``):
       each M7 pad is 160 nm, five times the minimum width. A scratch run
       of the kit deck's M5 to M9 rules on the new grid alone found no
       M7.W.3 marker.
   * - Shift-mode hold at FF missed by 8.1 ps from the ``cl_xoff`` inputs.
       The shift SDC counts the inputs from the register nearest the mean
       arrival. The flow picks that register as the SDC is read, before
       any estimate (``u_control/drops[16]``, 704.8 ps at FF on the
       placement estimate against a mean of 538.5 ps before the rank's
       chain); sign-off picks it on extracted wires.
     - The shift-mode hold sessions at FF give the ``cl_xoff`` inputs a
       minimum delay of -25 ps from the register nearest the mean on their
       own estimate, for the repair only.
   * - clk_div2 spread over 100.9 ps through the hierarchy. The top's
       clk_div2 registers came out about 70 ps earlier in extraction than on
       the global route's wires.
     - The global route stage aims the clk_div2 head's delay chain one
       buffer (25 ps) above the common target.

Two settings were tried in this pass and taken back, each on a stage's own
report:

* A slew margin of 40% in the global route stage's design repair (against
  65 pins over the slew limit in the fourth pass's sign-off run) repaired
  962 nets with 1,467 buffers, against 133 nets and 197 buffers at 20%, and
  the stage's own timing then missed hold at SS by 47.5 ps on the client
  outputs. The margin stays at 20%.
* The earlier input delay for every client and control input, not only
  ``cl_xoff``, made the shift-mode session at FF insert 5,265 hold buffers
  (2,367 with ``cl_xoff`` alone, 3,629 in the fourth pass), with chains of
  up to nine buffers on the control inputs; the global route stage then
  missed functional setup by 22.5 ps from ``s_axil_araddr[6]`` and stopped
  at its -20 ps gate.

Stages
------

Placement and the clock tree took about 22 minutes. Functional hold repair
at FF found 2,274 endpoints and inserted 4,243 buffers. The shift-mode
session at FF set the pass-through rank's delay chain in four rounds to 24
buffers (rank registers at 531.0 ps, the others at 531.4 ps) and inserted
2,367 hold buffers at 903 endpoints; the shift-mode session at SS inserted
100 at 100.

The global route had no overflow (M2 45.3%, M4 37.6%, M6 24.9% of
resources, 1,195,856 um). The worst strip cut uses 71.6% of the M4 tracks
(1,223 of 1,707 at x = 174.82 um) and 62.9% of the M6 tracks (1,136 of 1,805
at x = 200.74 um). Design repair on its wires found 133 slew violations and
inserted 197 buffers. The clock balance left the clk_div2 chain as it was
(600.8 ps against its 600.0 ps aim) and took two buffers out of the
core_clk chain. The stage's timing on its wires at SS:

::

   slow core_clk  setup wns     16.9 ps      slow core_clk  hold  wns     35.0 ps
   slow clk_div2  setup wns      9.4 ps      slow clk_div2  hold  wns     40.7 ps
   slow clk_div4  setup wns    183.0 ps      slow clk_div4  hold  wns     24.4 ps
   slow cl_clk    hold  wns    -11.9 ps (1 endpoint)
   slow clk_div4  sinks  3549  insertion min  589.7 mean  613.6 max  676.1 ps  skew  86.4 ps

In shift mode at SS the rank's chain came out by two buffers, to 22, which
left the rank registers at 844.7 ps against 868.5 ps for the others (the
next step, 38.0 ps, was more than the distance). The shift-mode session at
FF on the global route's wires found 588 endpoints and inserted 630
buffers, and the detailed routing stage's functional repair at FF 77
endpoints and 83 buffers.

Detailed routing took 88.5 minutes and ended with no violation:

::

   iteration   0      1      2     3    4    5   6   7   8   9
   violations  28,711 8,166  7,240 468  117  30  14  3   3   0

The ECO stage's first session, on extracted wires at SS, swapped 16 cells
in two rounds: five buffers on the path to ``scan_out[15]`` (-29.7 ps), then
eleven cells on the path from ``s_axil_araddr`` into
``u_control/s_axil_rdata[12]``, six of them shift-mode hold buffers
(+20.7 ps), which left the worst setup slack at +29.5 ps. The second session
applied the 16 swaps to the routed database. The final database keeps the
router's patches: 6,830 in its first 5,000 nets.

Finishing, with extracted parasitics at SS, functional mode:

::

   slow core_clk  setup wns     33.1 ps      slow core_clk  hold  wns     38.8 ps
   slow clk_div2  setup wns     29.5 ps      slow clk_div2  hold  wns     40.3 ps
   slow clk_div4  setup wns    145.6 ps      slow clk_div4  hold  wns     -7.7 ps (1 endpoint)
   slow pass_clk  setup wns    129.5 ps      slow pass_clk  hold  wns     36.9 ps

Own checks on the final top
---------------------------

Utilization 55.8% (limit 57%), SLVT 0% of 57,529 cells (19,689 LVT), every
floorplan item with ROUTED=1 (13 passed, no cell within 1.08 um of the 16
macros, every routed net at or below M7), channels 6.264 um, and a shift
through all 20 chains (15,384 scan flops with the lanes') pass.

Sign-off
--------

No full run was made on this pass, for want of time once its GDS was
written (the fourth pass's full run took 118 minutes). The checks that the fourth pass missed were run alone, in two runs
side by side, each into an output folder of its own:
``signoff run signoff/ilkn_tx.toml --only drc,lvs,ir,slack,electrical,clocks
-j 10`` and ``--only routing -j 4``. Each such run ends SIGNOFF PARTIAL or
FAIL as ``--only`` does, and each read the fourth pass's pending list, so
the rows that this pass no longer misses fail as stale rows ("nothing fails
under the pending row"); the list is now rewritten from these runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result on the fifth pass
   * - routing
     - no marker: each of its items fails only on a stale fourth-pass row
       (19 minutes, against 118 for the fourth pass's run with 49,057
       markers).
   * - drc
     - no judged marker in the 185 of 924 windows that the deck ran on;
       111,210 markers in 19 rules that stock blocks break too, which the
       check notes and does not judge. Among those are one M8.S.6 and one
       M8.S.8 marker over the whole die width at y = 2.616 to 2.656 um: the
       grid stage draws a 0.2 um VDD and a 0.2 um VSS M8 strap 40 nm apart
       along the bottom strip (they were there in the fourth pass too, at
       y = 2.176 to 2.616 um). The grid script asks for no such strap; where
       the grid generator makes them was not found. A run of the kit deck's
       M5 to M9 rules on the grid stage's layout alone marked the same pair
       and no M7.W.3.
   * - lvs
     - passes; the five M2 shapes that the fourth pass's GDS lacked are
       there.
   * - slack
     - setup met at every corner in both modes (+29.5 ps, func, SS). Hold
       misses by up to 7.8 ps: functional mode on one scan input at each
       corner (``u_control/errored[22]`` into
       ``u_packet_path/u_ingress/beat_data[19]`` SI, -7.7 ps at SS;
       ``u_control/errored[16]`` into ``u_control/xoff_sample[15]`` SI, -0.8
       ps at TT and -1.3 ps at FF), shift mode on two endpoints at each
       corner, worst ``pass_in[677]`` into ``u_pass_rank/data[677]`` (-4.9,
       -6.5 and -7.8 ps at SS, TT and FF). The ``cl_xoff`` inputs meet hold.
   * - electrical
     - 95 pins over the 320 ps slew limit at SS (47 at TT, 56 at FF), worst
       the port buffer ``output3418/A`` at 441 ps and the cl_clk gate's
       output at 423 ps; 76 of the 95 are gate inputs in the framer, at up
       to 399 ps, and they stay over the limit at FF, which points at
       driver strength and wire length rather than corner. Not analysed
       further.

Flat timing (``checks/flat_timing.sh`` on the lane's third-pass sign-off
output and the fifth pass's ``--only drc,lvs,ir,slack,electrical,clocks``
output) ends CLOCKS FAIL with one failure and FLAT FAIL with fifteen. The
clock failure is the top's clk_div4 skew, 88.5 ps at SS against 80 ps
(71.8 ps in the fourth pass; 86.4 ps already on the global route's wires).
clk_div2 through the hierarchy is 96.9 ps, within 100 ps: the lanes'
clk_div2 registers reach 605.3 ps, the top's 513.3 ps on average. Every
crossing and every insertion target is met. The timing failures: shift-mode
hold, -59.1 ps over 556 endpoints at SS and -44.4 ps over 970 at FF, worst
the ``pass_in[677]`` input into the rank, where the top's run with the
lane's view finds -7.8 ps at worst on two endpoints. The likely cause, not
confirmed: the flat run picks the register nearest the mean arrival among
both levels' registers, while the rank's delay chain aims at the top's
registers alone, and the chain was left 24 ps early at SS by the global
route stage (844.7 ps against 868.5 ps, with a step of 38.0 ps). Functional setup at SS misses by 22.8 ps from ``scan_in[12]`` into
the lane 3 scan input (3 endpoints), a path that the top's run sees only to
the lane's pin. The functional hold misses on the two scan inputs are the
top's run's. The D input of ``u_sequencer/u_sequence_reset/stage1`` is still
counted as unconstrained in shift mode at both corners, not analysed.
   * - ir
     - passes: VSS 1.83% (12.8 mV at a core_clk leaf buffer at the lanes'
       north edge, 183.4, 103.1 um), VDD 0.84%, against 2%. The bottom row
       no longer shows. The two levels' drops added (``checks/ir_sum.py`` on
       the lane's sign-off output and this run's) give 2.07% VSS and 1.11%
       VDD against 3%: IR PASS.
   * - clocks
     - passes, 16 of 16 items.

What was not run
----------------

No full sign-off run was made on the fifth pass, so the checks not named
above (among them rtl, power, grid, placement, sdc, constrained and
exceptions) were last run on the fourth pass, whose full run passed them
all except rtl, which passed alone with its rows replaced; antenna was N/A
there. The lane was not
rebuilt. The slew misses, the hold misses on the scan inputs and the
pass-through input, the unconstrained reset synchroniser input in flat
timing and the origin of the bottom strip's M8 straps were not analysed
beyond what is written above. The full kit deck run on the grid stage's
layout alone was stopped after four hours at its V1 rules; only its M5 to M9
rules were run to the end.
