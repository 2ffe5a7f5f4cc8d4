AXI input hold buffers
======================

The top's worst setup path at SS runs from an AXI4-Lite input through ten
hold buffers (``s_axil_awaddr[8]`` to ``u_control/_2324_``, +8.1 ps in the
sign-off run of record *Scan chain tail, first-row ground rail and lane-pin
swaps*). Timing sessions on the stage databases of that run's build folder
traced where those buffers come from. The sessions read each database with the
stage's own SDC and corner, as ``flow/ilkn_tx/timing.tcl`` and
``flow/ilkn_tx/hold.tcl`` do, and stopped before any repair. They changed no
database and are not part of the flow.

Where the buffers come from
---------------------------

Hold buffers are numbered in the order in which they are added, so each
stage's range of numbers shows which session added a buffer. The ten buffers
on that path come from the two shift-mode hold sessions at FF: seven from the
clock tree stage's, on the placement estimate (``hold27634``, ``hold31272`` to
``hold31275``, ``hold31323`` and ``hold31324``), and three from the one on the
global route's wires (``hold32591`` to ``hold32593``). The functional sessions
added none of them.

Replayed up to its repair, the clock tree stage's shift-mode session at FF
gave, after the pass-through rank's delay chain was set::

   Startpoint: s_axil_bready (input port clocked by scan_clk)
   Endpoint: u_control/s_axil_bvalid$_DFFE_PP0P_
      3.6  513.8 ^ u_control/drops[25]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  513.8 ^ input external delay
      0.6  585.2 ^ u_control/s_axil_bvalid$_DFFE_PP0P_/CLK (DFFASRHQNx1_ASAP7_75t_L)
      0.0  593.2   clock reconvergence pessimism
            -67.8   slack (VIOLATED)

and the same session on the global route's wires gave -27.9 ps at
``u_control/s_axil_rdata[18]``.

Cause
-----

In shift mode every input counts from the register nearest the mean arrival
of scan_clk, with no minimum delay. The hold check takes that register's early
arrival and the capture register's late arrival, over 510 to 590 ps of clock
path each at the 5% derate, and gives no common-path credit between them, so
a capture register near the mean still needs about 70 ps of data delay. The
kit's SDFHx1 view checks D against the clock with no condition on SE as well
as under SE = 0, and the AXI registers with an asynchronous reset
(DFFASRHQNx1) have no scan input at all, so the functional AXI inputs are
timed in shift mode. The client and pass-through inputs are constrained the
same way there. In functional mode the AXI inputs count from the forwarded
``s_axil_aclk``, whose port arrival at FF (349.0 ps) is within 5 ps of the
capture register's clock (344.4 ps at ``u_control/s_axil_rdata[6]``), with
23.1 ps of common-path credit.

Figures
-------

The final database, timed the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - AXI inputs
     - Functional mode
     - Shift mode
   * - worst hold, FF
     - +149.4 ps (``s_axil_araddr[5]`` to ``s_axil_rdata[6]``)
     - +32.5 ps (``s_axil_rdata[6]``)
   * - worst hold, SS
     - +318.9 ps
     - not timed
   * - worst setup, SS
     - +8.1 ps (``s_axil_awaddr[8]`` to ``u_control/_2324_``)
     - not timed

Shift-mode hold at FF is the binding check on these paths. On the setup path
above, the ten hold buffers account for 336.2 ps of the data path's 606.7 ps
at SS.

Not done
--------

No flow change followed. Taking the unconditioned D check out of shift-mode
timing, or giving the inputs a common-path credit, would change what sign-off
times, which the project does not do. The slow corner in shift mode and the
client inputs were not traced in these sessions.
