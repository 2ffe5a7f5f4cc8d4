Top route and sign-off, fourth pass
===================================

The top was rebuilt from its grid stage with the grid's keep-out around the
lanes (commit 4acfb0f), on the third pass's synthesis and floorplan and the
lane views of that pass, and taken to GDS through a new setup ECO stage
(commit 9d573a2). The RTL is that of commit 0165cfb. Every stage ran on
fourteen threads. The lane was not rebuilt; its sign-off run of the third
pass stands.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Finding
     - Fix
   * - The third pass's detailed routing stalled at 57 violations, 56 of them
       at the lanes' north edge, between the ``st_word`` wires and the ends
       of the 0.216 um M5 straps 0.175 um above the lane edge.
     - The grid keeps 1.08 um from each lane. Detailed routing then ended
       with no violation (below).
   * - The finishing stage missed setup at SS by 28.8 ps on one endpoint,
       the ``scan_out[13]`` port, fed from the lane 3 ``scan_out[1]`` pin
       through six buffers and about 400 um of wire across the strip
       (scan_out[14] was next, at +12.9 ps).
     - A setup ECO stage (``flow/ilkn_tx/eco.tcl``) between detailed routing
       and finishing extracts the routed database and swaps each RVT cell
       on the worst path for its LVT twin until every path has 25 ps. The
       twins' abstracts differ only in the threshold implant layers, so no
       wire moves. It swapped 10 buffers in two rounds and left the worst
       setup slack at +37.3 ps (scan_out[12]).

Stages
------

Placement and the clock tree took 23 minutes. On the placement estimate at
SS, clk_div4 spread over 77.3 ps, against 85.1 ps in the third pass.
Functional hold repair at FF found 2,654 endpoints and inserted 5,251
buffers. The shift-mode session at FF set the pass-through rank's delay
chain in three rounds to 23 buffers (rank registers at 524.9 ps, the others
at 533.1 ps), and hold repair there inserted 3,629 buffers at 892
endpoints.

The global route had no overflow (M2 45.7%, M4 37.4%, M6 25.0% of
resources, 1,195,410 um). The worst strip cut uses 71.5% of the M4 tracks
(1,220 of 1,707 at x = 174.82 um) and 60.1% of the M6 tracks (1,085 of 1,805
at x = 200.74 um). Design repair on its wires found 128 slew violations and
inserted 178 buffers. The stage's timing on its wires at SS:

::

   slow core_clk  setup wns     15.6 ps  tns        0.0 ps  failing     0
   slow clk_div2  setup wns     15.5 ps  tns        0.0 ps  failing     0
   slow clk_div4  setup wns    170.5 ps  tns        0.0 ps  failing     0
   slow clk_div4  sinks  3549  insertion min  576.6 mean  606.0 max  648.8 ps  skew  72.2 ps

In shift mode at SS the rank's chain came out by two buffers and met the
other registers within 2 ps:

::

   shift mode round 1: rank registers at 887.2 ps, the others at 848.5 ps, 23 delay buffers, -1 of 29.7 ps
   shift mode round 2: rank registers at 867.7 ps, the others at 849.9 ps, 22 delay buffers, -1 of 19.5 ps
   shift mode round 3: rank registers at 848.5 ps, the others at 850.4 ps, 21 delay buffers, +0 of 19.2 ps

The shift-mode session at FF then found 409 endpoints and inserted 562
buffers, and the detailed routing stage's functional repair at FF 39
endpoints and 39 buffers.

Detailed routing took 91 minutes and ended with no violation:

::

   iteration   0      1      2     3    4    5   6   7   8
   violations  28,468 8,226  6,553 462  54   14  3   3   0

The three that stayed for two iterations were M3 shorts and a spacing
against VSS in the framer; the first stubborn-tile iteration cleared them.

Finishing, with extracted parasitics (``make top-timing``), functional mode:

::

   slow core_clk  setup wns     37.3 ps      fast core_clk  hold  wns     14.9 ps
   slow clk_div2  setup wns     64.1 ps      fast clk_div2  hold  wns     14.5 ps
   slow clk_div4  setup wns    146.1 ps      fast clk_div4  hold  wns      7.0 ps
   slow pass_clk  setup wns    141.8 ps      fast pass_clk  hold  wns     12.8 ps

with clk_div4 over 71.8 ps at SS (527.3 to 599.1 ps).

Own checks on the final top
---------------------------

Utilization 55.7% (limit 57%), SLVT 0% of 56,991 cells (19,666 LVT), every
floorplan item with ROUTED=1 (no cell within 1.08 um of the 16 macros, every
routed net at or below M7), channels 6.264 um, and a shift through all 20
chains (15,384 scan flops with the lanes') pass.

Sign-off
--------

The full run (``signoff run signoff/ilkn_tx.toml -j 14 --record``) ends
SIGNOFF FAIL after 118 minutes, with 21 checks passed. It read the pending list of the second pass,
so most of its failures are rows that this pass no longer fails: the rtl
check (every register and SRAM input now proved or matched over random
cycles), functional hold, pass-through and output hold in shift mode, the
scan_out[13] setup, the clock slew at TT (158 ps in the second pass, now
within 60 ps), the SRAM row's VDD drop and the M6 width rule. After the rows were replaced,
runs of the checks concerned alone (``--only rtl,slack,electrical,drc``,
``--only lvs`` and ``--only ir``, each into an output folder of its own)
gave PASS for rtl and OPEN for slack, electrical, drc, lvs and ir, every
miss on its row (each run ends SIGNOFF PARTIAL, as ``--only`` does). The
clocks check failed only on the two clock slew rows, which are removed; it
was not run again.

The misses of this pass:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Miss
   * - routing
     - about 49,000 markers on M2 to M6, most of them minimum area (30,640
       on M2) and corner spacing (6,591 on M3), and the check's note: "no
       wire has a patch: extract_parasitics drops them, so write the
       database and the DEF before it". The setup ECO stage extracts
       parasitics and then writes 6_eco.odb, so every patch of the detailed
       router is lost. The finishing stage already writes before it
       extracts. The ECO stage must take its decisions in one session and
       apply them to the routed database in another; that has not been
       built. The routing check was not run again.
   * - slack
     - hold in shift mode at FF, -8.1 ps from the ``cl_xoff[1]`` input into
       the scheduler's ``xoff[1]``, 6 of 11,564 endpoints. Setup is +42.0 ps
       (func, SS), functional hold +4.1 ps (SS).
   * - electrical
     - 65 pins over the 320 ps slew limit at SS, worst the input of the
       framer's placement buffer ``place17138`` at 478 ps (3 at TT, 2 at FF).
   * - ir
     - VSS 11.73% (82.1 mV) at the port buffer ``output4481`` in the bottom
       row (y = 2.7 um). All 2,452 VSS points over 2% lie in that row, which
       the grid's keep-out around the lanes leaves without a strap. VDD
       drops 0.92%, where the second pass's grid dropped 18.8%.
   * - drc
     - 32,786 markers of seven rules in the top cell, in the 185 of 924
       windows that the deck ran on: V1.M2.EN.2 26,345, M3.S.6 3,786, M7.W.3
       1,897, M2.S.6 737, V1.S.3 15, M4.S.2 4, M2.S.2 2. The M7.W.3 markers
       repeat about 42 to every 20 um square, like the grid's new M5-to-M8
       via stacks. One V1.M2.EN.2 marker that was traced lies on a signal
       route's VIA12 at an M1 pin. Five M2 shapes of the database are
       missing from the GDS.
   * - lvs
     - the same five missing M2 shapes.

Flat timing (``checks/flat_timing.sh`` on the lane's third-pass sign-off
output and this run's) ends CLOCKS FAIL with one failure and FLAT FAIL with
four. The clock failure is the clk_div2 skew through the hierarchy, 100.9 ps
at SS against 100 ps: the top's clk_div2 registers arrive 497.8 to 509.1 ps
after the core_clk port, the lanes' latest at 598.6 ps. clk_div4, 116.7 ps in
the second pass, is 71.8 ps. The timing failures are shift-mode hold at FF
(-20.0 ps over 187 endpoints, worst the same ``cl_xoff[1]`` input) and the D
input of ``u_sequencer/u_sequence_reset/stage1``, counted as unconstrained in
shift mode at both corners, which was not analysed. Every lane boundary path
and every crossing passes; the lane 3 scan input that missed by 42.4 ps in
the second pass meets setup.

The two levels' drops added (``checks/ir_sum.py`` on the lane's sign-off
output and the ``--only ir`` run's) give 1.19% for VDD and 11.98% for VSS
against 3%, so IR FAIL on VSS.

What was not run
----------------

The first run of the ECO stage stopped at its last command, because its
script was edited while it ran; the stage was run again on the committed
script. The lane was not rebuilt in this pass. No second full sign-off run with the
new pending list was made. The DRC rules, the missing GDS shapes, the VSS
row and the unconstrained reset synchroniser input were not analysed beyond
what is written above.
