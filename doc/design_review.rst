Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who were given only the requirements and the plan. Each row below is a
fault they showed with a concrete case, the fix now in the specification, and
the test or run that covers it. Cases R1 to R10 come from the first review,
cases S1 to S6 from a second reading of the plan. A row whose cover is marked
open has no passing test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A marker at every codeword boundary leaves 19 data blocks a codeword,
       so the payload ceiling falls to 182 Gb/s, under the 188 Gb/s limit.
     - high
     - One marker block in every ``AM_PERIOD + 1`` codewords a lane (4,096 by
       default); the lanes stop pulling for that block.
     - Lane bench run ``test=marker`` (position and spacing at periods of
       1, 3 and 7 codewords); top bench run ``test=markers``; the workload
       run's ``payload_gbps`` at the default period.
   * - R2
     - A 1,024-byte packet ends in a 64-byte entry whose read costs a whole
       cycle; without read-ahead the workload mix gives about 186 Gb/s.
     - high
     - A read-ahead word buffer of at least one burst (25 words) between the
       read register and the striper, read whenever it has room.
     - Top bench run ``test=workload`` (``payload_gbps`` against the specification's
       goal of 188).
   * - R3
     - The transcoder works after the scrambler, so restoring zeros in the
       first control word corrupts its multiple-use field or the diagnostic
       CRC32.
     - medium
     - The dropped positions hold known plaintext for each control word type;
       a receiver restores them as plaintext XOR its keystream.
     - Model round trips with each word type first in a block; lane bench
       run ``test=control``; top bench run ``test=mixed``, which fails unless
       burst, idle, sync and diagnostic words each lead a block.
   * - R4
     - A vertical cut of the top strip is crossed by about 1,850 nets, and
       upright SRAMs leave too few M4 and M6 tracks in an 89 um strip.
     - high
     - The cut budget is part of the specification and sets the strip
       height; SRAMs in facing pairs; supply straps in the strip on M8.
     - Global route of the top: no overflow, M4 at 36% and M6 at 29% of
       their tracks (run record *Top trial placement and global route*).
   * - R5
     - The lane's divided-rate pins would have no timing arcs in its model,
       would be timed in 941 ps against 3,765 ps, and an extra register puts
       the lane dividers a cycle behind the top's.
     - medium
     - Every lane pin is registered on core_clk inside the lane; the
       alignment depth is three registers to every divider; ``lane_phase``
       with a sticky mismatch bit.
     - Lane bench run ``test=align`` (alignment depth from the pins, a
       forced phase mismatch and its clear); top bench run
       ``test=registers`` (``TEST.PHASE_SKEW``); flat timing (open).
   * - R6
     - SRAMs placed R0 then MY face their pins outward.
     - medium
     - Facing pairs, MY on the west and R0 on the east of each pair.
     - Floorplan check, which finds each SRAM's pin edge by query and was
       seen to fail on a database with an SRAM turned the wrong way.
   * - R7
     - A mid-traffic ``rst_n`` empties the queue while the client holds no
       credits, so traffic never restarts.
     - high
     - The client treats a low ``cl_ready`` as the loss of every credit and
       holds ENTRIES credits a channel when it rises.
     - Murphi message model (ownership invariant, seen to fail when the
       client keeps its count over a reset); top bench run
       ``test=core_reset``.
   * - R8
     - A later alignment pulse lands at any divider phase and shortens one
       ``cl_clk`` cycle.
     - medium
     - Glitch-free gates on ``cl_clk`` and ``s_axil_aclk``, closed from reset
       until the first divided rising edge after the pulse.
     - Top bench run ``test=divider_phase`` (shortest forwarded high and
       low phase, with a reset at each of the four divider phases).
   * - R9
     - ``cl_err`` had no place in the queue, so an errored packet left as a
       good EOP.
     - medium
     - One error bit per entry, carried to EOP_Format 0001.
     - Top bench run ``test=mixed`` (12% errored packets decoded at the PMA
       output); model round trip.
   * - R10
     - Rounded clock figures in the SDC break the specification's clock limits by more than
       0.01 ps.
     - medium
     - Periods computed from 1/1.0625 GHz and uncertainty as 0.03 x period.
     - ``signoff run --early`` on both levels in CI.
   * - S1
     - ``rst_n`` falling just before a rising edge of ``clk_div4`` drops the
       gate enable as its latch closes, so ``cl_clk`` can carry a runt pulse.
     - medium
     - The gate enables are core_clk registers fed by the synchronised reset,
       so the gates close on a timed edge; the alignment pulse waits until
       both gates are closed.
     - Top bench run ``test=divider_phase``; the gating items of the top's
       sign-off slack check (fifth pass: no gating miss among that run's
       failures).
   * - S2
     - SRAMs turned by 90 degrees cannot be built in a FinFET process, and
       the track budget rested on that rotation.
     - high
     - Only R0, MX, MY and R180 are allowed; upright facing pairs with M8
       straps; the strip height is set from that cut.
     - Floorplan check, seen to fail on an SRAM turned R90; global route
       of the top with upright pairs, no overflow.
   * - S3
     - The top's IR-drop run sees no current for the four lanes, which hold
       most of the cells.
     - medium
     - Each lane's power from its own sign-off run is applied to each lane
       instance in the top's drop analysis, and the project's own check adds
       the two levels' drops against 3%.
     - Lane sign-off run (0.27% drop with 10.73 mW); the top's ir check of
       the fifth pass, which counted each lane with its 10.73 mW: VSS 1.83%,
       VDD 0.84%, and 2.07% and 1.11% with the lane's drops added (11.7% VSS
       in the fourth pass, in the row below the lanes).
   * - S4
     - PMA outputs leave 583 ps after the 330 ps output delay and setup
       uncertainty, less than the 595 ps planned insertion to the PMA
       register.
     - medium
     - The port budget counts from the mean core_clk arrival at the top's
       registers, as for every port, and the lanes' registers are balanced
       to the top's. The integration notes require the SerDes clock to
       arrive with that mean.
     - The top's slack check of the fifth pass, with extracted
       parasitics: every PMA output meets output setup and hold in both
       modes at every corner.
   * - S5
     - After a reset a client may resume a packet in its middle, and the far
       end would receive a tail without a start.
     - medium
     - Ingress writes a beat without ``cl_sop`` on a channel with no open
       packet as a drop entry, which is never sent and whose credit is
       returned.
     - Murphi message model (client resumes mid-packet); top bench run
       ``test=core_reset``.
   * - S6
     - An AXI master waiting for a response when ``rst_n`` falls waits
       forever, because nothing tells it of the reset.
     - medium
     - A registered ``s_axil_aresetn`` output, low while the slave is in
       reset and for 16 ``s_axil_aclk`` cycles after its clock reopens.
     - Top bench run ``test=core_reset`` (the master abandons what is open
       while ``s_axil_aresetn`` is low, and accesses in the first cycle after
       it rises are accepted).
