Flat timing and clock figures across the hierarchy
==================================================

``checks/flat_timing.sh`` ran on the lane's sign-off output and on the top's
partial sign-off output of the routed top (both levels' final netlists, the
top's SPEF and each lane copy's SPEF), one OpenSTA session for each mode and
corner, four threads, about 20 minutes. It ended ``FLAT FAIL`` with 26
failures and ``CLOCKS FAIL`` with 11.

The lane boundary paths, which design review R5 asked for on the real
divided clocks, pass in every copy. At SS in functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup
     - Worst hold
   * - top registers into the lanes (clk_div4 striper to lane core_clk)
     - +161.7 ps (lane 0)
     - +143.5 ps (lane 3)
   * - lanes out to the top's lane port registers
     - +592.3 ps (lane 0)
     - +15.5 ps (lane 1)
   * - lanes to the PMA ports
     - +396.9 ps (lane 0)
     - +96.5 ps (lane 2)
   * - lane-internal crossings, every copy
     - skew 17.2 to 28.6 ps against 80 ps
     -

The failures, as the script printed them:

::

   func slow  FAIL  core_clk setup wns -11.2 tns -11.2, 1 failing endpoints
   func slow  FAIL  u_lane3 scan_in setup -11.2 from scan_in[13] (core_clk) to u_lane3/u_input/pin_words[0][132]$_DFFE_PP_/SI (core_clk)
   func slow  FAIL  core_clk hold wns -32.1 tns -70.0, 4 failing endpoints
   func slow  FAIL  cl_clk hold wns -35.4 tns -69.0, 2 failing endpoints
   func fast  FAIL  core_clk hold wns -25.3 tns -100.1, 10 failing endpoints
   shift slow  FAIL  scan_clk hold wns -146.0 tns -16728.5, 635 failing endpoints
   shift fast  FAIL  scan_clk hold wns -82.3 tns -34879.9, 1037 failing endpoints
   func slow  FAIL  clock top core_clk insertion from the port mean 615.1 max 652.5 ps, target 595 ps, 112 registers
   func slow  FAIL  clock block clk_div2 skew 110.1 ps, target 100 ps
   func slow  FAIL  clock crossing top clk_div2 to core_clk skew 154.0 ps, target 100 ps, 69 paths
   func slow  FAIL  parasitics: 305 drivers unannotated, 0 partially, s_axil_araddr[0], ...
   func slow  FAIL  13114 register clock pins with several clocks, u_control/_2075_/CLK, ...

The largest miss is hold in shift mode at the top. The top's clock tree
stage taps the bypass multiplexers so that the divided trees stay level with
core_clk in shift mode, but the top's chains also run through the divider's
early branch and between branches that the delay chains put hundreds of
picoseconds apart, and no stage repairs hold with the shift constraints. The
functional misses are the ones the top's own timing showed (hold at SS and
FF, the clock insertion and the clk_div2 to core_clk crossing), plus the lane
3 scan input, which reads 11.2 ps short flat and met at the top's own run.

Two of the script's failures were not analysed further. The 305 unannotated
drivers are input ports that drive nothing (the undecoded AXI address and
write data bits among them), and the 13,114 clock pins with several clocks
may come from the way the session names the lanes' divided clocks; both may
be faults of the script rather than of the design. The "top core_clk skew" of
555 ps includes the top divider's own flops on its early branch.

Sixth pass: which side was wrong
--------------------------------

The fifth pass's flat run and the top's own run with the lane's views
disagreed in two places, and both times the flat side or the view was found
wrong, not the top's constraints.

Port references. The flat session read the top's SDC afresh. The SDC counts
each port budget from the register nearest the mean clock arrival, and in
the flat netlist that mean took in the lanes' registers, which the top, with
the lanes as macros, never sees. In shift mode, where every register is on
scan_clk, that moved the reference of the pass-through inputs, and the flat
run found 556 hold misses at SS where the top's own run found 2. The flat
session now reads the constraints as the top's sign-off run read them
(``timing/MODE/CORNER/effective.sdc`` of that run, with its reference pins),
and fails when that file is missing.

Lane views. A hand-off check (*Hand-off views and their checks*) timed the
lane's Liberty view and the lane's full netlist port by port under the same
constraints. The view read up to 24.5 ps more slack at SS and 13.2 ps at FF
(508 and 450 port slacks off by more than 10 ps), because
``write_timing_model`` ignores ``set_timing_derate``: the model's setup and
hold values leave out the 5% on the lane's clock insertion, and its one
clock-to-output arc carries the late path, which the top's hold checks use
too. The top therefore read every lane pin optimistically, which fits the
-22.8 ps of functional setup at the lane 3 scan input that only flat timing
found. ``flow/ilkn_tx/views.tcl`` now times every port with and without the
derate in the view session, moves each setup and hold value by the
difference, and adds an early clock-to-output arc. With those views the
check passes at SS and FF (largest differences +7.7 / -5.4 ps at SS, +4.3 /
-3.6 ps at FF, all at outputs, which follow the transition at the lane's
clock pin; the model was written at 0 ps and its arcs do not depend on it).

Flat timing was not run again in this session, and the table of boundary
slacks, flat against hierarchical, at SS and FF in both modes, which needs a
top built with the corrected views and its sign-off output, was not made.

Boundary table, flat against the lane views
-------------------------------------------

The table of the ECO rerun's flat timing (*Top ECO rerun on the seventh pass*)
read less setup slack flat than through the lane's views in every pin group
(down to -43.6 ps into the lanes at SS) and more hold slack in most. The worst
path into a lane at SS, from the striper's ``st_count[1]`` (clk_div4) to
``u_lane1/u_input/pin_count[1]`` (core_clk), reported with
``full_clock_expanded`` on both sides:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term (ps)
     - Flat
     - Views
     - Flat minus views
   * - launch clock to the striper register
     - 568.21
     - 568.21
     - 0.00
   * - data at the lane pin
     - 1193.10
     - 1193.02
     - -0.08
   * - capture clock at the lane pin
     - 1172.04
     - 1172.30
     - -0.26
   * - uncertainty
     - -28.23
     - -28.23
     - 0.00
   * - clock reconvergence pessimism
     - +9.88
     - +9.88
     - 0.00
   * - inside the lane: data + setup - capture clock
     - 182.53 + 24.96 - 268.32 = -60.83
     - setup value -104.10
     - -43.27
   * - slack
     - 21.42
     - 65.03
     - -43.61

Clock pessimism is removed on both sides down to the top's root multiplexer,
above the lane, and the derate correction of the views reproduces the lane's
own derated timing exactly. The whole difference lies in the lane: the top
drives ``st_count[1]`` with a 240 ps edge, which slows the lane's first hold
buffer from 23 to 74 ps, and ``core_clk`` with 41 ps, which delays the lane's
clock tree by about 10 ps. The views were written at 0 ps on every pin, with
single setup and hold values. Timed alone at those two transitions, the lane
gives -61.0 ps for the setup value, against -60.8 ps flat. The smaller differences of the other
groups are the clock transition alone: it delays the lane's clock-to-output
(-13.0 ps out setup, +9.0 ps out hold) and its capture clock (-6.0 ps into
hold). Flat timing was right; the views were optimistic for setup.

A change to ``flow/handoff/derate.tcl`` writes each setup and hold value as
a table over the clock and data transitions and each clock-to-output arc as a
table over the clock transition and the load, when the view stage names the
transitions (0 to 320 ps at data pins, 0 to 100 ps at ``core_clk``); without
them it writes the same file as before (the FF view came out byte for byte).
The hierarchical side with scratch views written so, against the same flat
logs:

::

   mode   corner pins      check       flat      hier flat-hier
   func   slow   into      setup       21.4      65.0     -43.6    before
   func   slow   into      setup       21.4      21.5      -0.1    after

With the scratch views every line of the table is within 3.1 ps, the largest at scan_out hold
(+2.5 ps at SS, +3.1 ps at FF). The model check passes on those views with
+2.3 / +0.9 ps at SS and +2.5 / -1.9 ps at FF, and the damaged-view test still
catches its changed arc. The LEF is unchanged, but the Liberty views are
inputs of the top's floorplan stage, so the change makes the top's whole
physical flow run again. It is therefore not in the flow of the databases
signed off with this record, and goes in with the next full rebuild. Until
then the top's timing through the lane views reads up to 43.6 ps more setup
slack at the lane inputs than flat timing, which meets every boundary path
(+21.4 ps worst).
