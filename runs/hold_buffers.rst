Hold buffers by clock, sixth pass
=================================

The fifth pass's functional hold repair at FF put 5,315 buffers on 2,677
endpoints, and the count had not been broken down. A census procedure
(``report_hold_buffers`` in ``flow/ilkn_tx/report.tcl``) follows each hold
buffer through buffers to the first endpoint it reaches and counts it under
the launching and capturing clock of that endpoint's worst hold path. It ran
at FF on the database after the functional hold stage (``5_2_hold.odb``),
with the placement estimate and M5 clock wires as the stage itself uses.

Before
------

The flow of commit 1383e2a, rebuilt to its global route stage. The clock tree
stage had put in 141 buffers at SS and the functional hold stage 4,243 at
2,274 endpoints::

   hold buffers at fast: 4384
      2083 buffers  1403 endpoints  clk_div4   -> clk_div4   SRAM pin
       838 buffers   692 endpoints  clk_div4   -> clk_div4   scan input
       779 buffers   381 endpoints  cl_clk     -> clk_div4   register D, from a port
       433 buffers   416 endpoints  pass_clk   -> pass_clk   scan input
        37 buffers    37 endpoints  clk_div2   -> clk_div2   scan input
        35 buffers    12 endpoints  clk_div4   -> core_clk   lane pin
        26 buffers     5 endpoints  core_clk   -> core_clk   scan input
        24 buffers     5 endpoints  core_clk   -> clk_div4   scan input
        ... 18 more groups of 1 to 23 buffers

Cause
-----

The largest group is not a crossing. It is the SRAM inputs, which need about
50 ps of hold at every corner in the SRAM's view, and whose clock pins came
after the mean of the clk_div4 registers. The clock tree stage hangs each
SRAM's clock buffer on the input net of the leaf buffer nearest the SRAM, and
at FF that put the SRAMs from 351 to 400 ps against a register mean of
351.9 ps (SRAMs 4 and 5 latest). Every SRAM input then needed the SRAM's
hold time plus the lateness of its clock in buffers.

The crossings that the specification names as a hold risk (core_clk to
the divided clocks) hold only a few dozen buffers. They stay few because the
design registers every lane pin on core_clk and keeps the divided domains
apart from core_clk in the top.

The client inputs (779) count from the ``cl_clk`` port with a minimum input
delay of 0, and the scan inputs (838 and 433) are the short hops between
neighbouring flops of a chain. Both are inherent to those interfaces and
were left as they are.

Fix
---

``flow/ilkn_tx/cts.tcl`` moves each SRAM's clock buffer up its branch, one
buffer stage at a time, until the SRAM is clocked at least 15 ps ahead of
the clk_div4 registers' mean, and never more than 70 ps ahead of the latest
register, so that the domain stays inside its 80 ps skew target. In the
sixth pass's clock tree stage (SS, placement estimate) ten SRAMs moved one
stage and two stayed, from 591.5 to 601.6 ps against a mean of 606.3 ps and a
latest register at 643.5 ps.

A first attempt of the same pass also moved the forwarded clock gates next
to their ports (see *Pin slew, sixth pass*). That made ``cl_clk`` leave the
block earlier, and the clock tree stage's hold repair at SS put 5,724
buffers on 820 client inputs, which the census showed at once. The gates now
take a delay chain that holds each forwarded clock no earlier than its
domain's register mean, and that attempt was stopped.

After
-----

The same census on the sixth pass's functional hold stage at FF (run record:
*Top sixth pass*)::

   hold buffers at fast: 5579
      3822 buffers   804 endpoints  cl_clk     -> clk_div4   register D, from a port
       795 buffers   727 endpoints  clk_div4   -> clk_div4   scan input
       397 buffers   342 endpoints  clk_div4   -> clk_div4   SRAM pin
       338 buffers   338 endpoints  pass_clk   -> pass_clk   scan input
        59 buffers    23 endpoints  s_axil_aclk -> clk_div2   register D, from a port
        52 buffers    52 endpoints  clk_div2   -> clk_div2   scan input
        44 buffers     4 endpoints  core_clk   -> core_clk   scan input
        ... 6 more groups of 2 to 26 buffers

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group (FF)
     - Before
     - After
   * - SRAM inputs
     - 2,083 at 1,403 endpoints
     - 397 at 342 endpoints
   * - client inputs
     - 779 at 381 endpoints
     - 3,822 at 804 endpoints
   * - scan inputs, clk_div4
     - 838 at 692 endpoints
     - 795 at 727 endpoints
   * - scan inputs, pass_clk
     - 433 at 416 endpoints
     - 338 at 338 endpoints
   * - all
     - 4,384
     - 5,579

The SRAM group, the one this fix aimed at, fell by 1,686. The total rose,
because the forwarded clock's new delay chain aims the ``cl_clk`` port at the
mean of all clk_div4 registers, which is earlier than the ingress registers
that capture the client inputs; the fifth pass's slow forwarded-clock wire had
made the port late, and that lateness had covered those inputs' hold. That
group is the next to fix, at the forwarded clock's target, and the crossing
skew targets are untouched by it. The counts of the routed database were not
taken.


Seventh pass
------------

Each forwarded clock's delay chain now runs until its port's early arrival,
which the inputs' hold checks count from, reaches the late arrival of the
latest register that captures one of its inputs (run record: *Top seventh
pass*). The functional census at FF after the functional hold stage::

   hold buffers at fast: 2344
       879 buffers   684 endpoints  clk_div4   -> clk_div4   SRAM pin
       836 buffers   731 endpoints  clk_div4   -> clk_div4   scan input
       321 buffers   309 endpoints  pass_clk   -> pass_clk   scan input
       112 buffers   112 endpoints  cl_clk     -> clk_div4   register D, from a port
        42 buffers    42 endpoints  clk_div2   -> clk_div2   scan input
        41 buffers    28 endpoints  clk_div2   -> s_axil_aclk other
        ... 10 more groups of 3 to 20 buffers

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group (FF)
     - Commit 1383e2a
     - Sixth pass
     - Seventh pass
   * - client inputs, functional
     - 779 at 381 endpoints
     - 3,822 at 804 endpoints
     - 112 at 112 endpoints
   * - SRAM inputs
     - 2,083 at 1,403 endpoints
     - 397 at 342 endpoints
     - 879 at 684 endpoints
   * - all, functional census
     - 4,384
     - 5,579
     - 2,344
   * - shift hold stage at FF
     - not run
     - 1,505
     - 3,694

The functional count fell by 3,235, but the shift hold stage added 2,189
more than before, most of them on the same client inputs, which shift mode
times into the ingress registers' D pins from the scan_clk reference
register. On the worst of them about 53 of the 57.6 ps to cover is the
derate on the two clock paths, which the timer does not credit for an input
delay through a reference pin (run record: *Top seventh pass*); the
specification's budgets hold the minimum input delay at 0 in shift mode.
That group is not reduced yet; a shorter shift-mode clock path would reduce
it. Four SRAMs (0 to 3) could not climb their
branch without going more than 70 ps ahead of the latest register, and SRAM
9 stayed too, which raised the SRAM group from 397 to 879.
