Interface specification
=======================

ilkn_tx takes packets from a traffic manager on the client interface, is
configured over an AXI4-Lite slave, sends four lanes of RS(544,514) codewords
to the SerDes as 50-bit PMA words, and passes a 1,056-bit bus from the
Ethernet MAC through one register rank. The lane partition ``ilkn_lane`` is
specified here as well, since it is hardened and verified separately.

Bit 0 is the least significant bit of a field. "Sent first" means first on
the serial lane. Times are counted in core_clk cycles unless another clock is
named.

Phases
------

After alignment all dividers of the block have the same phase p, which
advances by one in each core_clk cycle and runs 0, 1, 2, 3. clk_div4 is high in
phases 0 and 1, and clk_div2 is high in phases 0 and 2. Both rise at the start
of phase 0, and clk_div2 rises again at the start of phase 2. A pin cycle is one
clk_div4 period, phases 0 to 3.

ilkn_tx ports
-------------

``CHANNELS`` is 16 by default and may be set from 16 to 64.
``CHAN_WIDTH = ceil(log2(CHANNELS))`` and ``ENTRIES = floor(128 / CHANNELS)``.
The reset column gives what a port does while the logic behind it is in reset.
Cycle L is the cycle in which the top divider loads (see Reset sequence).

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 11 22 29

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Must run while ``rst_n`` is low.
     - 1.0625 GHz from the port PLL.
   * - ``rst_n``
     - in
     - 1
     - async
     - Must be low from power-on. The reset values of the other ports hold
       from the tenth core_clk edge.
     - Resets the core_clk family (top, lanes, AXI slave). Active low.
   * - ``cl_clk``
     - out
     - 1
     -
     - No rising edge after the third core_clk edge after ``rst_n`` falls,
       low from the fifth. First rising edge at L + 9.
     - clk_div4 forwarded through a glitch-free gate.
   * - ``cl_valid``
     - in
     - 1
     - cl_clk
     - Ignored while ``cl_ready`` is low.
     - Beat valid.
   * - ``cl_ready``
     - out
     - 1
     - cl_clk
     - 0 as ``rst_n`` falls, 1 from L + 21.
     - The block accepts beats.
   * - ``cl_data``
     - in
     - 768
     - cl_clk
     -
     - Beat. Byte 0 is ``cl_data[767:760]``.
   * - ``cl_chan``
     - in
     - CHAN_WIDTH
     - cl_clk
     -
     - Channel of the beat.
   * - ``cl_sop``
     - in
     - 1
     - cl_clk
     -
     - First beat of a packet.
   * - ``cl_eop``
     - in
     - 1
     - cl_clk
     -
     - Last beat of a packet.
   * - ``cl_mty``
     - in
     - 7
     - cl_clk
     -
     - Empty bytes in an end beat (0 to 95). Read only with ``cl_eop``.
   * - ``cl_err``
     - in
     - 1
     - cl_clk
     -
     - Packet errored. Read only with ``cl_eop``.
   * - ``cl_credit_valid``
     - out
     - 1
     - cl_clk
     - 0 as ``rst_n`` falls.
     - One credit returned.
   * - ``cl_credit_chan``
     - out
     - CHAN_WIDTH
     - cl_clk
     - 0.
     - Channel of that credit. Read only with ``cl_credit_valid``.
   * - ``cl_xoff``
     - in
     - CHANNELS
     - cl_clk
     - Sampled in reset too, for XOFF_LO and XOFF_HI.
     - Transmit off, one bit per channel.
   * - ``cl_fc_status``
     - in
     - 16
     - cl_clk
     -
     - In-band flow-control bits, put in each control word.
   * - ``s_axil_aclk``
     - out
     - 1
     -
     - No rising edge after the third core_clk edge after ``rst_n`` falls,
       low from the fifth. First rising edge at L + 7.
     - clk_div2 forwarded through a glitch-free gate.
   * - ``s_axil_aresetn``
     - out
     - 1
     - s_axil_aclk
     - 0 as ``rst_n`` falls, 1 from L + 39.
     - Registered. Low while the AXI slave is in reset.
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - s_axil_aclk
     -
     - Byte addresses. Bits 1:0 are ignored.
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - in
     - 1
     - s_axil_aclk
     - Ignored while ``s_axil_aresetn`` is low.
     - Request valid.
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1
     - s_axil_aclk
     - 0 as ``rst_n`` falls.
     - Request accepted.
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - s_axil_aclk
     - ``s_axil_rdata`` 0.
     - Write and read data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - s_axil_aclk
     -
     - Byte strobes, bit i for ``s_axil_wdata[8i+7:8i]``.
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - s_axil_aclk
     - OKAY.
     - OKAY (``2'b00``) or SLVERR (``2'b10``). EXOKAY and DECERR are never
       given.
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - out
     - 1
     - s_axil_aclk
     - 0 as ``rst_n`` falls.
     - Response valid.
   * - ``s_axil_bready``, ``s_axil_rready``
     - in
     - 1
     - s_axil_aclk
     -
     - Response taken.
   * - ``pass_clk``
     - in
     - 1
     -
     - Must run for ``pass_rst_n`` to be released.
     - 625 MHz from the Ethernet MAC, asynchronous to core_clk.
   * - ``pass_rst_n``
     - in
     - 1
     - async
     -
     - Resets the pass-through rank only. Active low.
   * - ``pass_in``
     - in
     - 1056
     - pass_clk
     -
     - Bus from the MAC. Bit 1055 is the MAC's valid.
   * - ``pass_out``
     - out
     - 1056
     - pass_clk
     - Bit 1055 is 0 as ``pass_rst_n`` falls. Bits 1054:0 are not reset.
     - Registered copy of ``pass_in``, one pass_clk cycle later.
   * - ``pma_l0_data`` to ``pma_l3_data``
     - out
     - 50 each
     - core_clk
     - 0 from the sixth core_clk edge after ``rst_n`` falls until the first
       codeword at L + 284.
     - PMA words of lanes 0 to 3. Bit 0 is sent first.
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - Test clock, shift only, 100 MHz.
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - 1 in all test modes.
   * - ``scan_en``
     - in
     - 1
     -
     -
     - 1 while shifting.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan_clk
     -
     - Scan chains. Chains 4i to 4i+3 run through lane i, chains 16 to 18
       through the top's other scan flip-flops, chain 19 through the
       pass-through rank.

The AXI4-Lite protection signals ``AWPROT`` and ``ARPROT`` are not taken.
Every output port is driven by a register, and the forwarded clocks by their
gate. No path runs combinationally from an input port to an output port.

Client interface
----------------

Beats and packets
~~~~~~~~~~~~~~~~~

A beat is transferred at a rising edge of ``cl_clk`` at which ``cl_valid`` and
``cl_ready`` are both high. A packet is one or more beats on one channel, the
first with ``cl_sop`` and the last with ``cl_eop``. A one-beat packet has both.
Every beat but the last carries 96 bytes. The last beat carries
``96 - cl_mty`` bytes in bytes 0 upwards, and a value of ``cl_mty`` above 95 is
taken as 95. ``cl_err`` marks the packet as errored. Beats of different
channels may be interleaved freely.

Each accepted beat becomes one queue entry. The entries of a packet are sent in
bursts of two entries (BurstMax, 192 bytes). The last burst of a packet holds
the remaining one or two entries.

Credits
~~~~~~~

One credit is one queue entry, that is one beat. When ``cl_ready`` rises each
channel holds ENTRIES credits and the queue is empty. The client spends one
credit of the channel for each beat it sends. The block returns at most one
credit a cycle on ``cl_credit_valid`` and ``cl_credit_chan``, two cl_clk cycles
after it has read the entry from the queue. A beat transferred at the cl_clk
edge that samples ``cl_credit_valid`` high may spend that credit, because the
ingress counts the credit before it judges the beat.

``cl_ready`` is low only while the core_clk family is in reset or starting. The
client treats its fall as the loss of all credits, and no credit is returned
while it is low. Once high, ``cl_ready`` stays high until the next reset, so the
credits are the only flow control of the interface. A beat sent without a
credit is discarded, as given below.

Scheduling, XOFF and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel holds a burst when its head entry ends a packet, when it holds two
entries, or when its head entry is a drop entry. The scheduler serves such
channels in round robin order, starting after the channel that it served last
and going up in channel number, and starts at most one burst a cycle. After a
reset the lowest channel that holds a burst is served first. A burst
takes two entries unless its first entry ends a packet or the entry after it
starts one. The two entries of a burst are read with no other read between
them, the second in the next cycle in which the burst framer has room, so a
burst in progress always completes.

``cl_xoff[c]`` is sampled at each cl_clk edge. From the cycle that begins at
the edge that samples a 1, the scheduler starts no new burst on channel c. A
burst that started before completes, and drop entries are read in XOFF too.
XOFF never holds back a credit, so the credits of those entries are returned
as usual.
``cl_fc_status`` is sampled at each cl_clk edge and placed in bits 55:40 of
the burst and idle control words framed after the sample.

At the PMA outputs a change of either input shows within 240 core_clk cycles
(60 cl_clk cycles) of the edge that samples it. A change sampled before L + 60
shows by L + 300. From then on no burst of channel c starts while
``cl_xoff[c]`` stays high, and all control words carry the new
``cl_fc_status``. The delay comes from the words already read ahead into
the striper's buffer and the words inside the lanes, which leave first.

Drop entries, overflow and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress keeps an open-packet flag for each channel, cleared by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - with ``cl_sop`` on a channel with no open packet
     - Starts a packet.
   * - without ``cl_sop`` on a channel with an open packet
     - Continues the packet.
   * - with ``cl_sop`` on a channel with an open packet
     - Starts a new packet. The open packet is never ended, and the far
       receiver sees SOP inside an open packet.
   * - without ``cl_sop`` on a channel with no open packet (for example after
       a reset)
     - Written as a drop entry. It is never sent, its credit is returned when
       the scheduler reads it, ``STATUS.DROPPED`` is set and ``DROPS``
       counts it.
   * - on a channel with no credit left (ENTRIES entries written whose
       credits have not come back), or with ``cl_chan`` of CHANNELS or more
       (possible only when CHANNELS is not a power of two)
     - Discarded. No credit is returned and ``STATUS.OVERFLOW`` is set. This
       check comes first, so a beat without credit is never a drop entry. The
       open-packet flag does not change, so the beats that follow are judged
       as if the discarded beat had not been sent. After a discarded start
       beat, for example, the rest of that packet becomes drop entries, or
       continues a packet that was already open.
   * - end beat with ``cl_err``
     - The packet's last burst is closed with EOP_Format 0001, and
       ``ERRORED`` counts it.

Requests that meet on the queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - A beat written for channel c in the cycle in which a burst of c
       starts.
     - Both are counted. The new entry is seen by the scheduler from the
       next cycle and never joins the burst that starts in this cycle.
   * - A beat written to a queue row and a read of that row.
     - Never in the same cycle. An entry is read at the earliest in the cycle
       after it is written, and a row is written again only after the credit
       of its last entry has come back, so a read never meets a write of its
       own row.
   * - A beat of channel c transferred at the cl_clk edge that samples a
       credit of c.
     - Both are counted. The beat is accepted even when that credit is the
       channel's only free entry.
   * - A credit returned for channel c in the cycle in which ``cl_xoff[c]``
       is sampled high.
     - Independent. The credit is valid and may be spent, and XOFF stops
       only the bursts that would start from the next cycle.
   * - ``cl_xoff[c]`` sampled high while the second entry of a burst of c is
       still to be read.
     - The burst completes.
   * - Two or more channels hold a burst in the same cycle.
     - One starts, in the round robin order above. The others wait.
   * - Two packets end in one cycle.
     - Both are counted in PACKETS, one cycle apart.

Word stream
-----------

The top sends one stream of 67-bit words, dealt to the four lanes. With no data
to send it sends idle control words, so a lane always receives the words it
pulls.

The 67-bit word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 66
     - Always 0. The inversion bit is not used, and the transcoder drops it.
   * - 65:64
     - Framing: ``2'b01`` data word, ``2'b10`` control word.
   * - 63:0
     - Payload. Bit 63 is sent first, before scrambling and transcoding.

A data word carries eight packet bytes, byte 0 of the word in bits 63:56. A
packet's last data word holds 1 to 8 valid bytes from bit 63 down, and its
unused bytes are 0.

Burst and idle control word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63
     - 1 (burst or idle control word).
   * - 62
     - Type: 1 burst control (a burst of data words follows), 0 idle.
   * - 61
     - SOP: the burst that starts here starts a packet.
   * - 60:57
     - EOP_Format of the burst that ends here: ``0000`` no end of packet,
       ``0001`` end of an errored packet, ``1abc`` end of packet with abc valid
       bytes in the last data word (``000`` means 8). Other codes are not
       sent.
   * - 56
     - Reset calendar, always 1.
   * - 55:40
     - In-band flow control, ``cl_fc_status[15:0]`` as sampled.
   * - 39:32
     - Channel of the burst that starts here, 0 in an idle word.
   * - 31:24
     - Multiple-use field, always 0 (64 channels or fewer).
   * - 23:0
     - CRC24.

The control word that follows a burst's data carries that burst's EOP_Format
and CRC24, and may itself start the next burst. A control word that ends a
burst without starting one is an idle word.

CRC24
~~~~~

CRC24 uses the polynomial x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 +
x^6 + x^5 + x + 1 (``0x328B63``). The register is preset to all ones and fed
most significant bit first (bit 63 of each word first). The remainder is
complemented and stored with the x^23 coefficient in bit 23.

A control word's CRC24 covers bits 63:0 of the data words since the previous
control word and then bits 63:0 of the control word itself, with its bits 23:0
taken as zero. The CRC24 of a control word that follows another control word
covers only that word.

Bursts
~~~~~~

BurstMax is 192 bytes (24 data words, two queue entries) and BurstShort is 32
bytes (4 words). Every burst of a packet but the last is exactly BurstMax, and
the last carries the rest (1 to 192 bytes). After a burst control word at least
four words (data or idle) pass before the next burst control word. A burst of
fewer than four data words is therefore followed by idle words to make up four,
and the first of them carries the burst's EOP_Format and CRC24.

Striping
~~~~~~~~

All lanes pull the same number n of words in a pin cycle, and the next 4n
words of the stream are dealt in lane order. Word j of those 4n goes to lane
``j mod 4`` as that lane's word ``j div 4`` of the pin cycle. A lane's words
keep their stream order.

Lane encoding
-------------

Each lane encodes its word sequence in the same way and in the same cycles
as the other lanes.

Metaframe
~~~~~~~~~

A metaframe is 2,048 words, aligned to blocks (512 transcoder blocks).

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 12 12

   * - Position
     - Word
     - Payload
     - Scrambled
     - In CRC32
   * - 0
     - sync
     - ``64'h78F6_78F6_78F6_78F6``
     - no
     - yes
   * - 1
     - scrambler state
     - ``{6'b001010, S[57:0]}``, S the scrambler state for the first bit of
       the skip word
     - no
     - bits 63:58
   * - 2
     - skip
     - ``64'h1E1E_1E1E_1E1E_1E1E``
     - yes
     - yes
   * - 3 to 2046
     - 2,044 words from the top
     - as received
     - yes
     - yes
   * - 2047
     - diagnostic
     - ``{6'b011001, 24'h0, status[1:0], CRC32}``
     - yes
     - bits 63:32

The four metaframe words carry framing ``2'b10``. The diagnostic status is
``CONFIG.DIAG_STATUS`` (bit 1 lane status, bit 0 link status). A receiver tells
the word types apart by bits 63:58 of the plaintext: ``1xxxxx`` burst or idle,
``011110`` sync, ``001010`` scrambler state, ``000111`` skip, ``011001``
diagnostic.

Scrambler
~~~~~~~~~

The scrambler is additive with the polynomial x^58 + x^39 + 1. For each payload
bit in send order (bit 63 first), ``k = S[57] ^ S[38]``, the bit sent is the
bit XOR k, and ``S = {S[56:0], k}``. It scrambles bits 63:0 of all words except
the sync and scrambler state words, and it does not advance during those two
words. The framing bits are not scrambled. After reset the state is
``S = 58'h3FF_FFFF_FFFF_FFFF ^ {lane_id, 56'h0}``, which is nonzero for any
``lane_id``.

CRC32
~~~~~

CRC32 uses the CRC-32C polynomial ``0x1EDC6F41`` (RFC 3720, appendix B.4), fed
without reflection, most significant bit first. The register is preset to all
ones at the start of each metaframe and covers bits 63:0 of the plaintext of
all 2,048 words, with bits 57:0 of the scrambler state word and bits 31:0 of the
diagnostic word taken as zero. The remainder is complemented and stored with the
x^31 coefficient in bit 31.

Transcoder
~~~~~~~~~~

After the scrambler each group of four words becomes one 257-bit block,
following the 256b/257b method of IEEE 802.3 clause 91 adapted to 67-bit words.
The block is described in send order, t0 first.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Block
     - Bits
   * - four data words
     - t0 = 1. t1 to t256 are the four scrambled payloads in order, each bit
       63 first.
   * - any control word
     - t0 = 0. t1 to t4 are the control mask, t1 for word 0 to t4 for word 3,
       1 for a control word. Then the four scrambled payloads in order, each
       bit 63 first, except that four bits of the first control word (lowest
       index with mask 1) are left out.

The framing bits and bit 66 are not sent. The bits left out hold known
plaintext, so a receiver restores them as that plaintext XOR its
keystream for those positions. The sync word is not scrambled and the scrambler
does not advance during it, so its bits are restored as the plaintext itself.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - First control word
     - Bits left out
     - Plaintext
     - Restored as
   * - burst or idle
     - 27:24
     - ``0000``
     - keystream
   * - diagnostic
     - 37:34
     - ``0000``
     - keystream
   * - sync
     - 3:0
     - ``0110``
     - ``0110``
   * - scrambler state
     - never first
     -
     -
   * - skip
     - never first
     -
     -

The first block of a metaframe starts with the sync word, followed by the
scrambler state and skip words, so neither of these can be first in a block.
The receiver finds the type of the first control word from its bits 63:58,
which are always sent, descrambled where the word is scrambled.

Alignment marker
~~~~~~~~~~~~~~~~

A marker is one 257-bit block: t0 = 0, then the 64-bit words W0 to W3, each bit
63 first, with ``Wk = 64'hC168_21F4_3E97_DE0B ^ {16{lane_id[1:0], k[1:0]}}``.
It is not scrambled and counts in no CRC.

.. list-table::
   :header-rows: 1

   * - Lane
     - W0
     - W1
     - W2
     - W3
   * - 0
     - ``C168_21F4_3E97_DE0B``
     - ``D079_30E5_2F86_CF1A``
     - ``E34A_03D6_1CB5_FC29``
     - ``F25B_12C7_0DA4_ED38``
   * - 1
     - ``852C_65B0_7AD3_9A4F``
     - ``943D_74A1_6BC2_8B5E``
     - ``A70E_4792_58F1_B86D``
     - ``B61F_5683_49E0_A97C``
   * - 2
     - ``49E0_A97C_B61F_5683``
     - ``58F1_B86D_A70E_4792``
     - ``6BC2_8B5E_943D_74A1``
     - ``7AD3_9A4F_852C_65B0``
   * - 3
     - ``0DA4_ED38_F25B_12C7``
     - ``1CB5_FC29_E34A_03D6``
     - ``2F86_CF1A_D079_30E5``
     - ``3E97_DE0B_C168_21F4``

A marker replaces the first block of the first codeword after lane reset and
then of each ``AM_PERIOD + 1``-th codeword (one codeword in 4,096 at the reset
value). The lane does not pull words for a marker block, and the framing layer,
the scrambler and the metaframe count stop for it.

RS(544,514) codewords
~~~~~~~~~~~~~~~~~~~~~

The code is over GF(2^10) with the primitive polynomial x^10 + x^3 + 1 and
alpha = x. The generator is ``g(x) = (x - alpha^0)(x - alpha^1) ... (x -
alpha^29)``, the code of IEEE 802.3 clause 91.

The lane stream is cut into 10-bit symbols, and a symbol's first sent bit is
its bit 0. A codeword is 544 symbols c543 to c0, sent in that order. The
message is 514 symbols, twenty blocks of 257 bits (5,140 bits) in send order,
giving c543 to c30. The parity ``p(x) = m(x) x^30 mod g(x)`` gives c29 to c0.

PMA output
~~~~~~~~~~

In each core_clk cycle ``pma_data[49:0]`` holds the next 50 bits of the lane's
stream, ``pma_data[0]`` sent first. Five codewords fill 544 core_clk cycles
(27,200 bits) exactly. The first codeword of each such period starts at
``pma_data[0]``, and codeword q of the period starts at bit 5,440q. While the
lane is in reset and until its first codeword, ``pma_data`` is 0.

Stage coverage
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 24 12

   * - Bits
     - CRC24
     - CRC32
     - Scrambler
     - Sent by the transcoder
     - RS parity
   * - data word, bits 63:0
     - yes
     - yes
     - yes
     - yes
     - yes
   * - burst or idle control word, bits 63:24
     - yes, its own
     - yes
     - yes
     - yes, but 27:24 when first in its block
     - yes
   * - burst or idle control word, bits 23:0 (CRC24)
     - as zero
     - yes
     - yes
     - yes
     - yes
   * - sync word
     - no
     - yes
     - no
     - yes, but 3:0 (always first)
     - yes
   * - scrambler state word, bits 63:58
     - no
     - yes
     - no
     - yes
     - yes
   * - scrambler state word, bits 57:0
     - no
     - as zero
     - no
     - yes
     - yes
   * - skip word
     - no
     - yes
     - yes
     - yes
     - yes
   * - diagnostic word, bits 63:32
     - no
     - yes
     - yes
     - yes, but 37:34 when first in its block
     - yes
   * - diagnostic word, bits 31:0 (CRC32)
     - no
     - as zero
     - yes
     - yes
     - yes
   * - framing bits 65:64
     - no
     - no
     - no
     - as t0 and the control mask
     - yes
   * - bit 66
     - no
     - no
     - no
     - no
     - no
   * - marker block
     - no
     - no
     - no
     - not transcoded
     - yes
   * - RS parity symbols
     - no
     - no
     - no
     - not transcoded
     - no

CRC24 covers only the top's words, so the metaframe words and markers are
outside it. RS parity covers the whole message, markers included.

PMA interface
-------------

The four lanes run in lockstep, so all four PMA ports start their first
codeword in the same cycle and their codeword periods stay aligned. The first
codeword after a reset starts with a marker, 264 cycles after ``lane_rst``
falls at the lane pins (see ilkn_lane below), which is 284 cycles after the top
divider loads (cycle L of the reset sequence).

AXI4-Lite control port
----------------------

The slave runs on ``s_axil_aclk`` with a 12-bit byte address and 32-bit data.
One read and one write can be in flight at once, and the two channels are
independent of each other.

The slave raises ``s_axil_awready`` and ``s_axil_wready`` together, for one
cycle, from the first edge at which it samples ``s_axil_awvalid`` and
``s_axil_wvalid`` both high, ``s_axil_bvalid`` low and ``s_axil_aresetn``
high. The write is accepted at the next edge. An address presented before its
data, or data before its address, waits, and the pair is then accepted as if
both had come with the later one. ``s_axil_bvalid`` rises at the edge that
accepts the write. The read channel works in the same way. ``s_axil_arready``
is high for one cycle from the first edge that samples ``s_axil_arvalid``
high, ``s_axil_rvalid`` low and ``s_axil_aresetn`` high, and ``s_axil_rvalid``
rises at the edge that accepts the read. Response and read data are held until
the master takes them. With ``s_axil_bready`` and ``s_axil_rready`` held high
the slave accepts at most one write and one read every three cycles.

A write takes effect at the edge that accepts it (a clear of the lanes' STATUS
bits later, as given below), and a read returns the register as it was just
before the edge that accepts it. Bytes whose ``s_axil_wstrb`` bit is 0 are
not written, so a write with no strobe set changes nothing. A write to a
read-only register is answered OKAY and has no effect. No register has a
write-only field, so every read returns the current state.
An unmapped address (``0x028`` to ``0xFFC``) is answered SLVERR, whatever the
strobes, a read of it returns 0, and a write to it is ignored.

Register map
~~~~~~~~~~~~

Bits that no field names read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 11 16 7 8 14 36

   * - Address
     - Register
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - ID
     - 31:0
     - RO
     - ``0x494C_5458``
     - Block identifier, "ILTX" in ASCII.
   * - 0x004
     - CONFIG
     - AM_PERIOD
     - 11:0
     - RW
     - ``0xFFF``
     - Marker period minus one, in codewords. Values below 4095 are for
       tests.
   * - 0x004
     - CONFIG
     - DIAG_STATUS
     - 17:16
     - RW
     - ``2'b11``
     - Bit 17 lane status and bit 16 link status, sent in the diagnostic
       words.
   * - 0x008
     - STATUS
     - PHASE_ERROR
     - 3:0
     - W1C
     - 0
     - Bit i is lane i's ``sts_phase_error``: the lane's registered
       ``lane_phase`` disagreed with its divider.
   * - 0x008
     - STATUS
     - BUFFER_ERROR
     - 7:4
     - W1C
     - 0
     - Bit 4 + i is lane i's ``sts_buffer_error``: a word buffer of the lane
       overflowed or ran empty.
   * - 0x008
     - STATUS
     - PULL_MISMATCH
     - 8
     - W1C
     - 0
     - The pull of lane 1, 2 or 3 differed from lane 0's. The top follows lane
       0's pull.
   * - 0x008
     - STATUS
     - OVERFLOW
     - 9
     - W1C
     - 0
     - A beat was discarded.
   * - 0x008
     - STATUS
     - DROPPED
     - 10
     - W1C
     - 0
     - A drop entry was written.
   * - 0x00C
     - TEST
     - PHASE_SKEW
     - 1:0
     - RW
     - 0
     - Added to ``lane_phase`` of all four lanes. Any value but 0 sets
       PHASE_ERROR of all four lanes.
   * - 0x010
     - PACKETS
     - PACKETS
     - 31:0
     - RO
     - 0
     - Packets whose closing control word has been framed, errored packets
       included. Wraps.
   * - 0x014
     - ERRORED
     - ERRORED
     - 31:0
     - RO
     - 0
     - Packets closed with EOP_Format 0001. Wraps.
   * - 0x018
     - DROPS
     - DROPS
     - 31:0
     - RO
     - 0
     - Drop entries written. Wraps.
   * - 0x01C
     - CHANNELS
     - CHANNELS
     - 7:0
     - RO
     - CHANNELS (``0x10``)
     - Channel count of the build.
   * - 0x01C
     - CHANNELS
     - ENTRIES
     - 15:8
     - RO
     - ENTRIES (``0x08``)
     - Queue entries, and credits, of each channel.
   * - 0x020
     - XOFF_LO
     - XOFF
     - 31:0
     - RO
     - not reset
     - ``cl_xoff[31:0]`` as sampled at the last clk_div4 edge. Bits of
       channels CHANNELS and up read 0.
   * - 0x024
     - XOFF_HI
     - XOFF
     - 31:0
     - RO
     - not reset
     - ``cl_xoff[63:32]`` as sampled at the last clk_div4 edge. Bits of
       channels CHANNELS and up read 0, so the register reads 0 at 32
       channels or fewer.

The reset values of CHANNELS are those of the default build of 16 channels.
The XOFF registers follow ``cl_xoff`` through a clk_div4 register without
reset, which runs while ``rst_n`` is low.

STATUS bits are sticky, and writing 1 clears a bit. Bits 10:8 are held in the
top. Bits 7:0 are held in the lanes, and a 1 written to any of them clears all
eight: the write pulses ``cfg_status_clear`` to all four lanes for one
clk_div2 cycle, which clears both sticky bits of each lane. A lane bit can
therefore not be cleared alone. The strobes apply as for any write, so a clear
of bits 7:0 needs ``s_axil_wstrb[0]`` and a clear of bits 10:8 needs
``s_axil_wstrb[1]``.

The counters count at most one event in each clk_div4 cycle. Events that come
closer together (two packets can end in one cycle) wait and are counted in the
following cycles, so none is lost. The counters are cleared only by ``rst_n``.

A write to CONFIG or TEST takes effect while traffic runs, and traffic is not
stopped. The lane pins ``cfg_am_period`` and ``cfg_diag_status`` change at the
second core_clk edge after the edge that accepts the write, on all four lanes
at once. At each codeword boundary of its block schedule a lane compares the
codewords counted since the last marker with AM_PERIOD, so a new value takes
effect at the next boundary, in all four lanes together. The block schedule
runs about 370 core_clk cycles ahead of the PMA output, so every codeword that
starts at the PMA 490 or more cycles after the lane pins change follows the
new value, and one that starts earlier may follow the old one. A value below
the count already reached puts a marker into the next codeword, and 0 puts a
marker into every codeword. DIAG_STATUS is carried in every diagnostic word framed
after the value reaches the lanes. PHASE_SKEW changes ``lane_phase`` at the
pins at the first core_clk edge after the edge that accepts the write.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - A read and a write accepted at the same edge, to the same register or
       to any other.
     - The read returns the value from before the write.
   * - Two writes to one register.
     - They are accepted at different edges, at least three cycles apart,
       because a write is not accepted while a write response is pending.
       The later write holds. Two reads cannot meet in the same way.
   * - A read accepted at the edge after a write's acceptance, or later.
     - Returns the written value. For STATUS[7:0] see the two rows below.
   * - A write of 1 to a bit of STATUS[10:8] in a cycle in which its event
       occurs.
     - The bit stays set. An event lasts one clk_div4 cycle, two
       s_axil_aclk cycles, and a clear at either of their edges leaves the
       bit set.
   * - A read of STATUS[10:8] after a clear.
     - A read accepted at the next edge or later returns the cleared bits,
       unless the event has occurred again.
   * - A read of STATUS[7:0] after a clear.
     - The clear passes through the lanes. A read accepted at the fourth
       s_axil_aclk edge after the write's acceptance, or later, returns the
       cleared bits, unless a fault has occurred again. A read accepted at
       the write's edge or at one of the next three returns the bits as they
       were.
   * - A clear of STATUS[7:0] and a lane fault in the same cycles at the
       lane pins.
     - As given in ilkn_lane, Status pins. The ``cfg_status_clear`` pulse is
       at the lane pins from the second to the fourth core_clk edge after
       the edge that accepts the write.
   * - A read of a counter in the cycle in which it increments.
     - The old value. The increment is kept.
   * - A read of XOFF_LO or XOFF_HI while ``cl_xoff`` changes.
     - The value sampled at the last clk_div4 edge before the read's
       acceptance. The two halves are read apart and need not agree.
   * - A write to CONFIG or TEST while traffic runs.
     - Takes effect as given above. Traffic is not stopped.
   * - Reads and writes to different registers otherwise.
     - Independent. Their order is free.
   * - ``rst_n`` while a transaction is open.
     - The transaction is dropped without a response (see Resets).

Pass-through
------------

``pass_out <= pass_in`` at each rising edge of pass_clk. No data crosses
between the pass-through rank and the rest of the block, and the rank runs
whatever the state of ``rst_n``. ``pass_rst_n`` clears ``pass_out[1055]``, the
MAC's valid, and no other bit.

Test ports
----------

``scan_mode`` is 1 in all test modes. It selects scan_clk at each clock root
and bypasses each divider output, so all flip-flops of both levels run on
scan_clk. The gates of ``cl_clk`` and ``s_axil_aclk`` are held open, so both
forwarded clocks carry scan_clk, and the reset synchronisers pass ``rst_n`` and
``pass_rst_n`` straight through. ``scan_en`` selects the scan inputs while
shifting. The chains are inserted by the flow. The RTL ties ``scan_out`` low.

ilkn_lane
---------

Ports
~~~~~

Every signal pin is registered inside the lane on core_clk (a boundary
register), except ``core_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` and
``scan_out``. The reset column gives what a pin does while ``lane_rst`` holds
the lane. Cycle R is the first cycle in which ``lane_rst`` is low at the pin
after a reset (see Lane reset and start-up).

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 24 33

   * - Pin
     - Dir
     - Width
     - Rate
     - Reset
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Must run while ``lane_rst`` is high.
     - Lane clock (scan_clk in shift mode).
   * - ``lane_rst``
     - in
     - 1
     - core_clk
     -
     - Synchronous reset from the top, active high.
   * - ``lane_align``
     - in
     - 1
     - core_clk
     - Acts in reset too.
     - Alignment pulse.
   * - ``lane_phase``
     - in
     - 2
     - core_clk
     - Not checked while the registered ``lane_rst`` is high.
     - The phase that the lane divider must have one cycle later.
   * - ``lane_id``
     - in
     - 2
     - static
     -
     - Tied at the top to the lane number.
   * - ``st_word``
     - in
     - 201
     - clk_div4
     - Ignored while the lane's clk_div4 logic is in reset.
     - Three 67-bit words: word 0 in [66:0], word 1 in [133:67], word 2 in
       [200:134]. Bit 66 of each word is not read, and any framing but
       ``2'b10`` is taken as a data word.
   * - ``st_count``
     - in
     - 2
     - clk_div4
     - Ignored while the lane's clk_div4 logic is in reset.
     - Number of valid words in ``st_word`` (0 to 3), packed from word 0.
   * - ``st_pull``
     - out
     - 2
     - clk_div4
     - 0 from the second cycle after ``lane_rst`` rises at the pin. First
       nonzero pull at R + 237.
     - Words requested (0 to 3).
   * - ``cfg_am_period``
     - in
     - 12
     - clk_div2
     - Sampled in reset too.
     - Marker period minus one, in codewords.
   * - ``cfg_diag_status``
     - in
     - 2
     - clk_div2
     - Sampled in reset too.
     - Bit 1 lane status, bit 0 link status for the diagnostic word.
   * - ``cfg_status_clear``
     - in
     - 1
     - clk_div2
     - No effect, since the status bits are held at 0.
     - High for one clk_div2 cycle to clear the sticky status bits.
   * - ``sts_phase_error``
     - out
     - 1
     - clk_div2
     - 0 from the second cycle after ``lane_rst`` rises at the pin.
     - Sticky: ``lane_phase`` disagreed with the lane divider.
   * - ``sts_buffer_error``
     - out
     - 1
     - clk_div2
     - 0 from the second cycle after ``lane_rst`` rises at the pin.
     - Sticky: a word buffer overflowed or ran empty.
   * - ``pma_data``
     - out
     - 50
     - core_clk
     - 0 from the second cycle after ``lane_rst`` rises at the pin until the
       first codeword at R + 264.
     - PMA output register, bit 0 sent first.
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     -
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     -
     - Four scan chains. The RTL ties ``scan_out`` low.

Pin timing
~~~~~~~~~~

Divided-rate pins are carried by core_clk boundary registers with phase
enables from the lane divider. The top drives and samples them from registers
next to the lane, and both levels time each pin path in one core_clk cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Timing
   * - ``st_word``, ``st_count``
     - Change at the start of phase 0, sampled at the end of phase 0.
   * - ``st_pull``
     - Changes at the start of phase 0. The top samples it at the end of
       phases 0 and 2 and uses the later sample.
   * - ``cfg_*``
     - Change at the start of phases 0 and 2, sampled at the end of phases 0
       and 2.
   * - ``sts_*``
     - Change at the start of phases 0 and 2. The top samples them at the
       end of phases 0 and 2.
   * - ``lane_rst``, ``lane_align``, ``lane_phase``
     - Sampled at each core_clk edge.
   * - ``pma_data``
     - Changes at each core_clk edge.

The one exception is the reset of ``st_pull`` and ``sts_*``, which takes hold
at whatever phase the registered ``lane_rst`` rises.

Pull protocol
~~~~~~~~~~~~~

The lane pulls n words (0 to 3) on ``st_pull`` in pin cycle k. Those n words
arrive on ``st_word`` with ``st_count = n`` in pin cycle k + 3
(PULL_LATENCY = 3), in stream order, word 0 first. The top always has a word to
give, so ``st_count`` always equals the pull of three pin cycles earlier. All
four lanes pull the same count in each pin cycle. The lane pulls only the
words it will need, as its block slots approach, so that no word waits longer
than the latency budget.

A lane reset voids every pull made before it. Words for such a pull must not
reach the pins once the lane's clk_div4 logic has left reset, because the lane
would take them as the first words of the new stream. The top meets this
because its striper is reset with the lanes by ``rst_n``, so it answers no
pull made before the reset.

Alignment depth
~~~~~~~~~~~~~~~

The alignment pulse leaves register ``align_pulse`` in the top's reset
sequencer and reaches the load input of each of the five dividers through
exactly three registers, counted from ``align_pulse`` (exclusive) to the
register that drives the load.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Divider
     - Registers
   * - top
     - ``align_r1``, ``align_r2``, ``align_r3``, then the top divider's load.
   * - lane
     - ``align_r1`` in the top, the lane port register that drives the
       ``lane_align`` pin, the lane's boundary register, then the lane
       divider's load.

A divider whose load is high in a cycle is in phase 0 in the next cycle. So when
``lane_align`` is high at the pin in cycle t, the lane's boundary register is
high in t + 1 and the lane divider is in phase 0 in t + 2.

Phase check
~~~~~~~~~~~

In each cycle ``lane_phase`` at the pin equals the phase that the lane
divider has in the next cycle. The top drives it through one register as
``(top phase + 2 + TEST.PHASE_SKEW) mod 4``. The lane registers the pin and
compares the registered value with its divider's phase in each cycle in which
its registered ``lane_rst`` is low. A difference sets ``sts_phase_error``.

Status pins
~~~~~~~~~~~

``sts_phase_error`` and ``sts_buffer_error`` are sticky. ``sts_buffer_error``
is set when the pull schedule cannot cover a block, when the word buffer would
hold more than four words, or when the two-block queue ahead of the codeword
framer overflows or runs empty. A word that the top fails to deliver shows as
the last of these.

A pulse on ``cfg_status_clear`` clears both bits. A fault that the lane sees
in the first cycle after the pulse at the pin, or later, keeps its bit set,
and one seen only earlier is cleared. The lane sees ``lane_phase`` one cycle
after the pin, so a wrong ``lane_phase`` in the pulse's first cycle is cleared
and one from its second cycle on is kept. A buffer fault is flagged for a whole
clk_div4 cycle and is kept if that cycle includes the first cycle after the
pulse. A lasting fault therefore always shows again, and only a short fault
that meets the clear can be lost. ``lane_rst`` clears both bits.

Lane reset and start-up
~~~~~~~~~~~~~~~~~~~~~~~

The registered ``lane_rst`` resets the lane's core_clk logic directly and each
divided domain through one register in that domain, taken from a copy made at
the end of phase 0. The lane divider is not reset and keeps running. It takes
a new phase only from ``lane_align``, which acts whether or not ``lane_rst`` is
high.

``lane_rst`` must stay high for at least two pin cycles (eight core_clk
cycles) at the pin. A shorter pulse that comes after the first pull has been
decided can leave a stale ``st_pull`` count and PMA words behind and misframe
the stream that follows. A pulse of one pin cycle does so in the lane
testbench (test ``pin_cycle_reset``, which is kept out of the sign-off runs for
that reason). The top never gives a short pulse, because it holds ``lane_rst``
from ``rst_n`` until the start-up below.

The top lets ``lane_rst`` fall at the pin in a phase 3 cycle, so that the
registered copy falls at the start of phase 0. The start-up below is specified
for that release only. With R the first cycle in which ``lane_rst`` is low at
the pin, the lane starts in fixed cycles, equal on all lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - R + 1
     - Registered ``lane_rst`` low, phase 0.
   * - R + 237
     - First pin cycle with a nonzero ``st_pull``.
   * - R + 249
     - First words on ``st_word``.
   * - R + 264
     - First bit of the first codeword, which starts with a marker, in
       ``pma_data[0]``. The 544-cycle codeword period starts here.

Latency
~~~~~~~

The word latency is the count of core_clk cycles from the first cycle in which
a word is on the ``st_word`` pins to the cycle in which its last bit is in
``pma_data``. It is at most 32, measured without marker stall, and the same on
all lanes. The lane testbench prints ``FIGURE lane_latency_cycles N``, the
largest latency over its runs.

Resets
------

``rst_n`` resets the core_clk family, which is the top's core_clk, clk_div2 and
clk_div4 logic, the four lanes and the AXI slave. ``pass_rst_n`` resets the
pass-through rank. A reset of one leaves the other running, and the two may be
asserted and released in any order and at any time, because no data crosses
between the pass-through rank and the rest of the block. No other part of the
block can be reset alone. The lanes take ``lane_rst`` from the top's reset
sequencer, and the top's and lanes' divided domains are reset only with
``rst_n``. While the logic behind a port is in reset the port accepts no
transfer: ``cl_ready``, the AXI ready signals and ``pass_out[1055]`` are low.

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through two synchroniser
flip-flops, followed by two more that give the sequencer a fully synchronous
copy. The divided domain resets and ``s_axil_aresetn`` clear with the first two
and are released only by the sequence, so every low pulse of ``rst_n``, also
one that no core_clk edge sees, keeps them asserted without a break until
L + 17 and L + 39. Cycle L below is the cycle in which ``align_r3`` drives the top divider's
load. It follows the fifteenth core_clk edge that sees ``rst_n`` high, or the
sixteenth if the first synchroniser stage resolves late. Any low pulse of
``rst_n`` that clears the synchroniser runs the whole sequence, so ``rst_n``
has no minimum low time of its own. An assertion during the sequence restarts
it. The alignment chain has no reset, so a pulse already in it still loads all
five dividers, and the new sequence aligns them again.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - L - 3
     - ``align_pulse`` high for one cycle.
   * - L - 1
     - ``lane_align`` high at the lane pins.
   * - L + 1
     - All five dividers in phase 0.
   * - L + 6
     - Forwarded clock gate enables high.
   * - L + 7
     - First rising edge of ``s_axil_aclk`` (phase 2).
   * - L + 9
     - First rising edge of ``cl_clk`` (phase 0).
   * - L + 17
     - The top's clk_div4 and clk_div2 logic leaves reset at a phase 0 edge.
   * - L + 20
     - ``lane_rst`` low at the lane pins (phase 3).
   * - L + 21
     - ``cl_ready`` high. The first cl_clk edge that samples it high is L + 25,
       the fifth since the clock restarted, and a beat at that edge is
       accepted.
   * - L + 39
     - ``s_axil_aresetn`` high, at the seventeenth ``s_axil_aclk`` rising
       edge, after 16 full cycles of the reopened clock.
   * - L + 284
     - First codeword on all four PMA ports.

rst_n alone
~~~~~~~~~~~

``rst_n`` needs core_clk running, because the gates, the lane resets and the
sequence are core_clk registers. The value of each port in reset is given in
the reset column of the port table. The table below gives what follows from it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port or state
     - While ``rst_n`` is low, and after it rises
   * - ``cl_ready``, ``cl_credit_valid``
     - No cl_clk edge after the fall samples them high.
   * - ``cl_clk``, ``s_axil_aclk``
     - No rising edge after the third core_clk edge after the fall, and no
       pulse shorter than half a period, at the stop or at the restart.
   * - credits
     - All credits are lost. Entries in the queue, and beats transferred
       before the fall that have not yet been written, are discarded without
       a credit. When ``cl_ready`` rises each channel holds ENTRIES credits
       and the queue is empty.
   * - packets
     - All open packets are aborted. The open-packet flags are cleared, so a
       client that resumes a packet in its middle has its beats written as
       drop entries until its next ``cl_sop``.
   * - ``pma_l*_data``
     - The far receiver loses the lanes and finds a new marker and metaframe
       at L + 284.
   * - open AXI transactions
     - Dropped. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` fall with ``rst_n`` and no
       response is given. A request that was valid but not yet accepted is
       never accepted, and one accepted before the fall has its effect
       undone by the register reset. The master must abandon all open
       transactions while ``s_axil_aresetn`` is low. The ready signals stay low
       until ``s_axil_aresetn`` is high. The ready rule of the AXI4-Lite
       control port applies from the first edge that samples
       ``s_axil_aresetn`` high, so a request that is valid at that edge is
       accepted at the next edge.
   * - registers
     - CONFIG, TEST, STATUS and the counters return to their reset values.
   * - dividers
     - Keep running and are realigned by the new pulse at any phase.
   * - pass-through
     - Unaffected.

pass_rst_n alone
~~~~~~~~~~~~~~~~

``pass_rst_n`` clears ``pass_out[1055]`` as it falls. It is released through
two pass_clk synchroniser flip-flops, and ``pass_out[1055]`` follows
``pass_in[1055]`` again from the third pass_clk edge that sees ``pass_rst_n``
high. The data bits keep passing, and the core_clk family is unaffected.
