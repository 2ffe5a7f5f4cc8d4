Integration notes
=================

ilkn_tx is handed to chip integration as one hard block with the four lane
partitions and twelve SRAMs inside it. The network processor holds two
instances, one per port. Each instance faces the traffic manager on its north
edge, the control processor's AXI4-Lite master on its east edge and the SerDes
of its four lanes on its south edge. A 1,056-bit bus from the Ethernet MAC on
the west to the packet buffer on the east crosses it through one register
rank. The die is 416.232 x 218.160 um (90,805 um2, 1.91:1). The floorplan
stage derives it from the synthesized areas, and the reset sequencer change
after RTL freeze brought the top's cells to 5,456 um2, whose strip at 54%
needs 115.64 um and rounds up to 116.10 um, one row pair more than the
90,580 um2 of the freeze. The derivation is given in *Specification*, section
Floorplan, and the port formats, registers and reset behaviour in *Interface
specification*.

Both levels pass their sign-off on the databases of the last ``make signoff``
run, whose top sign-off was run again once its stale pending rows were
removed (run record: *Scan chain tail, first-row ground rail and lane-pin
swaps*). That run resumed from earlier stage databases. A release run from an
empty build folder has since rebuilt the lane, which passes sign-off under
the release bars, and the top through its setup ECO stage with the same stage
databases, and goes on from there (run record: *Release run with the ECO
stages, first part*). The
remaining weaknesses are listed at the end of these notes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 14 40

   * - Clock
     - Dir
     - Source or destination
     - Frequency
     - Requirement
   * - ``core_clk``
     - in
     - Port PLL, lane rate / 50
     - 1.0625 GHz
     - Must run whenever ``rst_n`` is low or the block is in use. The SerDes
       takes the PMA words on the same clock, with the arrival given below.
   * - ``pass_clk``
     - in
     - Ethernet MAC
     - 625 MHz
     - Asynchronous to ``core_clk``. Clocks the pass-through rank only.
   * - ``scan_clk``
     - in
     - Tester
     - 100 MHz
     - Shift mode only.
   * - ``cl_clk``
     - out
     - Traffic manager
     - 265.625 MHz
     - clk_div4 of the block. The client's interface registers run on it.
   * - ``s_axil_aclk``
     - out
     - AXI4-Lite master
     - 531.25 MHz
     - clk_div2 of the block. The master's interface registers run on it.

The setup uncertainty of 3% of each period includes the allowance for the
source's jitter, and the hold uncertainty is 8 ps. The block divides
``core_clk`` in the top and again in each lane, and a single alignment pulse
after reset puts all five dividers in the same phase, so each divided edge
falls on a ``core_clk`` edge.

Arrival that the port budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of *Specification*, section Port budgets, count from the mean
arrival of each port's clock at the block's own registers, not from the clock
port. The constraints pick the register nearest that mean with the sign-off
command's clock arrival procedure (``at_mean_arrival``) and time every port
against it.

For ``core_clk`` this is the mean arrival at the top's registers. The clock
tree balances the top's registers and the lanes' to one time at SS, capped at
580 ps after the ``core_clk`` port, 15 ps under the block's insertion target of
595 ps, so that the lanes' registers stay inside that target. The mean after
extraction is not in any run record. Flat timing of the fifth pass
(``checks/flat_timing.sh``) gives 588.7 ps as the latest ``core_clk`` register
arrival through the hierarchy at SS. For ``pass_clk`` the mean is taken over
the rank's registers. A BUFx12f beside the ``pass_clk`` port drives the wire to
the rank's clock root, and the rank's registers see the clock 257.4 to
292.7 ps after the port at SS, 267.4 ps on average (finishing stage of the run
in *Top port wires and the timing models*).

PMA outputs and the SerDes clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PMA outputs have no forwarded clock. Their output delay of 330 ps counts
from the mean ``core_clk`` arrival at the top's registers, as above. The SerDes
must therefore capture ``pma_l0_data`` to ``pma_l3_data`` on a clock that
arrives at its capture registers at that mean, at every corner. The chip's
clock tree treats the block's ``core_clk`` pin as a sink with that insertion
delay and balances the SerDes clock to it. The 330 ps cover the wire from the
block's pin and the SerDes's own setup time. The minimum output delay
is 0, so the SerDes may need no hold time beyond a clock that arrives at that
mean. A SerDes clock that arrives earlier or later than the mean takes the
difference out of one of these two margins.

This is an integration assumption, which no SerDes agreement confirms yet,
and the chip's timing must hold it. It is not a miss of the block. Under it, the
slack check of the fifth pass met output setup and output hold at every PMA
output in both modes and at every corner, with extracted parasitics (run
record: *Clean rebuild and full sign-off, fifth pass*).

Forwarded clocks
~~~~~~~~~~~~~~~~

``cl_clk`` and ``s_axil_aclk`` leave the top divider through glitch-free clock
gates. Their phases follow the divider phase of *Interface specification*,
section Phases. ``cl_clk`` is high in phases 0 and 1, ``s_axil_aclk`` in phases
0 and 2, and both rise on the ``core_clk`` edge that starts phase 0, so every
rising edge of ``cl_clk`` comes from the same ``core_clk`` edge as a rising
edge of ``s_axil_aclk``. The block times no path between the two forwarded
clocks, or between either of them and ``core_clk``, at its ports. A neighbour
must clock its interface registers from the forwarded clock and must not rely
on the phase of one forwarded clock against another clock at its registers.

The client and control ports are timed against the forwarded clock as it
leaves the block, since the forwarded clock reaches no register inside. The
neighbour's share of each path is 1,880 ps on the client interface and
1,035 ps on the control port, and it covers the wires, the neighbour's own
clock insertion from the block's pin and its register timing.

Both forwarded clocks rise for the last time at the third ``core_clk`` edge
after ``rst_n`` falls at the latest, are low from the fifth and restart after
the dividers have been aligned (``s_axil_aclk`` at
cycle L + 7, ``cl_clk`` at L + 9, see Resets and start-up). They show no pulse
shorter than half a period, at the stop or at the restart. The four-state
simulation (``checks/four_state.sh``) measures the shortest phase as 1,882 ps
on ``cl_clk`` and 941 ps on ``s_axil_aclk``. Logic clocked by them must
tolerate a stopped clock.

In scan mode the gates are held open and both forwarded clocks carry
``scan_clk``. The shift-mode constraints declare them as generated clocks of
``scan_clk`` on their ports, so a tester takes them as clocks and not as data
outputs.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Source
     - Behaviour
   * - ``rst_n``
     - Chip reset controller
     - Active low. Resets the top, the four lanes and the AXI slave. Asserted
       asynchronously, released through a synchroniser on ``core_clk``. Must
       be low from power-on. The reset values of the other ports hold from the
       tenth ``core_clk`` edge.
   * - ``pass_rst_n``
     - Ethernet MAC's reset
     - Active low. Clears the pass-through valid bit only. Asserted
       asynchronously, released through a synchroniser on ``pass_clk``.

The two resets are independent and may be applied in any order. A reset of one
leaves the other's logic running. ``core_clk`` must run while ``rst_n`` is low,
because the forwarded clock gates, the lane resets and the reset sequence are
``core_clk`` registers, and ``pass_clk`` must run for ``pass_rst_n`` to be
released. Every assertion of ``rst_n`` runs the whole sequence below after the
release. No outside sequencing is needed.

Cycle L is the ``core_clk`` cycle in which the top divider loads. It follows the
fifteenth ``core_clk`` edge that sees ``rst_n`` high, or the sixteenth if the
first synchroniser stage resolves late. The block then comes up as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - L + 1
     - All five dividers in phase 0.
   * - L + 7
     - First rising edge of ``s_axil_aclk``.
   * - L + 9
     - First rising edge of ``cl_clk``.
   * - L + 25
     - First ``cl_clk`` edge at which ``cl_ready`` is high. Every channel
       holds its full credit.
   * - L + 39
     - ``s_axil_aresetn`` rises, after 16 full cycles of the restarted
       ``s_axil_aclk``.
   * - L + 284
     - First codeword, with an alignment marker, on all four PMA ports.

The intermediate steps are listed in *Interface specification*, section Reset
sequence. In scan mode the reset synchronisers pass ``rst_n`` and
``pass_rst_n`` straight through, so the tester drives both directly.

What the neighbours see at reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Neighbour
     - While ``rst_n`` is low
     - After the release
   * - Traffic manager
     - ``cl_clk`` rises for the last time at the third ``core_clk`` edge after
       the fall at the latest and is low from the fifth. ``cl_ready`` and
       ``cl_credit_valid`` are low. The client must treat the fall of
       ``cl_ready`` as the loss of all credits. The block does not reset the
       client.
     - ``cl_clk`` restarts at full period. From the first edge at which
       ``cl_ready`` is high the client holds ENTRIES credits a channel. A
       packet resumed in its middle is dropped up to the next start of
       packet.
   * - AXI4-Lite master
     - ``s_axil_aclk`` stops low. ``s_axil_aresetn`` is low at once. Open
       transactions are dropped without a response and must be abandoned.
     - ``s_axil_aresetn`` rises after 16 cycles of the restarted clock. A
       request presented in the first cycle after it rises is accepted.
   * - SerDes
     - ``pma_l0_data`` to ``pma_l3_data`` are 0 from the sixth ``core_clk``
       edge after ``rst_n`` falls. The far receiver loses alignment.
     - All four lanes start together with a marker and a new metaframe.
   * - Ethernet MAC, packet buffer
     - Not affected by ``rst_n``. While ``pass_rst_n`` is low,
       ``pass_out[1055]`` is 0 and the data bits keep passing.
     - ``pass_out[1055]`` follows ``pass_in[1055]`` from the third
       ``pass_clk`` edge after ``pass_rst_n`` rises.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.70 V nominal and
0.63 V at the slow corner. Its supply pins are the M9 straps of its grid, which
run north to south across the block. They are 1.6 um wide at a 6.25 um pitch
for each rail, with each VDD strap 3.125 um from the VSS strap beside it.

The block's IR analysis assumes a bump array of 50 um pitch for each rail, 8
columns by 4 rows of each, with the VSS bumps 25 um from the VDD bumps in both
directions. Counted from the die's south west corner, the VDD bumps are centred
at x = 18.66 + 50i um and y = 25 + 50j um, and the VSS bumps at x = 43.66 + 50i
um and y = 50 + 50j um (i from 0 to 7, j from 0 to 3). Each bump is taken as a
16 um square pad that joins every M9 strap of its rail beneath it, two VDD or
three VSS straps, and the analysis feeds those straps every 2 um across the
pad. A package with smaller pads, fewer bumps or another offset must be
analysed again.

The current comes from the sign-off power check, at the typical corner in
functional mode on the top testbench's workload run (all channels backlogged)
with extracted parasitics. The check counts each SRAM at 1.2 mW, a figure
assumed by the specification and not measured, and each lane at the 10.73 mW of
the lane's own run.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Load
     - Power
     - Current, VDD and VSS each
     - Run
   * - Block, workload run
     - 96.4 mW
     - 138 mA
     - *Top clk_div2 balance ECO* (``power_mw`` in ``runs/signoff.csv``)
   * - One lane, its steady run
     - 10.73 mW
     - 15.3 mA
     - *Lane build to GDS and its sign-off run*

The currents are the power over 0.70 V. Power at the slow and fast corners,
peak current and current in shift mode were not measured.

The static IR drop limit of 3% is shared as 1% inside a lane and 2% in the
top's grid, because a lane's drop adds to the top's drop at the lane's pins.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 12 36

   * - Level
     - Rail
     - Drop
     - Limit
     - Run
   * - ilkn_lane
     - VDD
     - 0.27% (1.92 mV)
     - 1%
     - *Lane build to GDS and its sign-off run*
   * - ilkn_lane
     - VSS
     - 0.24%
     - 1%
     - lane sign-off output, as read by ``checks/ir_sum.py`` in *Top route
       and sign-off, second pass*
   * - ilkn_tx
     - VDD
     - 1.43% (10.0 mV)
     - 2%
     - *Top clk_div2 balance ECO*
   * - ilkn_tx
     - VSS
     - 1.98% (13.9 mV)
     - 2%
     - *Top clk_div2 balance ECO*
   * - both, added
     - VDD
     - 1.71%
     - 3%
     - ``checks/ir_sum.py``, *Top clk_div2 balance ECO*
   * - both, added
     - VSS
     - 2.22%
     - 3%
     - ``checks/ir_sum.py``, *Top clk_div2 balance ECO*

The top's analysis gives each lane instance its 10.73 mW as one load, and
the solver draws it at the lane's own supply pins, the M6 straps of its
abstract. Its current report puts the whole of each lane's current on the
node where each M6 strap crosses the lane's centre line, an equal share for
every strap (15.3 mA over 18 straps of VDD in lane 0 of the seventh pass's
run), from where it flows along the strap to the top's M7 vias. The lane's
cells draw their current along the whole length of those straps, so the
top's figure carries more lateral drop in the straps than the real load
would, and adding the lane's own drop from its pins to its cells
(``checks/ir_sum.py``) does not count any part of the path twice. The drop of
the chip's own grid and package above the block's M9 pins is not part of
these figures.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Pins
     - Layer and order
   * - south
     - ``pma_l0_data`` to ``pma_l3_data``, each directly below the lane pin
       that drives it, lane 0 at the west
     - M5
   * - south
     - ``core_clk``, in the channel between lanes 1 and 2
     - M5
   * - north
     - ``cl_data``, 64 bits above each SRAM, from ``cl_data[767]`` at the west
       to ``cl_data[0]`` at the east
     - M5
   * - north
     - the other ``cl_*`` ports, above the pass-through rank at the centre
     - M5
   * - north
     - ``rst_n``, ``scan_*``, within 12 um of the north west corner
     - M5
   * - west
     - ``pass_in``, from bit 0 at the south of the strip upwards, then
       ``pass_clk`` and ``pass_rst_n`` above them
     - even bits M4, odd bits M6
   * - east
     - ``pass_out``, at the same heights as ``pass_in``
     - even bits M4, odd bits M6
   * - east
     - ``s_axil_*``, at the north east corner beside the control registers
     - M4 and M6

The exact pin positions and the pin order are those of the block's LEF. The
block routes signals up to M7 and uses M7 only above the lanes, and its grid
takes M8 and M9. The block's timing assumed a BUFx4 driver on every input and
a 5 fF load on every output (see Timing models).

Scan
----

The block has 20 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, with
15,382 scan flip-flops in all (run record: *Scan chain tail, first-row ground
rail and lane-pin swaps*).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Chains
     - Flip-flops
     - Length
   * - 0 to 15
     - Chains 4i to 4i + 3 run through lane i, straight between the block's
       ports
     - 659, 659, 659 and 657 in each lane (run record: *Lane trial
       placement*, the same in every later lane build)
   * - 16 to 18
     - The top's scan flip-flops outside the pass-through rank, ordered by
       place after a first placement. Chain 18 ends on the divider's
       ``phase_out[0]`` flip-flop, behind the two divider flip-flops at the
       clock root, from which it takes its scan input through 24 hold buffers
     - 1,264, 1,264 and 1,263
   * - 19
     - The pass-through rank's 1,055 data flip-flops, so that no shift path
       joins the rank to the core clocks in functional mode
     - 1,055

The placement stage prints the lengths of chains 16 to 19, and the scan shift
simulation of the final netlists counts them as above, 4,846 in the top. Flip-flops with an asynchronous
clear are on no chain. These are the reset synchronisers, the rank's valid bit
and the handshake flip-flops of the client, credit and AXI ports, and the lanes
have none.

The test clock is ``scan_clk`` at 100 MHz. In shift mode ``scan_mode`` and
``scan_en`` are 1, a clock multiplexer at each clock root selects ``scan_clk``
and each divider output is bypassed, so every flip-flop of both levels, the
rank's included, shifts on ``scan_clk`` from one root. The scan ports are timed
against the mean ``scan_clk`` arrival with 3,000 ps on each side. The chains
have no lockup latches, since all of them shift on that one clock and the
block's shift-mode hold is repaired by the flow. A chip-level chain that joins
these ports to flip-flops on another clock needs its own lockup latch. Capture
with ``scan_en`` low is not constrained and was not timed. A shift through all
20 chains by ``checks/scan_shift.sh`` passes on the release 1.0 run's
database.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final routed
database. The lane's are handed off as well, because the block holds four
copies of it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The block with the four lanes merged.
   * - LEF
     - Outline, pins and obstructions. Every layer that the block uses is
       blocked over the whole outline.
   * - Liberty
     - Timing model at the slow, typical and fast corners, in functional
       mode.
   * - Netlist
     - Verilog gate netlist, without tap and fill cells.
   * - SPEF
     - Extracted parasitics, one file a corner. The kit has one set of
       extraction rules, so the three files hold the same extraction.
   * - SDC
     - The functional and shift-mode constraints of *Specification*, written
       out by the timer with every reference register of the port budgets
       resolved to its clock pin, so that they read without the sign-off
       command's procedure.
   * - Pin table
     - Every port with its edge, layer, centre, clock and port delays in
       both modes, with the pin positions of the LEF.

The views of the lane were written and checked in *Hand-off views and their
checks*, and those of the top from the release 1.0 run's databases, in the
same record.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own from the routed
database and its extracted parasitics, because a model written with several
corners loaded gives every view the slow corner's clock-to-output. Time one
corner in each session, with that corner's model, as the block's own flow
does.

The models are written without ``set_driving_cell``, because the model writer
would otherwise add the clock port's driver to every arc. Their input arcs
therefore start at the block's pins, and the chip's timing must supply the real
driver and wire of each input. The block's own sign-off assumed a BUFx4 driver
on every input and a 5 fF load on every output, so a heavier load than that on
an output is outside what was signed. The models cover the functional mode
only. Shift-mode timing at chip level needs the netlist with SPEF and the
shift-mode SDC.

The model writer ignores ``set_timing_derate``. The lane's view stage
therefore times every port with the derate and without it, moves each setup
and hold value by the difference in required time at its pin, and adds an
early clock-to-output arc beside the late one; the clock-to-output tables stay
nominal, because a chip's timer derates a model's delay arcs but not its
checks, so the chip's timing must apply the same 5% derate to the block's
instance as the block's own constraints do. Written so, the lane's model
reads every port within 10 ps of the full netlist with its SPEF at SS and FF
(largest +7.7 ps at an output at SS). Uncorrected, it had read up to 24.5 ps
more slack at the inputs (run record: *Hand-off views and their checks*).
The models were written with 0 ps of transition at every pin and their arcs
do not depend on it, so a chip that drives the block's clock or data pins
with slow edges must allow for the difference (a 50 ps transition at the
lane's clock pin put 116 port slacks more than 10 ps off). The top's own
models get the same correction in the hand-off stage.

The clocks that the block makes inside (clk_div2 and clk_div4) have no pin in
the models. The model writer keeps arcs only against clocks that enter on a
port, so it gives the client and control ports, whose budgets count from the
forwarded clocks, no arc at all. The hand-off stage adds them
(``flow/handoff/forwarded.tcl``). ``cl_clk`` and ``s_axil_aclk`` each get a
late and an early rising-edge arc from ``core_clk`` with the clock's nominal
latency to the pin, and each client and control port gets a setup and hold
check, or a late and an early output arc, related to its forwarded clock pin.
The values come from the full netlist's port slacks at that corner, with the
derate and without clock uncertainty, which the chip's constraints add again.
The chip must generate each forwarded clock on the instance's own pin, not on
the net beyond it, so that these arcs see it::

   create_generated_clock -name cl_clk -source [get_pins INSTANCE/core_clk] \
     -divide_by 4 [get_pins INSTANCE/cl_clk]
   create_generated_clock -name s_axil_aclk -source [get_pins INSTANCE/core_clk] \
     -divide_by 2 [get_pins INSTANCE/s_axil_aclk]

The clock's latency through the model is then common to launch and capture,
and clock reconvergence pessimism removal takes the derate on it out again,
as it does in the full netlist. OpenSTA warns (STA-1212) that these checks
are timing groups from an output pin, and times them. The PMA and
pass-through ports are timed against the clock arrivals given under Clocks.

The top's scan inputs of chains 16 to 18 are timed on ``core_clk`` but
captured by clk_div4 registers, which the model writer also leaves without an
arc. They get checks from the full netlist's slacks in the same way, related
to ``core_clk``, and their setup values carry the difference between
clk_div4's and ``core_clk``'s setup uncertainty (84.7 ps), since the chip's
timer applies ``core_clk``'s at a check related to that pin.

The model check (``make handoff-check-top``) puts every port within 10 ps of
the full netlist with its SPEF, at most 9.6 ps at SS (``s_axil_wstrb[2]``) and
4.7 ps at FF (``pass_out[136]``). The output ports whose drivers stand far
from them have a buffer beside the port, so the port wire that the model
leaves out is short (run record: *Scan chain tail, first-row ground rail and
lane-pin swaps*).

The SRAMs are the kit's ``fakeregfile_128x64``, whose Liberty view is typical
only. The block's own timing uses that view at every corner with a 10% derate,
and every figure that rests on it is an estimate. The top's models carry the SRAM's typical timing without the
10% derate. The
kit ships no working simulation model of the SRAM, so gate-level simulation
needs the project's own (``rtl/fakeregfile_128x64.v``). A real memory in its
place needs the block's timing, power and IR drop to be run again.

Open items
----------

No check is pending. The ``make signoff`` run at commit 1498a1a gave SIGNOFF
PASS for the lane and, after the stale pending rows were removed, for the
top, and every own check passed. The release 1.0 run is the last that rebuilt
both levels from an empty build folder and ended (run record: *Release
1.0*). These
weaknesses remain.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Current state
     - Run record
   * - Lane views and transitions (a weakness)
     - The lane's views were written at 0 ps of transition on every pin. At
       the top the lane inputs see edges up to 240 ps, and timing through
       the views reads up to 43.6 ps more setup slack there than flat timing.
       The top's late setup ECO keeps 45 ps on paths into lane pins, and
       flat timing passes (+25.4 ps at SS). Time the lane inputs flat, with
       the lane's netlist and SPEF.
     - *Flat timing and clock figures across the hierarchy*, *Scan chain
       tail, first-row ground rail and lane-pin swaps*
   * - AXI input paths and hold buffers (a weakness)
     - The paths from the AXI input ports to the control registers carry up
       to ten hold buffers each, and two setup ECO stages swap cells on them
       to LVT to meet setup at SS (+8.1 ps at ``u_control/_2324_``). The
       shift-mode hold repair at FF adds them. In shift mode the inputs count
       from scan_clk's mean register arrival without common-path credit, and
       the kit's scan flop view checks D whatever SE is, so these functional
       inputs need about 70 ps of data delay there. Functional hold at FF
       has 149.4 ps on them.
     - *Short rst_n pulses and the rebuild from a clean checkout*, *AXI
       input hold buffers*

The sign-off checks also leave the following unjudged, as their runs note. The
DRC deck ran on 185 of 924 windows of the top, and 108,473 markers in 18 rules
that stock blocks also break were counted but not judged (run record: *Scan
chain tail, first-row ground rail and lane-pin swaps*). ASAP7 has no LVS
deck, so the LVS check traced the GDS's metal and vias to the cells' pins and
extracted no device. The kit has no antenna rules. In the lane, 369 of 7,956
equivalence compare points (encoder parity bits) rest on 20,000 random cycles
rather than a full proof (run record: *Lane build to GDS and its sign-off
run*).
