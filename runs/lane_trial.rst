Lane trial placement
====================

The first full-size run of ``ilkn_lane`` took the RTL of commit d5b60ba
(RS remainder from continuous assignments) through ORFS synthesis and the
project's floorplan, grid and placement stages (``make lane``, eight
threads). It decided the lane's outline and showed that the pipeline meets
all three clocks at the slow corner with margin.

Synthesis gave 32,829 cells and 4,360 um2, about 1.4 times the plan's
24,000 cells. The RS encoder alone is 10,673 cells and the codeword framer's
own logic 8,805. The floorplan sized the core at 52% of the area after the
scan swap, a square of 93.96 um inside a 98.28 um die, against the plan's
80 x 82 um.

::

   Design area 4452 um^2 50% utilization.
   tns max 0.0
   wns max 0.0
   u_framer/u_encoder/parity[292]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1797.40 1294.74  502.66 (MET)
   u_framing/lane_id_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 3603.68 2978.51  625.17 (MET)
   scan_out[2] (output)                  442.35  180.26  262.10 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - placed cells (taps aside)
     - 31,141 (1,221 taps)
   * - scan flops and chains
     - 2,634 in chains of 659, 659, 659 and 657
   * - utilization
     - 50.0%
   * - threshold mix
     - 45% LVT, 55% RVT, no SLVT
   * - worst setup slack at SS, core_clk
     - +262 ps (a scan output port)
   * - worst setup slack at SS, clk_div2
     - +503 ps (RS parity register)
   * - worst setup slack at SS, clk_div4
     - +625 ps

Clocks were ideal, so hold and clock skew were not timed, and the placement
is global placement with design repair, not yet legalised. The encoder's
worst path spends about 550 ps of its 1,295 ps on the fan-out of the
``in_first`` register to 600 parity flops through four buffers, so a copy of
that register is the first fix if the clock tree eats the margin.
``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing.
