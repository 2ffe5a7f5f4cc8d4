Specification
=============

Design
------

ilkn_tx is a 200G Interlaken transmitter with integrated RS(544,514) forward
error correction, built in ASAP7 for a core clock of 1.0625 GHz. It is one of
two such ports on a network processor and faces an external traffic manager.
Packets arrive as 768-bit beats on a valid/ready interface with per-channel
credits. They are queued for 16 channels, cut into bursts with control words
and CRC24, striped as 64b/67b words over four lanes, and sent as 50-bit PMA
words on four 53.125 Gb/s PAM4 lanes, one word per lane in each core_clk
cycle. A 1,056-bit bus from the Ethernet MAC to the packet buffer crosses the
block through one register rank and shares nothing else with it.

The port formats, the register map and the reset behaviour seen at the
ports are given in *Interface specification*. Clock sources, reset order and
the views handed to chip integration are given in *Integration notes*. Where
this document and the Interlaken Protocol Definition differ, this document
holds.

The design has two levels. The lane partition ``ilkn_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``). The top ``ilkn_tx`` holds
the queue, scheduler, burst framer, striper, control registers and the
pass-through rank.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Level
     - Unit (module)
     - Clock
     - Function
   * - ilkn_tx
     - client ingress (``client_ingress``)
     - clk_div4
     - Registers each beat, checks the channel's free entries, writes one
       queue entry a cycle.
   * - ilkn_tx
     - queue (``packet_queue``)
     - clk_div4
     - Twelve ``fakeregfile_128x64`` two-port SRAMs, one 768-bit entry per
       row, entry sideband in flip-flops.
   * - ilkn_tx
     - scheduler (``burst_scheduler``)
     - clk_div4
     - Round robin over the channels that hold a burst and are not in XOFF.
       Reads one entry a cycle and returns one credit a cycle.
   * - ilkn_tx
     - burst framer (``burst_framer``, ``burst_crc24``)
     - clk_div4
     - Data words, burst and idle control words with CRC24.
   * - ilkn_tx
     - striper (``striper``)
     - clk_div4
     - Read-ahead word buffer of seven rows of four words. Gives each lane
       0 to 3 words a cycle, as the lanes pull them.
   * - ilkn_tx
     - control registers (``control_registers``)
     - clk_div2
     - AXI4-Lite slave, configuration and status of the top and the lanes.
   * - ilkn_tx
     - lane port registers (``lane_ports``)
     - core_clk
     - Registers next to each lane that drive and sample the lane pins.
   * - ilkn_tx
     - pass-through rank (``pass_rank``)
     - pass_clk
     - 1,056 flip-flops between the west and east edges.
   * - ilkn_tx
     - clocking and reset (``top_clocking``, ``reset_sequencer``)
     - core_clk
     - Scan clock multiplexers, the top divider, reset synchronisers, the
       alignment pulse, glitch-free gates on the forwarded clocks.
   * - ilkn_lane
     - lane input (``lane_input``)
     - clk_div4
     - Boundary registers of the word pins, word buffer, pull schedule.
   * - ilkn_lane
     - framing layer (``framing_layer``, ``metaframe_crc32``,
       ``lane_scrambler``)
     - clk_div4
     - Metaframe words with CRC32, scrambler x^58 + x^39 + 1.
   * - ilkn_lane
     - transcoder (``transcoder``)
     - clk_div4
     - Four 67-bit words into one 257-bit block, two-block queue.
   * - ilkn_lane
     - codeword framer (``codeword_framer``)
     - clk_div2
     - Alignment markers, 257-bit blocks into 100-bit words, encoder feed,
       parity merge.
   * - ilkn_lane
     - RS encoder (``rs_encoder``)
     - clk_div2
     - RS(544,514) over GF(2^10), ten symbols a cycle, 300-bit parity state.
   * - ilkn_lane
     - PMA gearbox (``pma_gearbox``)
     - core_clk
     - 100 bits at clk_div2 into 50 bits at core_clk, PMA output register.
   * - ilkn_lane
     - lane clocking and control (``lane_clocking``, ``lane_control``)
     - core_clk
     - Lane divider, reset of the divided domains, phase check, boundary
       registers of the configuration and status pins.

SRAMs, clock gates, clock multiplexers, divider outputs and synchronisers are
placed behind a wrapper module (``queue_sram``, ``clock_gate``,
``clock_mux``, ``clock_buffer``, ``sync_cell``, ``reset_sync``). The kit ships
no working simulation model of ``fakeregfile_128x64``, so the project keeps its
own model of the macro, used in simulation only.

Data path
---------

A beat accepted on the client interface is registered and written as one queue
entry in the next cycle. SRAM k holds bits 64k+63 to 64k of each entry, so one
row across all twelve SRAMs holds a 96-byte entry. The row address is
``channel x ENTRIES + slot``. The sideband of each entry (start, end, error,
partial) is held in flip-flops, and a partial entry carries its empty-byte
count in its last byte, which is always empty.

The scheduler picks the next channel that holds a burst, in round robin order,
and reads the channel's head entry and, for a two-entry burst, the entry after
it. A read is issued only when the burst framer has room. An
entry is never read in the cycle in which it is written, and its credit is
returned two cycles after the read, once the read data has been captured.

The burst framer turns each entry into data words, opens a burst with a burst
control word and closes it with the next control word, which carries the
burst's EOP_Format and CRC24. It fills the striper's word buffer, which holds
seven rows of four words (28 words, more than one burst of 25). Each lane pulls
0 to 3 words a pin cycle and receives them three pin cycles later. All four
lanes pull the same count, so the word stream is dealt to the lanes in order.

Each lane takes 2,044 words from the top per metaframe and adds the sync,
scrambler state, skip and diagnostic words. It computes CRC32 over the
metaframe, scrambles the payloads, and transcodes each group of four words into
one 257-bit block. The codeword framer places twenty blocks (or an alignment
marker and nineteen blocks) in each codeword's message, feeds the message to
the RS encoder ten symbols a cycle, and appends the 30 parity symbols. The PMA
gearbox sends the stream 50 bits a core_clk cycle.

Rates and payload ceiling
-------------------------

The rates follow from the lane rate and the codeword structure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - core_clk
     - 1.0625 GHz
     - 53.125 Gb/s lane rate / 50 bits
   * - codeword period
     - 544 core_clk cycles
     - 27,200 bits = five codewords of 5,440 bits (272 clk_div2 cycles)
   * - codeword
     - 514 + 30 symbols
     - message of 5,140 bits = 20 blocks of 257 bits
   * - words per lane
     - 400 per 136 clk_div4 cycles
     - 100 blocks of four words per period, 2.94 words a cycle, 3 at most
   * - word rate per lane
     - 50.0 Gb/s
     - 53.125 x 514/544 x 256/257
   * - word rate of the block
     - 200.0 Gb/s
     - four lanes
   * - marker overhead
     - 1 block in 81,920
     - the first block of one codeword in 4,096 (default period)
   * - metaframe overhead
     - 2,044 / 2,048
     - sync, scrambler state, skip and diagnostic words
   * - burst overhead
     - 24 / 25
     - one control word per BurstMax of 24 data words
   * - ceiling, 1,536-byte packets
     - 191.6 Gb/s
     - 200 x 24/25 x 2044/2048 x (1 - 1/81,920)
   * - ceiling, workload mix
     - 190.4 Gb/s
     - lengths uniform from 1,024 to 1,536 bytes, with partial last bursts
       and words and BurstShort padding
   * - payload limit
     - 188 Gb/s
     - 1.3% under the workload ceiling
   * - client bus
     - 204.0 Gb/s
     - 768 bits x 265.625 MHz

The limit of 188 Gb/s leaves the scheduler and striper about one lost word
slot in 75. A single stream of packets of 1,057 to 1,061 bytes needs twelve
beats a packet and is held to about 187 Gb/s by the client bus itself. The
workload mix averages this out. A marker in every codeword would drop the
ceiling to 182 Gb/s, which is why the marker period is a register with a long
default and is set lower only in tests. The workload run of the top testbench
prints ``FIGURE payload_gbps``, measured on the decoded PMA output over a window
that excludes start-up, with all channels backlogged.

The client bus carries 204 Gb/s, only a few percent above the payload. A
packet's last entry is usually partial but still costs a whole read cycle, so
the scheduler reads ahead into the striper's word buffer whenever it has room.
Without read-ahead a 1,024-byte packet, ten full entries and a 64-byte tail,
would leave idle words in the tail's lane slots and hold the workload to about
186 Gb/s.

The RS encoder takes ten symbols a clk_div2 cycle. A codeword of 544 symbols
starts at symbol offsets 0, 4, 8, 2 and 6 of the 100-bit word within each
period. The encoder input is aligned to the end of each message (514 = 51 x 10
+ 4), so a message is fed as 52 words whose first word holds six leading zero
symbols, 52 words in 54.4 cycles. The parity update is one XOR matrix on the
300-bit state and closes in one clk_div2 cycle.

Latency
-------

A word takes at most 32 core_clk cycles (8 clk_div4 cycles) from the first
cycle in which it is on the lane's ``st_word`` pins to the cycle in which its
last bit is in ``pma_data``, measured without marker stall. The latency is the
same on all four lanes, since the far receiver's deskew budget is fixed.

The register stages take 13 or 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Stage
     - Clock
     - core_clk cycles
   * - boundary register, taken at the end of phase 0
     - core_clk
     - 1
   * - input register, at the next clk_div4 edge
     - clk_div4
     - 3
   * - framing, CRC32, scrambler and transcoder into the block queue
     - clk_div4
     - 4
   * - codeword framer buffer and stream register
     - clk_div2
     - 4
   * - PMA output register, low half then high half
     - core_clk
     - 1 or 2

The rest of the budget covers the waits. A word waits in the lane's word buffer
for the rest of its block and for the block's slot. A block waits in the
codeword framer's buffer, which runs ahead of the stream so that the encoder is
loaded with each message word before that word leaves. A block's 257 bits leave
over about five PMA words. The lane pulls each word only as its block's slot
approaches, looking 28 clk_div4 cycles ahead over the fixed slot pattern, which
keeps the word buffers shallow. The lane testbench prints ``FIGURE
lane_latency_cycles``, the largest latency over its runs.

Queue and channel count
-----------------------

``CHANNELS`` is the sizing parameter of the top, 16 to 64. It was planned at
32 and is 16 by default, the value whose first synthesis came nearest the
estimate of 16,000 cells of the top's own (38,514 cells at 16 channels, 39,691
at 32 and 44,262 at 64, with the lanes as black boxes). Each channel owns ``ENTRIES = floor(128 / CHANNELS)`` rows. A burst needs two
entries, and two entries are always available, so the throughput does not
depend on the channel count. The per-channel tables and the scheduler's
arbiter grow with the channel count, which moves the size of the top more than
any other choice.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - ENTRIES
     - Channel field (bits)
     - Rows used
   * - 16
     - 8
     - 4
     - 128
   * - 32
     - 4
     - 5
     - 128
   * - 64
     - 2
     - 6
     - 128

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 28 16 16 26

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
     - Where
   * - core_clk
     - port, from the port PLL (lane rate / 50)
     - 941.176
     - 28.235
     - both levels
   * - clk_div2
     - divider output, one divider per level
     - 1,882.353
     - 56.471
     - both levels
   * - clk_div4
     - divider output, one divider per level
     - 3,764.706
     - 112.941
     - both levels
   * - cl_clk
     - clk_div4 forwarded to the north edge
     - 3,764.706
     - 112.941
     - top
   * - s_axil_aclk
     - clk_div2 forwarded to the east edge
     - 1,882.353
     - 56.471
     - top
   * - pass_clk
     - port, from the Ethernet MAC, asynchronous
     - 1,600
     - 48.0
     - top
   * - scan_clk
     - port, test, shift mode only
     - 10,000
     - 300
     - both levels

Setup uncertainty is 3% of the period and hold uncertainty is 8 ps for all
clocks. The constraints compute periods from 1/1.0625 GHz and the setup
uncertainty as 0.03 x period without rounding, because the limits hold both to
0.01 ps. Timing uses a 5% derate early and late on cells and nets, and 10% on
the SRAM, whose Liberty view is typical only.

Five dividers exist, one in the top and one in each lane. Each divider is a
two-bit phase register with two flip-flops that make clk_div2 and clk_div4,
each followed by a clock buffer on whose output the generated clock is defined.
The dividers have no reset and run through ``rst_n``. The reset sequencer
issues a single alignment pulse from register ``align_pulse``, which reaches
the load input of each divider through three registers, so all divided edges of
the block fall on the same core_clk edge. A later pulse can land at any phase
of a running divider and shorten one divided cycle. The forwarded clocks
therefore leave through glitch-free clock gates, whose enables are core_clk
registers fed by the synchronised reset. The gates close on a timed core_clk
edge within three cycles of ``rst_n`` falling, stay closed across the load, and
open a few cycles after it at a rising edge of their divided clock. The
neighbours see a long low phase, never a shortened cycle. The alignment depth
and the phase input of the lanes are specified in *Interface specification*,
section ilkn_lane.

The two modes are ``func`` and ``shift``. In shift mode ``scan_mode`` and
``scan_en`` are 1, a clock multiplexer at each root selects scan_clk, and each
divider output is bypassed, so all flip-flops shift on scan_clk. In a lane,
scan_clk arrives on the core_clk pin, and the lane's shift constraints name the
clock on that pin scan_clk.

Every flip-flop is a scan flip-flop except those with an asynchronous set or
clear, because ASAP7 has no scan flip-flop with one. Only the flip-flops that
must act while a clock may not be running keep it: the reset synchronisers,
the valid bit of the pass-through rank, the handshake flip-flops of the
client, credit and AXI ports, which must be low as soon as ``rst_n`` is
asserted, and the divided reset registers with the two sequencer registers
that they load, which must hold their reset values from the moment the
synchroniser releases. The top has 20 of them and the lane none. All other registers,
including the AXI register contents, take a synchronous reset.

Crossings among core_clk, clk_div2 and clk_div4 are synchronous and timed as
built. The design has no multicycle path. A divided clock leaves a core_clk
register, so it reaches its sinks one divider stage later than core_clk at the
same tree depth. Paths from core_clk to a divided clock are therefore
hold-critical and paths back lose setup margin. The lane keeps such crossings
few (alignment, reset, the boundary registers and the PMA gearbox) and moves
divided-rate data through core_clk boundary registers with phase enables.
pass_clk is asynchronous to the other clocks, and no data crosses between the
pass-through rank and the rest of the block. ``rst_n`` and ``pass_rst_n`` are
asserted asynchronously and released through two-flop synchronisers.

Clock tree targets
------------------

The targets hold at SS, 0.63 V, 100 C with OCV, and hold is also checked at FF.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Lane, from its core_clk pin (ps)
     - Block, from the core_clk port (ps)
   * - insertion delay, core_clk
     - 350
     - 595
   * - insertion delay, divided clocks
     - 420
     - 714
   * - skew within one domain
     - 80
     - 100 through the hierarchy
   * - skew at crossings among core_clk, clk_div2 and clk_div4
     - 80
     - 100 from top to lane

The top's share of insertion to a lane's clock pin is 595 - 350 = 245 ps. The
core_clk port is placed in the channel between lanes 1 and 2. A strong buffer
at the port drives the trunk north through the channel to the strip, where the
root multiplexer, the top divider and the bypass multiplexers sit together. From
there the tree has four branches:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Branch
     - Structure
   * - lane clock pins
     - A two-buffer H-tree. One buffer between lanes 0 and 1 and one between
       lanes 2 and 3 each drive two lane clock pins, so all four pins see the
       same wire and load.
   * - divider
     - A buffer of its own for the two flops that launch clk_div2 and
       clk_div4, so that they are the earliest sinks and no other register
       sits on the root net. The divider's phase count goes to the lanes and
       to the top's divided registers, so its two flops hang on the top's
       core_clk tree with the other registers.
   * - top core_clk registers
     - A tree from the tree builder below a root buffer.
   * - clk_div2, clk_div4
     - A strong buffer beside each bypass multiplexer, then a tree from the
       tree builder. The SRAM clock pins are taken off before the tree is
       built and hung on the nearest clk_div4 leaf afterwards, so that they
       are clocked with the registers that drive and read them.

A lane's registers sit one lane insertion behind its clock pin. That insertion
comes from the lane's timing view and is about 300 ps. The top's divided
registers are the later group, so delay chains are placed ahead of the lane
H-tree, the top's core_clk root and any divided branch that is early, until
all of them reach one time. That time is capped 15 ps under 595 ps, so that
the lanes' latest core_clk registers stay inside the block target. The core_clk
chain also provides the shift-mode tap. The bypass multiplexers take core_clk
at the point where the chain reaches the divider's output time, so the
divided trees stay level with core_clk in shift mode as in functional mode.
In shift mode the pass-through root multiplexer takes scan_clk straight from
its port, while every other register waits behind the core_clk delay chains,
so the rank's registers would arrive about 260 ps early at the fast corner and
pull down the mean arrival that every shift-mode port budget counts from. A
delay chain on the multiplexer's scan_clk input, which carries no clock in
functional mode, brings the rank level with the other registers in shift
mode; the first shift-mode hold session sets its length.

The tree stage sets the chains on the placement estimate with the clock wires
on M5. The routed wires moved the branches apart by up to 67 ps in the first
routed top, so the global route stage sets the chains again on the global
route's wires, in two rounds, before detailed routing. The project's scripts
measure insertion, skew and crossing skew at both levels, since the sign-off
counts only the registers of each level.

The PMA outputs have no forwarded clock. Their output delay of 330 ps is
counted, as for every port of the block, from the mean core_clk arrival at the
top's own registers. The SerDes must therefore sample ``pma_lN_data`` with a
clock that arrives at the same time as the block's mean core_clk register
clock, which the integration notes state. Because the lanes' registers are
balanced to the top's registers, a lane's PMA registers are clocked within the
top-to-lane skew of that reference, and the path holds clock-to-output, the
lane's output buffer, the wire to the port and the port buffer.

Port budgets
------------

Every output port is driven by a register (the forwarded clocks by their gate),
and no path runs combinationally from an input port to an output port. The
client and control budgets leave no room for one. Each budget counts from the
mean arrival of its clock at the registers of the level, and the minimum input
and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 12 12 20

   * - Interface
     - Clock
     - Period (ps)
     - Input delay (ps)
     - Output delay (ps)
     - Uncertainty (ps)
     - Left in the block for each direction (ps)
   * - client (north)
     - cl_clk
     - 3,764.7
     - 1,880
     - 1,880
     - 112.9
     - 1,771.8
   * - control (east)
     - s_axil_aclk
     - 1,882.4
     - 1,035
     - 1,035
     - 56.5
     - 790.9
   * - pass-through (west in, east out)
     - pass_clk
     - 1,600
     - 880
     - 880
     - 48.0
     - 672.0
   * - PMA (south)
     - core_clk
     - 941.2
     - none
     - 330
     - 28.2
     - 583.0
   * - test, shift mode
     - scan_clk
     - 10,000
     - 3,000
     - 3,000
     - 300
     - 6,700
   * - lane pins, each level
     - core_clk
     - 941.2
     - 470.6
     - 470.6
     - 28.2
     - 442.4

Ports not listed get 30% of their clock's period. The lane pins are driven and
sampled on core_clk on both sides, and each level gets half of one core_clk
cycle, with no multicycle exception. In functional mode the scan ports of
chains 0 to 18 are timed against core_clk and those of chain 19, which holds
only the pass-through rank, against pass_clk.

Floorplan
---------

The outline is about 2:1. The lanes sit in a row along the south edge in one
orientation, each over its SerDes pins. The client interface is on the north
edge, the control port on the east edge, and the pass-through bus crosses from
west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Place
   * - lanes 0 to 3
     - A row along the south edge, west to east, all in orientation R0, on a
       0.432 um grid with channels of about 6 um. Each lane's PMA pins are on
       its south edge directly above the block's PMA ports.
   * - lane north edge
     - Scan pins at the west end, ``st_*`` pins on the west half,
       ``lane_*``, ``cfg_*`` and ``sts_*`` on the east half, the core_clk pin
       at the middle.
   * - top strip
     - Everything between the lane row and the north edge.
   * - SRAMs
     - One row of six facing pairs near the middle of the strip, split into
       two halves of three pairs by the pass-through rank.
   * - ingress band
     - Between the SRAM row and the north edge, under the client pins.
   * - scheduler, framer and striper
     - Between the SRAM row and the lanes, with the lane port registers next
       to each lane's north pins.
   * - control registers
     - A region at the north east corner beside the AXI pins, filled to about
       half.
   * - pass-through rank
     - A column at the centre of the die over the height of the strip, filled
       to about half.
   * - core_clk port
     - South edge, in the channel between lanes 1 and 2.

Area and outline
~~~~~~~~~~~~~~~~

The partition core is its cell area over 52% utilization. The top core holds
the top's cells, the SRAMs and the four lane footprints at 54%. Both levels keep a
2.16 um margin around the core. The first estimate gives the following outline.
The flow computes the same figures from the synthesized areas, and the die is
fixed from the measured areas at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Estimate
   * - lane cells
     - 24,000 x 0.14 um2 = 3,360 um2
   * - lane core, square, at 52%
     - 80.5 x 80.5 um
   * - lane footprint with margins
     - 84.8 x 84.8 um
   * - top core width, four lanes and three channels
     - 358.2 um
   * - top cells
     - 16,000 x 0.14 um2 = 2,240 um2
   * - SRAMs
     - 12 x 8.36 x 33.6 um = 3,371 um2
   * - lane footprints
     - 4 x 7,188 um2 = 28,751 um2
   * - top core area at 54%
     - 34,362 / 0.54 = 63,633 um2
   * - core height from area
     - 63,633 / 358.2 = 177.6 um
   * - strip height from area
     - 177.6 + 2.16 - 84.8 = 95.0 um

Top strip cut budget
~~~~~~~~~~~~~~~~~~~~

Horizontal tracks in the top strip are the scarce resource. A vertical cut
through an SRAM next to the centre is crossed by the whole pass-through bus, by
the word buses of the two lanes on that side, and by the read data of the six
SRAMs on that side on their way to the burst framer. All of these run on M4 and
M6, and the SRAM under the cut blocks M1 to M4 over its height.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Count
   * - pass-through nets
     - 1,056
   * - lane word buses, 2 x (201 + 2 + 2)
     - 410
   * - SRAM read data, 6 x 64
     - 384
   * - nets across the cut
     - 1,850
   * - tracks, after 25% global route reserve and 15% for local nets
     - 1,850 / (0.75 x 0.85) = 2,902
   * - M4 tracks blocked by the SRAM, 33.6 um / 0.048 um
     - 700
   * - tracks needed
     - 3,602
   * - tracks per um of height, M4 at 0.048 um and M6 at 0.064 um pitch
     - 20.8 + 15.6 = 36.5
   * - strip height needed
     - 98.8 um

The cut needs 98.8 um of strip against 95.0 um from the area, so the strip is
set by the cut. The core becomes 98.8 + 84.8 - 2.16 = 181.4 um high, the die
about 362.6 x 185.8 um (1.95:1), and the top's utilization falls to about 53%.
The flow prints both heights and takes the larger. The budget assumes M4 and
M6 free of supply straps in the strip, which is why the strip's horizontal
straps are on M8. The M6 pads of the M5-to-M8 via stacks still take part of
M6 under each M8 strap. Global route of the top checks the budget.

SRAM placement
~~~~~~~~~~~~~~

The SRAMs are never rotated by 90 degrees, because the FinFET rows of the kit
fix the gate direction and allow only R0, MX, MY and R180 for a macro. Every
signal pin of ``fakeregfile_128x64`` is on M4 at its west edge in R0. The SRAMs
stand upright in facing pairs, MY on the west and R0 on the east of each pair,
so both pin columns face the pair's 8.64 um channel.

The row runs from SRAM 11 in the west (entry bits 767 to 704, bytes 0 to 7) to
SRAM 0 in the east, so the client data pins of each SRAM lie straight above
it. Three pairs sit on each side of the pass-through rank column. The row's
height in the strip divides the free height between the ingress band above it
and the scheduler, framer and striper below it in proportion to their cell
area. Each SRAM and each lane has a 1.08 um keep-out, held by hard placement
blockages from the placement stage on and by the tap cells' halo, and the
SRAMs are placed on the same
0.432 um grid as the lanes, a multiple of the site width and the M5 pitch, so
their pins land on tracks. The floorplan check in CI finds each SRAM by query
and confirms that its pins face its pair's channel.

Routing
~~~~~~~

The lanes route M1 to M6. The top routes signals to M7, and above the lanes it
uses M7 only. Vertical flow (client to SRAM to striper to lanes) uses M5 and M7,
and horizontal buses use M4 and M6. The pass-through bus enters on the west edge
with even bits on M4 and odd bits on M6 and leaves on the east edge the same
way. Plain channels between partitions are at most 12 um.

Power grid and IR drop
----------------------

The lane grid has M1 and M2 followpins, M5 and M6 straps at a 5.4 um
pitch, and its supply pins on M6. The top grid has M1 and M2 rails, M5 straps
of 0.216 um at a 5.4 um pitch, M7 straps over each lane that land on its M6
pins, and M8 and M9 straps of 1.6 um at a 6.25 um pitch for each rail, with the
block's supply pins on M9. The M8 straps cross the SRAM row too. The SRAMs' M4
supply pins join the M5 straps that pass over them. Each M5-to-M8 via stack
has seven rows of cuts, which keeps its M6 pad under the 640 nm maximum width
of M6.

The block is fed from bumps at a 50 um pitch for each rail, with the VSS bumps
25 um from the VDD bumps in both directions. A bump's pad is taken as 16 um
square and feeds every M9 strap of its rail beneath it, two VDD or three VSS
straps, which is how the top's IR analysis places its feed points.

The top's first grid had M5 straps of 0.12 um and M8 and M9 straps at a 25 um
pitch, with no M8 over the SRAM row, and dropped 18.8% on VDD and 23.6% on VSS,
worst at the framer's CRC and in the SRAM row. The M5 straps then carry the
current of a hot block over 12.5 um to the nearest M8 strap, and the M8 and M9
mesh spreads each bump's current over 50 um. The straps of the present grid
were chosen from a scratch analysis of the same placement with the grid
replaced and the feed points spread over the pads, in which the drop on VDD
fell from 24.3% to 1.8%. That analysis read
more drop than sign-off on the first grid, so its figures rank grids and do
not stand for sign-off's.

The static IR drop limit of 3% of the supply is shared between the levels,
because a lane's drop adds to the drop of the top's grid at the lane's pins.

.. list-table::
   :header-rows: 1

   * - Level
     - IR drop limit
     - Load
   * - ilkn_lane
     - 1%
     - the lane's cells at the activity of its workload run
   * - ilkn_tx
     - 2%
     - the top's cells, 1.2 mW for each SRAM, and each lane's power applied
       at that lane's supply pins

Implementation targets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - ilkn_lane
     - ilkn_tx
   * - starting utilization
     - 52%
     - 54%
   * - cell count ceiling (twice the estimate)
     - 48,000
     - 32,000
   * - SLVT share of cells
     - at most 35%
     - at most 35%
   * - top routing layer
     - M6
     - M7
   * - static IR drop
     - 1%
     - 2%
   * - word latency
     - at most 32 core_clk cycles
     - not applicable
   * - payload on the workload run
     - not applicable
     - at least 188 Gb/s

The cell ceilings are twice the estimates of 24,000 and 16,000 cells, because
synthesis settings alone move the count by half. The floor plan above is sized
from the estimates.

Verification
------------

The specification and the Python reference model (``model/ilkn_model.py``) come
before the RTL. The model encodes and decodes each stage, from packets to PMA
words and back, and its tests hold the CRC engines to published check values,
the RS code to its generator roots, each row of the stage coverage table and
the payload ceilings above.

Two self-checking testbenches run in Verilator and are written from the
specification by someone other than the RTL author. The lane testbench checks
codewords, markers, metaframes, the alignment depth, the phase check, the status
bits and the latency. The top testbench decodes all four PMA streams back to
packets, checks credits, registers and resets, and measures the payload rate.
The project's own scripts cover a scan shift simulation through all chains, a
four-state Icarus run (all five dividers in phase after the alignment pulse,
no unknown control output after reset), flat timing across the hierarchy, and
the targets that the sign-off command does not measure.

Protocol models
~~~~~~~~~~~~~~~

The credit and queue protocol is model-checked in Murphi
(``model/murphi/credit_messages.m`` and ``model/murphi/queue_pipeline.m``) at the
smallest size at which requests collide: two channels of two entries and
packets of up to three beats, three packets a channel. The models are run
outside CI with ``make model``, compiled with ``-O2 -mcx16``, and with rumur's
deadlock check set to ``stuck``, because a finished run of traffic and an idle
cycle leave the state unchanged and count as stuttering.

The message model steps the client, the block and the far receiver one message
at a time, with at most one ``rst_n`` pulse. Its errors are a beat on a channel
with no free entry, a credit while ``cl_ready`` is low, a credit beyond
ENTRIES, and any packet or beat out of order at the far receiver. Its invariant
is ownership: for each channel, the client's credits, the queued entries and
a credit in flight add up to ENTRIES while ``cl_ready`` is high. A client that
was not reset may resume or restart its open packet after the reset.

The pipeline model steps one clk_div4 cycle a rule, with the ingress input
register, the tail, held and open tables, the SRAM rows and sideband, the
scheduler's queued and head tables, the pending second entry of a burst and the
two-stage credit return, all as in the RTL. Word buffer room and XOFF are free
inputs in each cycle. It checks that no row is read before it is written or in
the cycle in which it is written, that bursts inside a packet are two
entries, per-channel order, the credit count, and that from any state all
packets can still be delivered.

The models hold the following rules. Removing any one of them gives the
counterexample beside it, and the top testbench checks each rule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Counterexample
     - Rule
   * - A client that keeps its credits over a reset sends on a full channel.
     - The client drops all credits when ``cl_ready`` falls and holds ENTRIES
       credits a channel when it rises.
   * - A client resumes a packet in its middle after a reset, and the far end
       receives a tail without a start.
     - A beat without ``cl_sop`` on a channel with no open packet is written as
       a drop entry, never sent, and its credit is returned.
   * - A channel holding a lone drop entry is not scheduled, and the client
       waits for its credit forever.
     - A drop entry is scheduled on its own, in XOFF too.
   * - A single entry of an unfinished packet is sent as a burst.
     - A channel is eligible only with two entries, an entry that ends a
       packet, or a drop entry.

The models leave out the word formats, CRCs, lanes and registers, unknown
channel numbers, and more than one reset. The message
model has no XOFF and no pipeline registers. The pipeline model has no reset,
and its two-channel arbiter is the smallest case of the round robin.

Design review
-------------

The plan was reviewed before design work by reviewers who had no part in it.
Their findings, the fixes now in this specification and the tests that cover
them are kept in *Design review*.
