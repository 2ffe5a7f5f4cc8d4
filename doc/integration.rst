Integration notes
=================

ilkn_tx is handed to chip integration as one hard block with the four lane
partitions and twelve SRAMs inside it. The network processor holds two
instances, one per port. Each instance faces the traffic manager on its north
edge, the control processor's AXI4-Lite master on its east edge and the SerDes
of its four lanes on its south edge. A 1,056-bit bus from the Ethernet MAC on
the west to the packet buffer on the east crosses it through one register
rank. The outline is about 2:1 and is fixed from the measured areas at RTL
freeze. The derivation is given in *Specification*, section Floorplan, and the
port formats in *Interface specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 14 34

   * - Clock
     - Dir
     - Source or destination
     - Frequency
     - Requirement
   * - ``core_clk``
     - in
     - Port PLL, lane rate / 50
     - 1.0625 GHz
     - The clock on which the SerDes takes the PMA words. It must run
       whenever ``rst_n`` is low or the block is in use. The PMA output delay
       counts from the mean arrival of ``core_clk`` at the block's own
       registers, so the SerDes must take the words on a clock that arrives
       at that time (about 0.6 ns after the port at SS in the current
       layout).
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
source's jitter. The block divides ``core_clk`` in the top and again in each
lane. A single alignment pulse after reset puts all five in
the same phase, so each divided edge falls on a ``core_clk`` edge.

Forwarded clocks
~~~~~~~~~~~~~~~~

``cl_clk`` and ``s_axil_aclk`` leave the top divider through glitch-free clock
gates. The client and control ports are timed against these clocks as they
leave the block, with 1,880 ps and 1,035 ps for the neighbour on each side of
a path (see *Specification*, section Port budgets). A neighbour's
interface registers must therefore be clocked from the forwarded clock, not
from another copy of ``core_clk``.

Both forwarded clocks stop low while the core_clk family is in reset and
restart after the dividers have been aligned. They show no pulse shorter
than half a period, at the stop or at the restart. Logic clocked by them must
tolerate a stopped clock. In scan mode the gates are held open and both
forwarded clocks carry ``scan_clk``. The shift-mode constraints declare them
as generated clocks of ``scan_clk`` on their ports, as the functional ones do
of the divided clocks, so a tester takes them as clocks; they are not data
outputs timed against ``scan_clk``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Source
     - Behaviour
   * - ``rst_n``
     - Chip reset controller
     - Active low. Resets the top, the four lanes and the AXI slave. Asserted
       asynchronously, released through a synchroniser on ``core_clk``.
   * - ``pass_rst_n``
     - Ethernet MAC's reset
     - Active low. Clears the pass-through valid bit only. Asserted
       asynchronously, released through a synchroniser on ``pass_clk``.

The two resets are independent and may be applied in any order. A reset of one
leaves the other's logic running. ``core_clk`` must run while ``rst_n`` is low,
because the forwarded clock gates, the lane resets and the reset sequence are
core_clk registers. No outside sequencing is needed after the release.

Counted from cycle L, in which the top divider loads, about fifteen
``core_clk`` cycles after ``rst_n`` rises, the block comes up as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - L + 7
     - First rising edge of ``s_axil_aclk``.
   * - L + 9
     - First rising edge of ``cl_clk``.
   * - L + 25
     - First ``cl_clk`` edge at which ``cl_ready`` is high. Every channel
       holds its full credit.
   * - L + 39
     - ``s_axil_aresetn`` rises.
   * - L + 284
     - First codeword, with an alignment marker, on all four PMA ports.

In scan mode the reset synchronisers pass ``rst_n`` and ``pass_rst_n``
straight through, so the tester drives both directly.

What the neighbours see at reset
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Neighbour
     - While ``rst_n`` is low
     - After the release
   * - Traffic manager
     - ``cl_clk`` stops low within three ``core_clk`` cycles. ``cl_ready`` and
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
     - the other ``cl_*`` ports, above the centre of the block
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

The exact pin positions are those of the block's LEF. The block routes signals
up to M7 and uses M7 only above the lanes. Its supply pins are the M9 straps of
its grid, 1.6 um wide at a 6.25 um pitch for each rail. Its IR analysis
assumes bumps at a 50 um pitch for each rail, VSS 25 um from VDD in both
directions, each with a 16 um pad that joins every strap of its rail beneath
it. A package with smaller pads or fewer bumps must be analysed again.

Hand-off views
--------------

The Makefile builds the views from the final routed database of each level.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The block with the four lanes merged.
   * - LEF
     - Outline, pins and routing obstructions of the block.
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners, in
       functional mode.
   * - Netlist
     - Verilog gate netlist of the top, and of the lane, which the top
       instantiates four times.
   * - SPEF
     - Extracted parasitics of each level at each corner.
   * - SDC
     - ``constraints/ilkn_tx.func.sdc`` for the functional mode and
       ``constraints/ilkn_tx.shift.sdc`` for scan shift.

The SRAMs are the kit's ``fakeregfile_128x64``, whose Liberty view is typical
only. Timing is derated by 10% on it, and the figures that rest on it are
estimates. A real memory in its place needs the block's timing to be run again.

Open items
----------

The following are checked only by runs of the whole flow, and none of them is
signed off yet. While an item is open it is listed in ``signoff/pending`` with
its figure. Results are recorded in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Checked by
   * - PMA output path against the mean core_clk arrival
     - Timing of the top with the lane's views and extracted parasitics.
   * - Lane pin paths at both levels
     - Flat timing across the hierarchy.
   * - Static IR drop of the top with each lane's power at its supply pins
     - IR analysis of the routed top.
   * - Top strip cut budget
     - Global route of the top.
   * - SRAM orientation and pin facing
     - Floorplan check in CI.
   * - Forwarded clock gates
     - Gating checks of the sign-off timing.
