Top route and sign-off, second pass
===================================

The top was rebuilt from its floorplan (same synthesis, RTL of commit
0165cfb, and the same lane views) on eight threads, with detailed routing on
fourteen, to clear the misses of the first routed top (run record: Top clock
tree and routing) and of its partial sign-off run. Each change below came
from a report or a log of the first pass or of this one.

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Finding
     - Fix
   * - 980 top cells stood within 1.08 um of a macro after placement. A
       count by cell type on that placement gave 878 logic cells, 65 tap
       cells and 20 tie cells.
     - The tap cells keep a 1.08 um halo in both directions, and hard
       placement blockages 1.08 um around each lane and SRAM are added after
       global placement. With the blockages in place before it, the global
       placer diverged at its first iteration (GPL-0304, the regions' free
       area read as negative). The new placement has no cell in a keep-out.
   * - In the first pass the shift-mode tap of the bypass multiplexers was
       never made: ``get_pins u_clocking/u_div?_mux/*`` matched no pin
       (STA-0363 in the tree stage's log), because the multiplexer is a
       module and its gates are the pins' owners. The divided trees then took
       scan_clk from the root in shift mode, hundreds of picoseconds before
       the core_clk registers.
     - The tree stage finds the gates' inputs on the root net in the database,
       moves them to the tap, and stops unless exactly two moved.
   * - The divider's two phase flops sat on the divider's early branch, about
       470 ps before the registers they feed, and set the top's core_clk
       minimum (97.5 ps).
     - Only the two flops that launch clk_div2 and clk_div4 stay on the early
       branch; the phase flops hang on the balanced tree.
   * - The clock branch buffers were held before their supply pins were
       joined, so global_connect passed over them (54 pins on no net in the
       sign-off run).
     - The tree stage joins them before holding them, and the finishing
       stage releases every held cell before its global_connect.
   * - After routing the top's core_clk registers came 33 ps later and
       clk_div2 67 ps earlier than the tree stage's estimate had put them.
     - The global route stage sets the delay chains again on the global
       route's wires in two rounds (below).
   * - Hold had been repaired only in functional mode. Shift-mode hold at the
       fast corner, before repair: 1,921 failing endpoints, worst -86.0 ps,
       all port paths: ``pass_out`` against the pass-through rank, whose
       registers arrived at 273 ps, and the ``cl_data`` inputs into the
       ingress registers at 560 ps, against a mean arrival of 485.6 ps.
       Repair inserted 11,913 buffers and stopped at its buffer limit
       (RSZ-0060) with -25.2 ps left.
     - In shift mode the pass-through root takes scan_clk straight from its
       port. A delay chain on that input, which carries no clock in
       functional mode, brought the rank from 276.2 ps to 536.9 ps against
       543.4 ps for the other registers (25 buffers). Repair then found 898
       endpoints and ended at +15 ps with 6,192 buffers; shift mode at the
       slow corner needed 39 more.

The clock tree stage's figures at SS on the placement estimate, before the
design and timing repairs:

::

   delay buffers: lanes 3, core_clk 16
   lane registers at 567.5 ps
   slow core_clk  sinks   116  insertion min  258.3 mean  585.7 max  614.3 ps  skew 356.0 ps
   slow clk_div2  sinks   157  insertion min  552.1 mean  558.7 max  565.2 ps  skew  13.1 ps
   slow clk_div4  sinks  3549  insertion min  568.7 mean  591.6 max  674.1 ps  skew 105.5 ps

The core_clk minimum now belongs to the four lane clock pins, which the
stage's report counts among the core_clk sinks (a lane's registers sit one
lane insertion behind its pin); the earliest top register is no longer the
divider's phase count.

Hold repair at FF in functional mode found 1,838 endpoints (worst -45.4 ps on
clk_div4, the SRAM inputs among them) and inserted 3,736 buffers.

Global route
------------

The global route had no overflow (M2 47.3%, M4 34.7%, M6 28.7% of
resources). The balance on its wires:

::

   balance round 1: lanes 572.8, core_clk 641.0, clk_div2 585.2, clk_div4 621.9 ps, target 575.0 ps
   core_clk_delay       at  641.0 ps, target  575.0 ps, -2 buffers of 29.1 ps
   balance round 2: lanes 572.8, core_clk 600.8, clk_div2 585.2, clk_div4 621.9 ps, target 575.0 ps
   core_clk_delay       at  600.8 ps, target  575.0 ps, -1 buffers of 29.0 ps
   slow core_clk  sinks   116  insertion min  261.5 mean  575.7 max  615.6 ps  skew 354.2 ps
   slow clk_div2  sinks   157  insertion min  577.6 mean  585.2 max  592.2 ps  skew  14.6 ps
   slow clk_div4  sinks  3549  insertion min  599.3 mean  621.9 max  712.0 ps  skew 112.7 ps

The core_clk mean here includes the four lane clock pins at about 262 ps, so
the top's own registers sit about 11 ps above it. The first attempt took the
chain buffers out in the database; the repair that follows then stopped
twice with EST-0104 (inconsistent parasitics state), once after a fresh
global route. With ``remove_buffers`` and the branch head released for it,
the repair ran. Setup repair on the global route's wires then found two
endpoints and hold repair at SS inserted six buffers, and the stage's timing
on its wires at SS was:

::

   slow core_clk  setup wns     13.8 ps  tns        0.0 ps  failing     0
   slow core_clk  hold  wns     30.3 ps  tns        0.0 ps  failing     0
   slow clk_div2  setup wns     27.1 ps  tns        0.0 ps  failing     0
   slow clk_div4  hold  wns     18.7 ps  tns        0.0 ps  failing     0

The worst cut across the strip uses 1,150 of 1,707 M4 tracks (67%) and 1,003
of 1,805 M6 tracks (56%).

Routed-database ECO, tried and dropped
--------------------------------------

A hold ECO on the first pass's routed database was tried in a scratch run:
extraction, hold repair at FF with the extracted parasitics (31 cells added or
changed), the new cells legalised with the others locked, an incremental
global route and detailed routing. The 62 touched nets had already lost
their wires when the script came to destroy them, and the detailed router's
first iteration reported 1,087,554 violations at 20% and 1,270,774 at 40%
after 13 minutes, with 29 GB in use. It was stopped. Hold at FF is repaired
instead on the global route's wires in a session of its own before detailed
routing (``flow/ilkn_tx/detail.tcl``).

Flat timing script
------------------

Two of the first flat run's failures came from the script. It counted
register clock pins with several clocks by ``check_setup -multiple_clock``,
which gave 13,114 pins behind the clock multiplexers; the clocks that the
timer propagates to those pins are one each. The script now counts from the
propagated clocks. Run on the first pass's sign-off output at SS in
functional mode it reports 0, and with the scan_mode case analysis taken out
of a scratch copy of the constraints it reports the 13,114 pins and fails.
The 305 unannotated drivers were unread AXI input ports, unused adder outputs
and spare tie cells, whose nets have no load and hence no wire; the script
now fails only on unannotated drivers with a load. With 50 nets taken out of
a scratch copy of the top's SPEF it reports 50 such drivers and fails.

Hold at FF before detailed routing
----------------------------------

The detailed route stage routed globally again at FF, where hold on the
global route's wires read -8.0 ps (clk_div4, four endpoints), -7.2 ps
(core_clk, four) and -4.9 ps (clk_div2, two). Repair found 53 endpoints,
inserted 60 buffers and ended at +10.0 ps, the margin asked.

Detailed route and GDS
----------------------

Detailed routing took 75 minutes on fourteen threads and ended with no
violation after nine iterations; the antenna check found none:

::

   violations by iteration: 24557 6326 5366 366 39 7 4 4 0
   Total wire length = 1076247 um.

The finishing stage's timing at SS with the extracted wires:

::

   slow core_clk  sinks   116  insertion min  235.4 mean  528.6 max  561.6 ps  skew 326.2 ps
   slow clk_div2  sinks   157  insertion min  485.9 mean  493.1 max  499.6 ps  skew  13.8 ps
   slow clk_div4  sinks  3549  insertion min  533.7 mean  558.5 max  650.4 ps  skew 116.7 ps
   slow crossing clk_div2 -> core_clk paths    69  skew  66.6 ps
   slow core_clk  setup wns     15.3 ps  tns        0.0 ps  failing     0
   slow core_clk  hold  wns     39.4 ps  tns        0.0 ps  failing     0
   slow clk_div2  setup wns     34.0 ps  tns        0.0 ps  failing     0
   slow clk_div4  setup wns    159.8 ps  tns        0.0 ps  failing     0
   slow clk_div4  hold  wns      4.4 ps  tns        0.0 ps  failing     0
   slow cl_clk    hold  wns     45.9 ps  tns        0.0 ps  failing     0
   slow pass_clk  setup wns    127.7 ps  tns        0.0 ps  failing     0

The core_clk minimum is again the lane clock pins. The top's own core_clk
registers end at 561.6 ps against the 595 ps block target, and the clk_div2
to core_clk crossing at 66.6 ps against 100 ps. The clk_div4 tree spreads
over 116.7 ps; at the clock tree stage its latest sinks were an SRAM clock
pin and ingress registers, and it was not analysed further.

The own checks on the final database (``checks/utilization.tcl``,
``cell_share.tcl``, ``floorplan_check.tcl`` with ``ROUTED=1``,
``channels.tcl`` and ``scan_shift.sh``) all passed: utilization 55.8% of the
core (target 54% within 4 points), no SLVT cell, no cell within 1.08 um of
the 16 macros, lane channels 6.264 um, and a shift through all 20 chains
(15,384 scan flops, lanes included).

``ilkn_tx_routed.png`` shows the routed top, ``ilkn_tx_cts.png`` the units
after the clock tree and ``ilkn_tx_cts_congestion.png`` the horizontal
demand of the first global route.

Flat timing
-----------

``checks/flat_timing.sh`` ran on the lane's sign-off output and the top's
sign-off output of this pass (one session a mode and corner, four threads)
and ended ``FLAT FAIL`` with 18 failures and ``CLOCKS FAIL`` with 4. In
functional mode at SS every lane boundary path passes, every crossing between
the top's clocks and into each lane is within 100 ps (20.3 to 48.3 ps top to
lane, 66.6 ps clk_div2 to core_clk), and the insertion targets are met
through the hierarchy:

::

   func slow  pass  clock top core_clk insertion from the port mean 538.8 max 561.6 ps, target 595 ps, 112 registers
   func slow  pass  clock block core_clk insertion from the port mean 552.3 max 569.8 ps, target 595 ps, 1232 registers
   func slow  pass  clock block clk_div4 insertion from the port mean 559.1 max 650.4 ps, target 714 ps, 9073 registers

The failures:

::

   func slow   FAIL  u_lane3 scan_in setup -42.4 from scan_in[14] (core_clk) to u_lane3/u_input/pin_words[0][161]$_DFFE_PP_/SI (core_clk)
   func fast   FAIL  clk_div4 hold wns -4.9 tns -4.9, 1 failing endpoints
   func (both) FAIL  2 unconstrained endpoints, cl_clk, s_axil_aclk
   shift slow  FAIL  scan_clk hold wns -75.6 tns -29862.7, 995 failing endpoints
   shift fast  FAIL  scan_clk hold wns -17.0 tns -1141.3, 151 failing endpoints
   shift       FAIL  1 unconstrained endpoints, u_sequencer/u_sequence_reset/stage1$_DFF_PN0_/D
   func slow   FAIL  clock top clk_div4 skew 116.7 ps, target 80 ps
   func slow   FAIL  clock block clk_div2 skew 100.6 ps, target 100 ps
   func slow   FAIL  clock block clk_div4 skew 116.7 ps, target 100 ps
   func fast   FAIL  clock top clk_div4 skew 85.6 ps, target 80 ps

The lane 3 scan input reads 42.4 ps short flat, while the top's own timing
with the lane's view passes it; where the view and flat timing part for that
input was not analysed. The worst shift-mode hold at SS is the pass-through inputs into the
rank, which the rank's shift-mode delay chain, set at FF, moved after the
mean arrival that the input budgets count from; at FF the PMA outputs of all
four lanes miss by 5.7 to 17.0 ps. The two forwarded clock ports are the
sources of their generated clocks; whether the script should count them as
endpoints was not settled.

Sign-off run
------------

``signoff run signoff/ilkn_tx.toml -j 14 --record`` ran every check on this
pass's GDS and database (94 minutes) and ended:

::

   SIGNOFF FAIL ilkn_tx (not signed off): 21 passed; failed: rtl, structure, grid, drc, slack, clocks,
   electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lock, design, bench, coverage, mutants, gatesim, size, equiv,
crossings, placement, lvs, parasitics, corners, power (96.17 mW), routing,
macros, sdc, constrained, exceptions, levels and goals checks passed.
Structure and grid failed only because the pending rows of the first run
found nothing to fail under them (the AXI constants and unread inputs, now
listed under [[allow]], and the clock buffers' supply pins), and those rows
are gone. The other misses, each now a pending row with its figure:

::

   FAIL  drc   rule/M6.W.2: 236 of 'Max. vertical width of M6 : 640nm' at (191.65, 143.66) in ilkn_tx and 233 more
   FAIL  slack output_setup/func/SS -0.001023 ns, u_lane3/scan_out[1] to scan_out[13]; 1 of 1322 endpoints
   FAIL  slack hold/func/FF -0.004937 ns, u_control/errored[8] to u_control/xoff_sample[4] SI; 1 of 11565 endpoints
   FAIL  slack hold/shift/SS -0.050792 ns, pass_in[587] to u_pass_rank/data[587] D; 641 of 11564 endpoints
   FAIL  slack output_hold/shift/SS -0.056014 ns, scan_clk to s_axil_aclk
   FAIL  clocks slew/func/TT: 158.09 ps (at most 60), u_lane_ports3/phase_error CLK; 134 of 4866 pins over
   FAIL  electrical slew/func/SS: 99 pins over; worst output3433/A 0.4833 ns (at most 0.32)
   FAIL  rtl registers: 1923 of 4739 registers' next states differ from the RTL
   FAIL  rtl macros: 102 of 2684 macro inputs differ from the RTL
   OPEN  ir drop/VDD: 18.793 %, 132 mV at u_packet_path/u_queue/g_sram[8].u_sram/u_macro (174.82, 189.216)
   OPEN  ir drop/VSS: 23.624 %, 165 mV at u_packet_path/u_queue/g_sram[5].u_sram/hold24691 (221.697, 197.64)

The IR check was marked open only because the run read the pending list as
it stood at its start, with the first run's row for the unconnected clock
buffers; the drop itself misses by an order of magnitude. Its worst points lie
in the SRAM row, which no M8 strap crosses; that the missing straps are the
cause is likely but was not analysed. ``checks/ir_sum.py`` adds the lane's
0.274% and 0.243% and fails at 19.07% and 23.87% against 3%.

The M6 width markers lie in the top cell. The grid joins its 0.12 um M5
straps to its 1.6 um M8 straps by via stacks whose M6 pad is 1.574 um tall
(``VIA56_20_1_80_80`` in the DEF); the markers were not matched to the pads
one by one. The rtl check paired 146 RTL registers and 109 final-netlist
registers with nothing (among them the scheduler's ``queued``, ``head`` and
``last`` arrays and the striper's ``pull``); the registers that they feed,
1,849 of them in the striper, are then not proved. The equiv check of the
synthesised netlist against the same RTL passed. Why the names differ was not
analysed.

What this run decided for the next pass: the grid needs M8 straps or an
equivalent over the SRAM row and via stacks that keep M6 under 640 nm, which
means a rebuild from the grid; design repair must run again on the routed
estimate (pin slew) and the lane port registers need leaf buffers of their
own (clock slew); the pass-through rank's shift-mode delay chain must be set
at SS as well as FF; and the rtl check's unpaired registers need a look at
how synthesis names the scheduler's and striper's arrays.
