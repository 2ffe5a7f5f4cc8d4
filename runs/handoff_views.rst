Hand-off views and their checks
===============================

``make handoff`` (``flow/handoff.mk``) writes the views that chip integration
takes for ``ilkn_lane`` and ``ilkn_tx`` into ``build/handoff/<level>/``, from
each level's final database (``6_final.odb``, ``.gds``, ``.spef``) and the
constraints of the level. Every step has a content-hashed ``.inputs`` file
under ``build/handoff/work/<level>/``, as the stages of the flow do.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Made by
   * - ``<level>.gds``
     - copy of ``6_final.gds``, the top's with the four lanes
   * - ``<level>.lef``
     - the lane's own abstract from ``flow/ilkn_tx/views.tcl``, and for the
       top ``flow/handoff/abstract.tcl`` (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the lane's own models from ``flow/ilkn_tx/views.tcl``, and for the
       top ``flow/handoff/model.tcl``, one corner a session and no port
       driver, as in the lane's views
   * - ``<level>.v``
     - ``flow/handoff/netlist.tcl``, ``write_verilog`` without taps and fill
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - copies of ``6_final.spef``. The kit has one set of extraction rules
       with one process corner, so the three are the same extraction.
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``flow/handoff/constraints.tcl``, ``write_sdc`` of the level's
       constraints with all three corners loaded, so every reference pin is
       resolved to a register clock pin
   * - ``<level>.pins.csv``, ``README.txt``
     - ``flow/handoff/pins.tcl``, the table of every port with edge, layer,
       centre, clock and input or output delay in both modes, and the notes
       for integration

The checks are the targets ``handoff-check-lane`` and ``handoff-check-top``:
``checks/handoff_labels.py`` (LEF pins against the GDS labels of the top
cell), ``checks/handoff_ports.py`` (netlist ports against LEF pins, supply
pins apart) and ``checks/handoff_model.sh`` (the Liberty model against the
full netlist at SS and FF). ``make handoff-damaged`` runs
``tests/handoff_damage.sh``.

Run
---

The lane's views were written from the lane's final database of the
rebuild after commit 1383e2a (the lane's stages and constraints are
unchanged from that commit), by running each recipe's command directly on
three threads. The top's final database did not exist before the run ended,
because the top's placement stage of that rebuild stopped on an assertion in
the timer, so nothing of the top was built or checked.

The model lines below are cut after the first port of each list.

::

   pass  291 pins in the LEF
   pass  291 labels in the top cell
   pass  0 pins without a label on their layer inside their shape
   pass  0 labels without a pin
   LABELS PASS ilkn_lane
   pass  289 port bits in the netlist
   pass  LEF supply pins VDD power, VSS ground
   pass  0 netlist ports without a LEF pin
   pass  0 LEF signal pins without a netlist port
   pass  0 ports with another direction in the LEF
   PORTS PASS ilkn_lane
   slow model  note  largest max difference +24.5 ps at st_word[17]
   slow model  note  largest min difference +22.6 ps at st_word[17]
   slow model  FAIL  508 port slacks differ by more than 10 ps, the largest: st_word[17] max full 196.2 model 220.7 ps; ...
   fast model  note  largest max difference +13.2 ps at st_word[17]
   fast model  note  largest min difference +12.7 ps at st_word[17]
   fast model  FAIL  450 port slacks differ by more than 10 ps, the largest: st_word[17] max full 330.0 model 343.2 ps; ...
   MODEL FAIL ilkn_lane within 10 ps: slow-model fast-model

Model check
-----------

The model session links one instance of the model cell under the block's own
port declarations and reads the same SDC, with drivers, loads, derates and
uncertainty. Two things of the SDC cannot exist there. The divided clocks are
defined on pins inside the block, so they are left out. ``at_mean_arrival``
names a register clock pin, and the model has no register, so the model
session takes that pin's arrival from the full session at the same corner and
adds it to the delay (late arrival to ``-max``, early to ``-min``, with the
sign turned for output delays), which is how the timer uses a reference pin.
A clock with no reference, such as a forwarded clock with no register behind
it, keeps plain ``-clock``. The check therefore tests the model's arcs and not
the choice of reference. The margin is 10 ps, below the 15 ps hold margin to
which both levels repair, so a path repaired to that margin still has
positive slack when it is timed through the model.

The model reads more slack than the full netlist on every timed port. A
scratch copy of the check with the derate set to 1.0 in both sessions shows
the cause:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Model minus full slack (ps)
     - SS, as checked
     - SS, no derate
     - FF, as checked
     - FF, no derate
   * - inputs, setup (225)
     - +21.1 to +24.5
     - +1.0 to +2.1
     - +11.3 to +13.2
     - +0.4 to +0.9
   * - inputs, hold (225)
     - +19.6 to +22.6
     - -0.8 to +0.7
     - +10.9 to +12.7
     - -0.3 to +0.1
   * - outputs, setup (58)
     - +5.7 to +7.7
     - +5.4 to +7.4
     - +2.3 to +4.3
     - +2.2 to +4.1
   * - outputs, hold (58)
     - +12.5 to +16.2
     - +13.2 to +17.0
     - +5.3 to +8.7
     - +5.6 to +9.1

``write_timing_model`` ignores ``set_timing_derate``: an SS model of the
final lane written with the derate at 1.0 is byte for byte the lane's own SS
view, written with 0.95 and 1.05. Its setup and hold values are therefore nominal, and the 5% the full timing adds
to the clock and data paths inside the lane is missing at the inputs. Each
output gets one arc, which carries the latest path, so the hold check at an
output sees the latest path as well. The output setup difference of about
6 ps at SS was not traced further. At FF the worst port hold slack reads
23.6 ps in the model against 11.8 ps on the full netlist. The top's own flow
reads the same lane models, so its timing at the lane pins is optimistic by
about the same amounts. That is consistent with the lane 3 scan input, which
misses setup in flat timing and meets it in the top's own run, but the two
were not compared path by path.

Derated views
~~~~~~~~~~~~~

``flow/ilkn_tx/views.tcl`` was changed after this run. The view session
writes the model first, reads the SPEF again, times every port with the
derate and without it, moves each setup and hold value by the difference in
required time at its pin, keeps the clock-to-output tables nominal (the
top's timer derates a model's delay arcs but not its checks) and adds an
early clock-to-output arc to each output, with an ``sdf_cond`` of its own
because the timer keeps only the first of two arcs with the same pins and
type. Values moved by +18.5 to +22.6 ps (setup) and +19.0 to +23.1 ps (hold)
at SS, +10.3 to +12.6 ps at FF, and the early arcs lie 8.4 to 22.2 ps under
the late ones. The model check on those views, written to a scratch folder:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Model minus full slack (ps)
     - SS before
     - SS after
     - FF before
     - FF after
   * - inputs, setup (225)
     - +21.1 to +24.5
     - +1.5 to +2.5
     - +11.3 to +13.2
     - +0.5 to +1.1
   * - inputs, hold (225)
     - +19.6 to +22.6
     - -0.2 to +1.2
     - +10.9 to +12.7
     - -0.2 to +0.3
   * - outputs, setup (58)
     - +5.7 to +7.7
     - +5.7 to +7.7
     - +2.3 to +4.3
     - +2.3 to +4.3
   * - outputs, hold (58)
     - +12.5 to +16.2
     - -5.4 to -4.1
     - +5.3 to +8.7
     - -3.6 to -1.8

::

   MODEL PASS ilkn_lane within 10 ps

The remaining output difference follows the transition at the lane's clock
pin: the model was written at 0 ps, and none of its arcs depend on
transition. A scratch run with 50 ps of transition at ``core_clk`` failed on
116 port slacks, so the views hold only while the top drives the lane's pins
about as sharply as the check does, which was not measured at the top. The
typical view and shift mode were not checked. ``flow/handoff/model.tcl``,
which writes the top's own models, has the same gap and was not changed.

Three lane inputs (``st_word[66]``, ``[133]``, ``[200]``) drive nothing and
have no path in either session.

Damaged views
-------------

``tests/handoff_damage.sh`` made each copy under ``build/handoff/damaged/``
from the lane's views and ran one check on it. Every check failed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check
     - Damage
     - Result
   * - ``handoff_ports.py``
     - LEF pin ``lane_align`` renamed
     - ``PORTS FAIL``: ``lane_align`` without a LEF pin,
       ``lane_align_renamed`` without a netlist port
   * - ``handoff_labels.py``
     - label ``pma_data[7]`` removed from the GDS
     - ``LABELS FAIL``: ``pma_data[7]`` has no label
   * - ``handoff_model.sh``
     - SS ``cell_rise`` of ``sts_phase_error`` 40 ps slower
     - ``sts_phase_error max full 292.4 model 256.2 ps`` first among the
       failures, largest max difference -36.2 ps

Since the model check already fails on the real lane model, its damaged run
shows only that the changed arc is found and ranked first. The scratch copy
without derate passed at FF (``0 port slacks differ by more than 10 ps``).

Not checked
-----------

The top: no view of the top was written and none of the checks ran on it.
The top's steps were tried on the lane only: ``flow/handoff/model.tcl``
wrote an FF model identical to the lane's own FF view, and the LEF of
``flow/handoff/abstract.tcl`` passed the label and port checks. The model
session's treatment of the top's forwarded clocks, which it generates from
``core_clk`` with the divided clock's ratio, was never exercised. The typical models, shift
mode (the models are functional only), the pin table and the written SDC
against the constraints they come from, and the LEF obstructions against the
GDS were not checked.

Lane views from make, with the derate
-------------------------------------

The derate correction moved from the lane's view stage into
``flow/handoff/derate.tcl``, which ``flow/handoff/model.tcl`` sources too,
so the top's own models now get it as well; the lane's fast view written
with the shared script was byte for byte the one before. ``make
handoff-lane handoff-check-lane`` (three threads) then wrote the lane's views
from its final database and gave::

   LABELS PASS ilkn_lane
   PORTS PASS ilkn_lane
   slow model  note  largest max difference +7.7 ps at scan_out[3]
   slow model  note  largest min difference -5.4 ps at scan_out[3]
   fast model  note  largest max difference +4.3 ps at scan_out[3]
   fast model  note  largest min difference -3.6 ps at scan_out[3]
   MODEL PASS ilkn_lane within 10 ps

Top views on the ECO rerun
--------------------------

``make handoff-top`` stopped in the SS model's derate correction on
``pass_rst_n``, which only a ``set_max_delay`` bounds, so it has late times
and no early ones. The correction now asks a setup arc for the late times
alone and a hold arc for the early ones, and the top's views were then all
written from the ECO rerun's final database (commit 6bc4308 flow, two threads).
The lane's views, rebuilt because the shared script changed, came out
byte for byte as before, so the top's stages did not run again. The derate
correction moved the SS and FF models' values by::

   SS  early: 2556 values moved by -37.3 to -18.6 ps
   SS  setup: 2148 values moved by +11.3 to +26.4 ps
   SS  hold: 2146 values moved by +15.1 to +26.6 ps
   FF  early: 2556 values moved by -21.6 to -8.5 ps
   FF  setup: 2148 values moved by +6.1 to +17.4 ps
   FF  hold: 2146 values moved by +9.3 to +17.5 ps

``make handoff-check-top`` gives::

   LABELS PASS ilkn_tx
   PORTS PASS ilkn_tx
   slow model  FAIL  6044 port slacks differ by more than 10 ps
   fast model  FAIL  4018 port slacks differ by more than 10 ps
   MODEL FAIL ilkn_tx within 10 ps: slow-model fast-model

The model check fails, and stays a listed miss (``top_handoff_model`` in
``signoff/pending``). Two causes stand out in its port tables:

* Every port timed against a forwarded clock (the client interface on
  ``cl_clk`` and the control interface on ``s_axil_aclk``, 963 ports at each
  corner) has a slack in the full netlist and none through the model. The
  model session generates both clocks from ``core_clk`` on the model's
  output pins, and no path through the model's arcs reaches them.
* The pass-through ports read through the model up to 27.1 ps more setup
  slack at ``pass_in`` and 16.1 ps less at ``pass_out`` at SS (13.4 and
  10.3 ps at FF), and the scan ports of chains 16 to 19 up to 25.3 ps. These
  are the ports whose paths run through the pass_clk and scan_clk trees
  alone, and the size of the error tracks the 5% derate on their clock
  paths, so the correction, which takes the derate's change of each port's
  required time, is the likely place; not analysed further.

The lane's model check, on the same script, still passes within 10 ps.

Top views of the clk_div2 balance run
-------------------------------------

``make handoff-top`` and ``make handoff-check-top`` (four threads) rebuilt
every top view from that run's final database and checked them::

   LABELS PASS ilkn_tx
   PORTS PASS ilkn_tx
   slow model  note  largest max difference +27.1 ps at pass_in[272]
   slow model  FAIL  6044 port slacks differ by more than 10 ps, the largest: cl_chan[0] max full 1297.6 model none; ...
   fast model  note  largest max difference +20.5 ps at scan_out[16]
   fast model  FAIL  4020 port slacks differ by more than 10 ps, the largest: cl_chan[0] max full 1555.6 model none; ...
   MODEL FAIL ilkn_tx within 10 ps: slow-model fast-model

The model check fails as on the ECO rerun's views, for the same two causes
(ports on the forwarded clocks without a path through the model, and the
pass-through and scan ports), which were not analysed further in this run.

Forwarded clocks in the top's models, release run
-------------------------------------------------

The model writer keeps arcs only against clocks that enter on a port. A
scratch design of a divider, a forwarded clock on an output port, and an input
and an output timed against it gave the forwarded clock pin an arc related to
itself and the two data ports none, with the input delay counted from the
forwarded clock or from ``core_clk`` alike. That is why the 963 client and
control ports had no path through the top's models.

``flow/handoff/forwarded.tcl`` now adds, after ``write_timing_model``, a late
and an early rising-edge arc from ``core_clk`` to each forwarded clock pin
(nominal latency at the pin), and for each port on a forwarded clock a setup
and hold check, or a late and an early output arc, related to that pin. The
values come from the full netlist's port slacks with the derate and without
clock uncertainty, over one period of the forwarded clock, and an output arc
is divided by the constraints' derate, which the reading timer applies again.
The model check generates the forwarded clocks on the model's own pin
(``u_model/cl_clk``); generated on the port beyond it, the scratch design's
checks found no path. On the scratch design the model then gave all eight
port slacks of the full netlist to 0.1 ps, with a 5% derate and clock
uncertainty.

``make handoff-top handoff-check-top`` (three threads) on the release run's
databases, in a checkout of the release commit with this change, took 17
minutes. The first try measured the slacks before reading the SPEF again,
since ``write_timing_model`` had dropped the port nets' parasitics, and it
gave arcs to 23 unconnected address and write-data bits; both were fixed and
the run repeated::

   forwarded clock cl_clk: latency 685.5 ps late, 655.8 ps early at nominal
   forwarded clock arcs: 2 clocks, 857 inputs, 46 outputs
   LABELS PASS ilkn_tx
   PORTS PASS ilkn_tx
   slow model  note  25 ports without a path in either session {s_axil_araddr[0]} ...
   slow model  FAIL  4238 port slacks differ by more than 10 ps, the largest: scan_in[16] max full 205.5 model none; ...
   fast model  FAIL  2214 port slacks differ by more than 10 ps, the largest: scan_in[16] max full 389.9 model none; ...
   MODEL FAIL ilkn_tx within 10 ps: slow-model fast-model

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Model minus full slack (ps)
     - Ports
     - SS
     - FF
   * - client, setup and hold
     - 821
     - -6.8 to +7.6
     - -2.6 to +3.0
   * - control (AXI4-Lite), setup and hold
     - 107
     - -9.0 to +9.8
     - -2.9 to +3.4
   * - PMA outputs
     - 200
     - -4.1 to +6.1
     - -1.8 to +2.6
   * - ``pass_in``, setup and hold
     - 1,056
     - -25.4 to +27.1
     - -13.9 to +13.5
   * - ``pass_out``, setup and hold
     - 1,056
     - -16.1 to +15.1
     - -10.4 to +9.5
   * - ``scan_in[16]`` to ``[18]``
     - 3
     - no arc in the model
     - no arc in the model
   * - ``scan_in[19]``, ``scan_out[16]`` to ``[18]``
     - 4
     - up to 25.2
     - up to 20.5

Every client and control port now lies within the 10 ps margin at both
corners, which leaves the pass-through ports, chain 19's input and the
three top chains' ends. The pass-through errors are even and opposite in
setup and hold, as a shift of ``pass_clk`` inside the model would be, and
were traced in a scratch session to the net from the ``pass_clk`` pin to the
root multiplexer (4.5 kOhm, 39.3 fF): the model session drives the pin's
lumped 39.3 fF from the BUFx4 of the constraints, the full netlist drives the
resistive net, and a Liberty pin carries a capacitance only. Why
``write_timing_model`` gives ``scan_in[16]`` to ``[18]`` no arc in functional
mode, and the output wire of ``scan_out[16]`` to ``[18]``, were not analysed.
The model check stays a listed miss (``top_handoff_model``).
