Clock skew of the top's clk_div4, sixth pass
============================================

Flat timing of the fifth pass gave the top's clk_div4 registers a spread of
88.5 ps at SS against the 80 ps target, latest at SRAMs 4 and 5, and
clk_div2 through the hierarchy 96.9 ps against 100 ps. The rebuild of commit
1383e2a to its global route stage showed the same shape on the global
route's wires::

   slow clk_div4  sinks  3549  insertion min  589.7 mean  613.6 max  676.1 ps  skew  86.4 ps

The SRAMs' clock pins hung a buffer stage below the leaves of the divided
tree (*Hold buffers by clock, sixth pass*). The same change that clocks them
ahead of the register mean takes them off the late end of the domain, and
it stops short of 70 ps before the latest register, so that they do not
become its early end either. In the sixth pass's clock tree stage, at SS on
the placement estimate::

   slow clk_div4  sinks  3549  insertion min  583.5 mean  609.2 max  652.8 ps  skew  69.3 ps

(after the SRAM buffers moved), and 69.3 ps again after the delay chains.
clk_div2 was not changed in this pass.

On the sixth pass's global route wires::

   slow clk_div4  sinks  3549  insertion min  574.6 mean  602.6 max  662.4 ps  skew  87.8 ps

The SRAMs are now the early end, and the late end is set by the ingress
registers of the north band (643.5 ps against a mean of 606.3 ps already in
the clock tree stage). The skew therefore still misses, by 7.8 ps on the
global route's wires, and the next step is the ingress branch of the divided
tree, which the tree builder balances coarsely; the SRAM step's floor of
70 ps under the latest register follows that branch and would move the SRAMs
with it. clk_div2 through the hierarchy was not measured in this session.


Seventh pass
------------

``flow/ilkn_tx/skew.tcl`` moves the leaf buffer of the latest clk_div4 sink
one stage up its branch while that narrows the spread, at the clock tree
stage (limit 60 ps, placement estimate) and on the global route's wires
(limit 72 ps). At the clock tree stage the one leaf tried widened the spread
from 66.4 to 69.8 ps and went back. On the global route's wires::

   clk_div4: spread 80.2 ps before the late leaves, limit 72.0 ps
   clk_div4: clkbuf_leaf_237_clk_div4_regs one stage up, latest u_packet_path/u_striper/queue[4][149]$_DFF_P_/CLK, spread 80.2 to 73.2 ps
   clk_div4: u_packet_path/u_queue/g_sram\[3\].u_sram/sram_clock24291 one stage up, latest u_packet_path/u_queue/g_sram[3].u_sram/u_macro/rclk, spread 73.2 to 65.6 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk_div4 at SS
     - Sixth pass
     - Seventh pass
   * - clock tree stage
     - 69.3 ps
     - 66.4 ps
   * - global route, before the late leaves
     - 87.8 ps
     - 80.2 ps
   * - global route, end of stage
     - 87.8 ps (574.6 to 662.4 ps)
     - 64.8 ps (577.3 to 642.1 ps), last run of the stage

These are the global route's estimates; no extracted or signed-off figure of
the seventh pass exists, and the target counts sign-off's. clk_div2 through
the hierarchy was not measured.
