Pin slew, sixth pass
====================

The fifth pass's full sign-off run found 95 pins over the 0.32 ns slew limit
at SS (47 at TT, 56 at FF). Two of them belong to the forwarded client
clock and 76 are gate inputs in the framer.

Forwarded clock
---------------

The ``cl_clk`` gate, an ICGx1, was placed by its enable beside the reset
sequencer, 120 um east of the client clock's port buffer (read from the
placed database of commit 1383e2a)::

   cl_clk port at 204.0 217.524
     net cl_clk loads 1 driven by output3418 BUFx2_ASAP7_75t_R at 203.634 210.6
     net net3417 loads 2 driven by u_clocking/u_cl_gate/u_cell ICGx1_ASAP7_75t_R at 322.596 204.12

The gate drove that wire itself, since repair_design leaves clock nets alone,
and sign-off found 423 ps at its output and 441 ps at the port buffer's input.
The ``s_axil_aclk`` gate stood 40 um from its port buffer.

The clock tree stage now places each forwarded clock's gate and port buffer
beside the port, so the gate drives a short wire, and gives the gate's clock
input a delay chain until the port is clocked no earlier than the mean of
its domain's registers. Without the chain, the client inputs, which count
from the ``cl_clk`` port, took 5,724 hold buffers at SS (*Hold buffers by
clock, sixth pass*).

Framer nets
-----------

The framer's CRC inputs were driven by single placement buffers of 58 to 82
loads each over 40 to 67 um (half perimeter, placed database of commit
1383e2a); 478 nets had eight framer loads or more. Design repair judged them
on the placement and global route estimates and left them under the limit,
and sign-off read 0.33 to 0.40 ns on their wires.

The placement, clock tree and global route stages now repair design rules
under a fanout limit of 24 that the flow sets for itself
(``set_max_fanout``), so those nets are split at their source. The SDC sets
no fanout limit, and sign-off's electrical check is unchanged.

Result
------

At the global route stage, design repair on the global route's wires found
153 slew violations and put in 251 buffers (133 and 197 for the flow of
commit 1383e2a on the same machine), and the clock tree stage's repair 213
violations and 356 buffers. The sign-off slew of the routed sixth pass was
not measured in this session, so the 95 pins of the fifth pass stand as the
last sign-off figure.

