module ilkn_tx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lane_stream_pkg::*;

  localparam int CHANNELS = 16;
  localparam int ENTRIES = 128 / CHANNELS;
  localparam int CHAN_WIDTH = $clog2(CHANNELS);
  localparam int BEAT_BYTES = 96;
  localparam int BURST_WORDS = 24;
  localparam int SHORT_WORDS = 4;
  localparam int LANES = 4;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TEST = 12'h00C;
  localparam logic [11:0] ADDRESS_PACKETS = 12'h010;
  localparam logic [11:0] ADDRESS_ERRORED = 12'h014;
  localparam logic [11:0] ADDRESS_DROPS = 12'h018;
  localparam logic [11:0] ADDRESS_CHANNELS = 12'h01C;
  localparam logic [11:0] ADDRESS_XOFF_LO = 12'h020;
  localparam logic [11:0] ADDRESS_XOFF_HI = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h494C_5458;
  localparam logic [31:0] CONFIG_RESET = 32'h0003_0FFF;
  localparam logic [31:0] CONFIG_MASK = 32'h0003_0FFF;
  localparam logic [31:0] TEST_MASK = 32'h0000_0003;
  localparam logic [31:0] CHANNELS_VALUE = {16'h0, 8'(ENTRIES), 8'(CHANNELS)};
  localparam int STATUS_OVERFLOW = 9;
  localparam int STATUS_DROPPED = 10;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // latencies in core_clk cycles from a client input to the pma word that
  // shows it. the pipeline needs about 30 cl_clk cycles and these allow twice that.
  localparam int XOFF_LATENCY = 240;
  localparam int FC_LATENCY = 240;
  localparam int DIAG_LATENCY = 240;
  localparam real FULL_RATE_GBPS = 186.0;

  // ports

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cl_clk;
  logic cl_valid = 1'b0;
  logic cl_ready;
  logic [767:0] cl_data = '0;
  logic [CHAN_WIDTH-1:0] cl_chan = '0;
  logic cl_sop = 1'b0;
  logic cl_eop = 1'b0;
  logic [6:0] cl_mty = '0;
  logic cl_err = 1'b0;
  logic cl_credit_valid;
  logic [CHAN_WIDTH-1:0] cl_credit_chan;
  logic [CHANNELS-1:0] cl_xoff = '0;
  logic [15:0] cl_fc_status = '0;
  logic s_axil_aclk;
  logic s_axil_aresetn;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic pass_clk = 1'b0;
  logic pass_rst_n = 1'b0;
  logic [1055:0] pass_in = '0;
  logic [1055:0] pass_out;
  logic [49:0] pma_l0_data;
  logic [49:0] pma_l1_data;
  logic [49:0] pma_l2_data;
  logic [49:0] pma_l3_data;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  ilkn_tx dut (.*);

  // run control

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941176;
  bit judging = 1'b0;
  int unsigned failures = 0;
  longint cycle = 0;

  // the run ends at the close of this time step, so later failures in the same step are only counted
  function automatic void fail(string message);
    failures++;
    if (failures <= 3) $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", message, test_name, cycle, $realtime);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0d: %s", cycle, message);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic run_core_clock();
    longint half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  always #0.8 pass_clk = ~pass_clk;

  // scan_clk runs only in the scan test and stops low
  bit scan_clock_on = 1'b0;

  initial forever begin
    #5.0;
    if (scan_clock_on || scan_clk) scan_clk = ~scan_clk;
  end

  // sampling as an outside device sees the ports

  clocking core_sampled @(posedge core_clk);
    default input #1step;
    input pma_l0_data, pma_l1_data, pma_l2_data, pma_l3_data;
  endclocking

  clocking client_sampled @(posedge cl_clk);
    default input #1step;
    input cl_ready, cl_credit_valid, cl_credit_chan, cl_xoff, cl_fc_status, rst_n;
  endclocking

  clocking axi_sampled @(posedge s_axil_aclk);
    default input #1step;
    input s_axil_aresetn, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp;
    input s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp;
    input s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bready, s_axil_rready, rst_n;
  endclocking

  // value histories by core_clk cycle, one per channel's xoff, then flow
  // control and diagnostic status. they are plain rings because Verilator,
  // with --x-assign unique, loses all but the last entry of a queue that is an
  // element of an array.
  localparam int HISTORY_FC = CHANNELS;
  localparam int HISTORY_DIAG = CHANNELS + 1;
  localparam int HISTORIES = CHANNELS + 2;
  localparam int HISTORY_DEPTH = 16;

  longint history_cycle[HISTORIES][HISTORY_DEPTH];
  logic [15:0] history_value[HISTORIES][HISTORY_DEPTH];
  int history_count[HISTORIES];

  function automatic void history_record(int which, logic [15:0] value);
    int slot = history_count[which] % HISTORY_DEPTH;
    if (history_count[which] > 0 && history_value[which][(history_count[which] - 1) % HISTORY_DEPTH] == value) return;
    history_cycle[which][slot] = cycle;
    history_value[which][slot] = value;
    history_count[which]++;
  endfunction

  // true when value was current at some time in cycles first..last
  function automatic bit history_allows(int which, logic [15:0] value, longint first, longint last);
    int oldest = history_count[which] > HISTORY_DEPTH ? history_count[which] - HISTORY_DEPTH : 0;
    for (int n = oldest; n < history_count[which]; n++) begin
      bit ended = n + 1 < history_count[which] && history_cycle[which][(n + 1) % HISTORY_DEPTH] <= first;
      if (history_value[which][n % HISTORY_DEPTH] == value && history_cycle[which][n % HISTORY_DEPTH] <= last && !ended) return 1'b1;
    end
    return 1'b0;
  endfunction

  // reset events

  longint core_reset_count = 1;
  realtime core_reset_fall_time = 0.0;

  always @(negedge rst_n) begin
    core_reset_count++;
    core_reset_fall_time = $realtime;
  end

  // forwarded clock shapes

  realtime cl_rise_time = -1.0;
  realtime cl_fall_time = -1.0;
  realtime axi_rise_time = -1.0;
  realtime axi_fall_time = -1.0;
  real cl_shortest_high = 1.0e9;
  real cl_shortest_low = 1.0e9;
  real axi_shortest_high = 1.0e9;
  real axi_shortest_low = 1.0e9;

  realtime clocks_judged_from = 8.0;

  function automatic void check_rise(string name, realtime fall_time, realtime previous_rise, real half_ns, inout real shortest_low);
    real low;
    if (fall_time < clocks_judged_from || previous_rise < clocks_judged_from) return;
    low = $realtime - fall_time;
    if (low < shortest_low) shortest_low = low;
    if (low < half_ns - 0.002) fail($sformatf("%s low phase %0.3f ns, shorter than %0.3f ns", name, low, half_ns));
    if (low > half_ns + 0.002 && core_reset_fall_time < previous_rise - 4.0 * period_ns)
      fail($sformatf("%s low phase %0.3f ns with no reset", name, low));
    if (!rst_n && $realtime > core_reset_fall_time + 3.0 * period_ns + 0.002)
      fail($sformatf("%s still running %0.3f ns after rst_n fell", name, $realtime - core_reset_fall_time));
  endfunction

  function automatic void check_fall(string name, realtime rise_time, real half_ns, inout real shortest_high);
    real high;
    if (rise_time < clocks_judged_from) return;
    high = $realtime - rise_time;
    if (high < shortest_high) shortest_high = high;
    if (high < half_ns - 0.002 || high > half_ns + 0.002)
      fail($sformatf("%s high phase %0.3f ns, expected %0.3f ns", name, high, half_ns));
  endfunction

  int realign_shifts[$];

  always @(posedge cl_clk) begin
    check_rise("cl_clk", cl_fall_time, cl_rise_time, 2.0 * period_ns, cl_shortest_low);
    if (cl_rise_time > 0.0 && $realtime - cl_rise_time > 4.5 * period_ns)
      realign_shifts.push_back(int'(($realtime - cl_rise_time) / period_ns) % 4);
    cl_rise_time = $realtime;
  end

  always @(negedge cl_clk) begin
    check_fall("cl_clk", cl_rise_time, 2.0 * period_ns, cl_shortest_high);
    cl_fall_time = $realtime;
  end

  always @(posedge s_axil_aclk) begin
    check_rise("s_axil_aclk", axi_fall_time, axi_rise_time, period_ns, axi_shortest_low);
    axi_rise_time = $realtime;
  end

  always @(negedge s_axil_aclk) begin
    check_fall("s_axil_aclk", axi_rise_time, period_ns, axi_shortest_high);
    axi_fall_time = $realtime;
  end

  // rises after a short rst_n pulse, by time, so that a pulse between two edges is seen too

  bit pulse_watch = 1'b0;
  realtime cl_ready_rise = -1.0;
  realtime aresetn_rise = -1.0;
  realtime axi_ready_rise = -1.0;
  realtime aresetn_seen_high = -1.0;

  always @(posedge cl_ready) if (pulse_watch && cl_ready_rise < 0.0) cl_ready_rise = $realtime;
  always @(posedge s_axil_aresetn) if (pulse_watch && aresetn_rise < 0.0) aresetn_rise = $realtime;

  always @(posedge s_axil_awready or posedge s_axil_wready or posedge s_axil_arready)
    if (pulse_watch && axi_ready_rise < 0.0) axi_ready_rise = $realtime;

  always @(axi_sampled) if (pulse_watch && aresetn_seen_high < 0.0 && axi_sampled.s_axil_aresetn) aresetn_seen_high = $realtime;

  // the top divider runs on through a reset, so its phase follows from the last cl_clk rise
  task automatic wait_divider_phase(int phase);
    forever begin
      @(posedge core_clk);
      #(0.1 * period_ns);
      if (int'(($realtime - cl_rise_time) / period_ns) % 4 == phase) return;
    end
  endtask

  // packets and beats

  typedef struct {
    int unsigned id;
    int channel;
    int length;
    bit errored;
    bit abandon;
  } packet_t;

  typedef enum int {BEAT_GOOD, BEAT_DROP, BEAT_OVERFLOW} beat_kind_t;

  typedef struct {
    bit valid;
    bit forced;
    beat_kind_t kind;
    int channel;
    packet_t packet;
    int index;
    bit sop;
    bit eop;
    bit err;
    int bytes;
  } beat_t;

  function automatic logic [63:0] payload_word(int channel, int unsigned id, int index);
    logic [63:0] x;
    x = {channel[7:0], id[23:0], index[31:0]} ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int packet_words(packet_t packet);
    return (packet.length + 7) / 8;
  endfunction

  function automatic int packet_beats(packet_t packet);
    if (packet.abandon) return packet.length / BEAT_BYTES;
    return (packet.length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic int word_bytes(packet_t packet, int index);
    int rest = packet.length - 8 * index;
    return rest >= 8 ? 8 : rest;
  endfunction

  function automatic logic [63:0] expected_word(packet_t packet, int index);
    logic [63:0] word = payload_word(packet.channel, packet.id, index);
    int valid = word_bytes(packet, index);
    if (valid < 8) word = word & ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * valid));
    return word;
  endfunction

  class packet_fifo;
    packet_t items[$];

    function void push(packet_t packet);
      items.push_back(packet);
    endfunction

    function packet_t pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  function automatic packet_t empty_packet(int channel);
    return '{id: 0, channel: channel, length: 0, errored: 1'b0, abandon: 1'b0};
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.forced = 1'b0;
    beat.kind = BEAT_GOOD;
    beat.channel = 0;
    beat.packet = empty_packet(0);
    beat.index = 0;
    beat.sop = 1'b0;
    beat.eop = 1'b0;
    beat.err = 1'b0;
    beat.bytes = 0;
    return beat;
  endfunction

  // client side

  int credits[CHANNELS];
  bit client_ready = 1'b0;
  packet_t current[CHANNELS];
  int beats_done[CHANNELS];
  bit busy[CHANNELS];
  bit continuing[CHANNELS];
  bit channel_enabled[CHANNELS];
  packet_fifo expected[CHANNELS];
  beat_t forced[$];
  beat_t presented;
  int round_robin = 0;
  int unsigned next_packet_id = 1;

  bit traffic_on = 1'b0;
  bit traffic_stop = 1'b0;
  int length_min = 1024;
  int length_max = 1536;
  int short_percent = 0;
  int error_percent = 0;
  int abandon_percent = 0;
  int gap_percent = 0;
  bit err_noise = 1'b0;
  bit continue_after_reset = 1'b0;
  int first_channel = 0;
  int fc_interval = 256;

  longint client_edges = 0;
  longint ready_falls = 0;
  longint beats_at_ready_rise = 0;
  longint beats_accepted = 0;
  longint drops_since_reset = 0;
  longint drop_beats = 0;
  longint overflow_beats = 0;
  longint credits_returned = 0;

  logic [CHANNELS-1:0] xoff_target = '0;
  logic [10:0] status_expected = '0;

  // queue model

  // entries are added as beats are accepted and removed as their credits
  // return. credits come back in read order, so every credit but the second
  // of a two-entry burst is one grant of the round robin.
  typedef struct packed {
    bit drop;
    bit sop;
    bit eop;
  } entry_t;

  entry_t queue_entry[CHANNELS][ENTRIES];
  int queue_head[CHANNELS];
  int queue_count[CHANNELS];
  bit second_owed[CHANNELS];
  int grants_waited[CHANNELS];
  bit starvation_check = 1'b0;
  int granted[$];

  function automatic void queue_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      queue_head[c] = 0;
      queue_count[c] = 0;
      second_owed[c] = 1'b0;
      grants_waited[c] = 0;
    end
  endfunction

  function automatic void queue_write(int c, entry_t entry);
    if (queue_count[c] >= ENTRIES) begin
      fail($sformatf("bench queue model of channel %0d overflowed", c));
      return;
    end
    queue_entry[c][(queue_head[c] + queue_count[c]) % ENTRIES] = entry;
    queue_count[c]++;
  endfunction

  function automatic entry_t queue_read(int c);
    entry_t entry = queue_entry[c][queue_head[c]];
    queue_head[c] = (queue_head[c] + 1) % ENTRIES;
    queue_count[c]--;
    return entry;
  endfunction

  // two entries, an entry with eop, or a drop entry, which leaves in xoff too
  function automatic bit holds_burst(int c, bit xoff);
    entry_t head = queue_entry[c][queue_head[c]];
    if (queue_count[c] == 0) return 1'b0;
    if (head.drop) return 1'b1;
    return !xoff && (head.eop || queue_count[c] > 1);
  endfunction

  function automatic void take_credit(int channel, logic [CHANNELS-1:0] xoff);
    entry_t entry;
    if (second_owed[channel]) begin
      second_owed[channel] = 1'b0;
      return;
    end
    entry = queue_read(channel);

    // a burst never reaches into the next packet
    if (!entry.drop && !entry.eop && queue_count[channel] > 0 && !queue_entry[channel][queue_head[channel]].sop) begin
      void'(queue_read(channel));
      second_owed[channel] = 1'b1;
    end
    if (!entry.drop) granted.push_back(channel);

    // round robin serves a channel holding a burst within one round, four are allowed
    for (int c = 0; c < CHANNELS; c++) begin
      grants_waited[c] = c == channel || !holds_burst(c, xoff[c]) ? 0 : grants_waited[c] + 1;
      if (starvation_check && grants_waited[c] > 4 * CHANNELS) fail($sformatf("channel %0d held a burst through %0d grants", c, grants_waited[c]));
    end
  endfunction

  function automatic void client_lost_credits();
    queue_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      credits[c] = 0;
      if (busy[c]) begin
        if (continue_after_reset && c != first_channel) begin
          continuing[c] = 1'b1;
        end else begin
          busy[c] = 1'b0;
          continuing[c] = 1'b0;
        end
      end
    end
    ready_falls++;
  endfunction

  int length_deck[$];

  // lengths are dealt from a shuffled deck of every length in the range, so a
  // short measurement window still sees the uniform mix
  function automatic int deal_length();
    if (length_deck.size() == 0) begin
      for (int length = length_min; length <= length_max; length++) length_deck.push_back(length);
      length_deck.shuffle();
    end
    return length_deck.pop_front();
  endfunction

  function automatic packet_t new_packet(int channel);
    packet_t packet = empty_packet(channel);
    packet.id = next_packet_id++;
    if ($urandom_range(99) < short_percent) packet.length = $urandom_range(64, 1);
    else packet.length = deal_length();
    if ($urandom_range(99) < error_percent) packet.errored = 1'b1;
    if ($urandom_range(99) < abandon_percent) begin
      packet.abandon = 1'b1;
      packet.errored = 1'b0;
      packet.length = 2 * BEAT_BYTES * $urandom_range(4, 1);
    end
    return packet;
  endfunction

  function automatic beat_t packet_beat(int channel);
    beat_t beat = idle_beat();
    packet_t packet = current[channel];
    int index = beats_done[channel];
    beat.valid = 1'b1;
    beat.kind = continuing[channel] ? BEAT_DROP : BEAT_GOOD;
    beat.channel = channel;
    beat.packet = packet;
    beat.index = index;
    beat.sop = index == 0 && !continuing[channel];
    beat.eop = index == packet_beats(packet) - 1 && !packet.abandon;
    beat.bytes = beat.eop ? packet.length - BEAT_BYTES * index : BEAT_BYTES;
    beat.err = beat.eop ? packet.errored : (err_noise ? 1'($urandom_range(1)) : 1'b0);
    return beat;
  endfunction

  function automatic bit can_send(int channel);
    return client_ready ? credits[channel] > 0 : 1'b1;
  endfunction

  function automatic beat_t client_next_beat();
    if (forced.size() > 0) begin
      if (client_ready && (forced[0].kind == BEAT_OVERFLOW || credits[forced[0].channel] > 0)) return forced[0];
    end
    if (!traffic_on) return idle_beat();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) return idle_beat();
    for (int i = 0; i < CHANNELS; i++) begin
      int c = (round_robin + i) % CHANNELS;
      if (!client_ready && c != first_channel) continue;
      if (!channel_enabled[c] || !can_send(c)) continue;
      if (!busy[c]) begin
        if (traffic_stop) continue;
        current[c] = new_packet(c);
        beats_done[c] = 0;
        busy[c] = 1'b1;
        continuing[c] = 1'b0;
      end
      round_robin = (c + 1) % CHANNELS;
      return packet_beat(c);
    end
    return idle_beat();
  endfunction

  function automatic void client_commit(beat_t beat);
    int c = beat.channel;
    if (beat.kind != BEAT_OVERFLOW) begin
      if (credits[c] <= 0) fail($sformatf("bench sent on channel %0d without credit", c));
      credits[c]--;
      queue_write(c, '{drop: beat.kind == BEAT_DROP, sop: beat.sop, eop: beat.eop});
    end
    beats_accepted++;
    case (beat.kind)
      BEAT_GOOD: if (beat.sop) expected[c].push(beat.packet);
      BEAT_DROP: begin
        drops_since_reset++;
        drop_beats++;
        status_expected[STATUS_DROPPED] = 1'b1;
      end
      default: begin
        overflow_beats++;
        status_expected[STATUS_OVERFLOW] = 1'b1;
      end
    endcase
    if (beat.forced) begin
      void'(forced.pop_front());
    end else begin
      beats_done[c]++;
      if (beats_done[c] >= packet_beats(beat.packet)) begin
        busy[c] = 1'b0;
        continuing[c] = 1'b0;
      end
    end
  endfunction

  task automatic drive_beat(beat_t beat);
    logic [767:0] data;
    logic [63:0] word;
    for (int w = 0; w < 24; w++) data[32 * w +: 32] = $urandom;
    if (beat.valid) begin
      for (int w = 0; w < 12; w++) begin
        word = payload_word(beat.channel, beat.packet.id, 12 * beat.index + w);
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < beat.bytes) data[767 - 64 * w - 8 * b -: 8] = word[63 - 8 * b -: 8];
        end
      end
      cl_chan = CHAN_WIDTH'(beat.channel);
      cl_sop = beat.sop;
      cl_eop = beat.eop;
      cl_err = beat.err;
      cl_mty = beat.eop ? 7'(BEAT_BYTES - beat.bytes) : 7'd0;
    end else begin
      cl_chan = CHAN_WIDTH'($urandom);
      cl_sop = 1'($urandom);
      cl_eop = 1'($urandom);
      cl_err = 1'($urandom);
      cl_mty = 7'($urandom);
    end
    cl_data = data;
    cl_valid = beat.valid;
  endtask

  task automatic client_edge();
    bit ready = client_sampled.cl_ready;
    bit credit_valid = client_sampled.cl_credit_valid;
    int credit_channel = int'(client_sampled.cl_credit_chan);
    client_edges++;

    if (!client_sampled.rst_n && ready) fail("cl_ready high while rst_n is asserted");
    if (!ready && credit_valid) fail("cl_credit_valid while cl_ready is low");

    for (int c = 0; c < CHANNELS; c++) history_record(c, 16'(client_sampled.cl_xoff[c]));
    history_record(HISTORY_FC, client_sampled.cl_fc_status);

    if (ready && !client_ready) begin
      for (int c = 0; c < CHANNELS; c++) credits[c] = ENTRIES;
      drops_since_reset = 0;
      if (presented.valid) beats_at_ready_rise++;
    end
    if (!ready && client_ready) client_lost_credits();
    client_ready = ready;

    if (credit_valid) begin
      if (credit_channel >= CHANNELS) fail($sformatf("credit returned for channel %0d", credit_channel));
      else if (credits[credit_channel] >= ENTRIES) fail($sformatf("credit returned on channel %0d with none outstanding", credit_channel));
      else begin
        credits[credit_channel]++;
        take_credit(credit_channel, client_sampled.cl_xoff);
      end
      credits_returned++;
    end

    if (presented.valid && ready) client_commit(presented);
    presented = client_next_beat();

    #0.25;
    drive_beat(presented);
    cl_xoff = xoff_target;
    if (client_edges % fc_interval == 0) cl_fc_status = 16'($urandom);
  endtask

  initial begin : client
    presented = idle_beat();
    queue_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      credits[c] = 0;
      beats_done[c] = 0;
      busy[c] = 1'b0;
      continuing[c] = 1'b0;
      channel_enabled[c] = 1'b1;
      current[c] = empty_packet(c);
      expected[c] = new();
    end
    wait (judging);
    forever begin
      @(client_sampled);
      client_edge();
    end
  end

  function automatic bit client_idle();
    if (forced.size() > 0) return 1'b0;
    for (int c = 0; c < CHANNELS; c++) if (busy[c]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit credits_home();
    for (int c = 0; c < CHANNELS; c++) if (credits[c] != ENTRIES) return 1'b0;
    return 1'b1;
  endfunction

  // forced beats

  function automatic beat_t forced_beat(int channel, beat_kind_t kind, bit sop, bit eop, int bytes);
    beat_t beat = idle_beat();
    beat.valid = 1'b1;
    beat.forced = 1'b1;
    beat.kind = kind;
    beat.channel = channel;
    beat.packet = '{id: next_packet_id++, channel: channel, length: bytes, errored: 1'b0, abandon: 1'b0};
    beat.sop = sop;
    beat.eop = eop;
    beat.bytes = bytes;
    return beat;
  endfunction

  task automatic wait_forced_sent(int limit = 4000);
    int waited = 0;
    while (forced.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail($sformatf("%0d forced beats not accepted", forced.size()));
    end
  endtask

  // pass-through rank

  logic [1055:0] pass_driven = '0;
  longint pass_edges_since_release = 0;
  bit pass_checking = 1'b0;
  longint pass_words_checked = 0;
  longint pass_first_words = 0;

  always @(posedge pass_rst_n) pass_edges_since_release = 0;

  always @(negedge pass_rst_n) begin
    #0.05;
    if (judging && pass_out[1055] !== 1'b0) fail("pass_out valid still high after pass_rst_n fell");
  end

  initial begin : pass_through
    wait (judging);
    forever begin
      @(posedge pass_clk);
      pass_edges_since_release++;
      #0.2;
      if (pass_checking) begin
        if (pass_out[1054:0] !== pass_driven[1054:0]) fail("pass_out data differs from pass_in one pass_clk earlier");
        if (!pass_rst_n || pass_edges_since_release <= 2) begin
          if (pass_out[1055] !== 1'b0) fail("pass_out valid high while the pass-through rank is in reset");
        end else if (pass_out[1055] !== pass_driven[1055]) begin
          fail($sformatf("pass_out valid %b, pass_in valid was %b, %0d pass_clk cycles after release", pass_out[1055], pass_driven[1055], pass_edges_since_release));
        end
        if (pass_rst_n && pass_edges_since_release == 3 && pass_driven[1055]) pass_first_words++;
        pass_words_checked++;
      end

      // a valid word in the first cycle after the synchroniser releases
      #0.1;
      for (int w = 0; w < 33; w++) pass_in[32 * w +: 32] = $urandom;
      if (pass_rst_n && pass_edges_since_release == 2) pass_in[1055] = 1'b1;
      pass_driven = pass_in;
      pass_checking = 1'b1;
    end
  end

  // axi4-lite master

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
  } axi_request_t;

  typedef struct {
    bit abandoned;
    logic [1:0] response;
    logic [31:0] data;
    longint accept_edge;
    bit first_cycle;
  } axi_result_t;

  axi_request_t write_request;
  axi_request_t read_request;
  axi_result_t write_result;
  axi_result_t read_result;
  bit write_queued = 1'b0;
  bit write_active = 1'b0;
  bit write_done = 1'b0;
  bit write_accepted = 1'b0;
  bit read_queued = 1'b0;
  bit read_active = 1'b0;
  bit read_done = 1'b0;
  bit read_accepted = 1'b0;
  int write_age = 0;
  int read_age = 0;
  longint axi_edges = 0;
  realtime axi_edge_time = -1000.0;
  longint write_accept_edge = -10;
  longint read_accept_edge = -10;
  longint low_edges_since_open = 0;
  bit aresetn_before = 1'b0;
  longint axi_reset_mark = 0;
  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;

  function automatic void axi_abandon();
    if (write_active) begin
      write_result.abandoned = 1'b1;
      write_active = 1'b0;
      write_done = 1'b1;
    end
    if (read_active) begin
      read_result.abandoned = 1'b1;
      read_active = 1'b0;
      read_done = 1'b1;
    end
    write_accepted = 1'b0;
    read_accepted = 1'b0;
  endfunction

  task automatic axi_edge();
    bit aresetn = axi_sampled.s_axil_aresetn;
    bit core_in_reset = !axi_sampled.rst_n;
    bit in_reset = core_in_reset || !aresetn;
    bit rose = aresetn && !aresetn_before;
    bit awready = axi_sampled.s_axil_awready;
    bit wready = axi_sampled.s_axil_wready;
    bit arready = axi_sampled.s_axil_arready;
    bit bvalid = axi_sampled.s_axil_bvalid;
    bit rvalid = axi_sampled.s_axil_rvalid;
    bit awvalid = axi_sampled.s_axil_awvalid;
    bit wvalid = axi_sampled.s_axil_wvalid;
    bit arvalid = axi_sampled.s_axil_arvalid;
    bit bready = axi_sampled.s_axil_bready;
    bit rready = axi_sampled.s_axil_rready;
    axi_edges++;

    if ($realtime - axi_edge_time > 3.0 * period_ns) low_edges_since_open = 0;
    axi_edge_time = $realtime;

    // handshake rules
    if (in_reset && (awready || wready || arready)) fail("AXI ready high while the slave is in reset");
    if (in_reset && (bvalid || rvalid)) fail("AXI response while the slave is in reset");
    if (awready != wready) fail("s_axil_awready and s_axil_wready differ");
    if (awready && !(awvalid && wvalid)) fail("s_axil_awready high without both awvalid and wvalid");
    if (awready && bvalid) fail("s_axil_awready high with a write response pending");
    if (arready && !arvalid) fail("s_axil_arready high without arvalid");
    if (arready && rvalid) fail("s_axil_arready high with read data pending");
    if (!in_reset) begin
      if (bvalid && !write_accepted) fail("s_axil_bvalid without an accepted write");
      if (rvalid && !read_accepted) fail("s_axil_rvalid without an accepted read");
      if (write_accepted && write_accept_edge == axi_edges - 1 && !bvalid) fail("s_axil_bvalid not one cycle after the write was accepted");
      if (read_accepted && read_accept_edge == axi_edges - 1 && !rvalid) fail("s_axil_rvalid not one cycle after the read was accepted");
      if (last_bvalid && !last_bready && (!bvalid || axi_sampled.s_axil_bresp != last_bresp)) fail("write response changed before bready");
      if (last_rvalid && !last_rready && (!rvalid || axi_sampled.s_axil_rresp != last_rresp || axi_sampled.s_axil_rdata != last_rdata))
        fail("read response changed before rready");
    end

    // s_axil_aresetn
    if (!aresetn) begin
      if (aresetn_before && axi_reset_mark == core_reset_count) fail("s_axil_aresetn fell without rst_n");
      low_edges_since_open++;
    end else if (!core_in_reset) begin
      if (axi_reset_mark != core_reset_count && (low_edges_since_open < 16 || low_edges_since_open > 17))
        fail($sformatf("s_axil_aresetn high after %0d s_axil_aclk cycles of reset, 16 required", low_edges_since_open));
      axi_reset_mark = core_reset_count;
    end
    aresetn_before = aresetn;

    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = axi_sampled.s_axil_bresp;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rresp = axi_sampled.s_axil_rresp;
    last_rdata = axi_sampled.s_axil_rdata;

    if (in_reset) begin
      axi_abandon();
    end else begin
      if (write_active && !write_accepted && awvalid && awready) begin
        write_accepted = 1'b1;
        write_accept_edge = axi_edges;
        write_result.accept_edge = axi_edges;
      end else if (write_active && write_accepted && bvalid && bready) begin
        write_result.response = axi_sampled.s_axil_bresp;
        write_active = 1'b0;
        write_accepted = 1'b0;
        write_done = 1'b1;
      end
      if (read_active && !read_accepted && arvalid && arready) begin
        read_accepted = 1'b1;
        read_accept_edge = axi_edges;
        read_result.accept_edge = axi_edges;
      end else if (read_active && read_accepted && rvalid && rready) begin
        read_result.response = axi_sampled.s_axil_rresp;
        read_result.data = axi_sampled.s_axil_rdata;
        read_active = 1'b0;
        read_accepted = 1'b0;
        read_done = 1'b1;
      end
      if (write_queued && !write_active) begin
        write_queued = 1'b0;
        write_active = 1'b1;
        write_age = 0;
        write_result.first_cycle = rose;
      end
      if (read_queued && !read_active) begin
        read_queued = 1'b0;
        read_active = 1'b1;
        read_age = 0;
        read_result.first_cycle = rose;
      end
    end

    #0.2;
    s_axil_awvalid = write_active && !write_accepted && write_age >= write_request.address_delay;
    s_axil_wvalid = write_active && !write_accepted && write_age >= write_request.data_delay;
    s_axil_awaddr = s_axil_awvalid ? write_request.address : 12'($urandom);
    s_axil_wdata = s_axil_wvalid ? write_request.data : $urandom;
    s_axil_wstrb = s_axil_wvalid ? write_request.strobe : 4'($urandom);
    s_axil_bready = write_accepted ? (axi_edges - write_accept_edge >= write_request.response_delay) : 1'($urandom);
    s_axil_arvalid = read_active && !read_accepted && read_age >= read_request.address_delay;
    s_axil_araddr = s_axil_arvalid ? read_request.address : 12'($urandom);
    s_axil_rready = read_accepted ? (axi_edges - read_accept_edge >= read_request.response_delay) : 1'($urandom);
    if (write_active && !write_accepted) write_age++;
    if (read_active && !read_accepted) read_age++;
  endtask

  initial begin : axi_master
    wait (judging);
    forever begin
      @(axi_sampled);
      axi_edge();
    end
  end

  function automatic axi_request_t axi_plain(logic [11:0] address, logic [31:0] data = '0, logic [3:0] strobe = 4'hF);
    return '{address: address, data: data, strobe: strobe, address_delay: 0, data_delay: 0, response_delay: 0};
  endfunction

  task automatic axi_start_write(axi_request_t request);
    while (write_queued || write_active) @(posedge core_clk);
    write_request = request;
    write_result = '{abandoned: 1'b0, response: 2'b11, data: '0, accept_edge: -1, first_cycle: 1'b0};
    write_done = 1'b0;
    write_queued = 1'b1;
  endtask

  task automatic axi_start_read(axi_request_t request);
    while (read_queued || read_active) @(posedge core_clk);
    read_request = request;
    read_result = '{abandoned: 1'b0, response: 2'b11, data: '0, accept_edge: -1, first_cycle: 1'b0};
    read_done = 1'b0;
    read_queued = 1'b1;
  endtask

  task automatic axi_wait_write(output axi_result_t result);
    int waited = 0;
    while (!write_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) fail("AXI write never completed");
    end
    result = write_result;
  endtask

  task automatic axi_wait_read(output axi_result_t result);
    int waited = 0;
    while (!read_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) fail("AXI read never completed");
    end
    result = read_result;
  endtask

  // register model

  logic [31:0] config_value = CONFIG_RESET;
  logic [31:0] test_value = '0;

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  function automatic bit address_mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= ADDRESS_XOFF_HI;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      ADDRESS_CONFIG: begin
        config_value = strobe_merge(config_value, data, strobe) & CONFIG_MASK;
        history_record(HISTORY_DIAG, 16'(config_value[17:16]));
      end
      ADDRESS_TEST: begin
        test_value = strobe_merge(test_value, data, strobe) & TEST_MASK;
        if (test_value[1:0] != 2'b00) status_expected[3:0] = 4'hF;
      end
      ADDRESS_STATUS: begin
        status_expected = status_expected & ~data[10:0];
        if (data[7:0] != 8'h00) status_expected[7:0] = 8'h00;
        if (test_value[1:0] != 2'b00) status_expected[3:0] = 4'hF;
      end
      default: ;
    endcase
  endfunction

  always @(negedge rst_n) begin
    config_value = CONFIG_RESET;
    test_value = '0;
    status_expected = '0;
    history_record(HISTORY_DIAG, 16'(CONFIG_RESET[17:16]));
  end

  function automatic logic [1:0] expected_response(logic [11:0] address);
    return address_mapped(address) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  function automatic void check_write(axi_request_t request, axi_result_t result);
    if (result.abandoned) fail($sformatf("write to 0x%03h abandoned", request.address));
    if (result.response != expected_response(request.address))
      fail($sformatf("write to 0x%03h gave bresp %b", request.address, result.response));
    if (address_mapped(request.address)) model_write(request.address, request.data, request.strobe);
  endfunction

  function automatic void check_read(axi_request_t request, axi_result_t result);
    if (result.abandoned) fail($sformatf("read of 0x%03h abandoned", request.address));
    if (result.response != expected_response(request.address))
      fail($sformatf("read of 0x%03h gave rresp %b", request.address, result.response));
    if (!address_mapped(request.address) && result.data != 32'h0)
      fail($sformatf("unmapped read of 0x%03h returned 0x%08h", request.address, result.data));
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_request_t request = axi_plain(address, data, strobe);
    axi_result_t result;
    axi_start_write(request);
    axi_wait_write(result);
    check_write(request, result);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    axi_request_t request = axi_plain(address);
    axi_result_t result;
    axi_start_read(request);
    axi_wait_read(result);
    check_read(request, result);
    data = result.data;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, value));
  endtask

  task automatic write_and_read(axi_request_t write, axi_request_t read, output axi_result_t write_out, output axi_result_t read_out);
    while (write_queued || write_active || read_queued || read_active) @(posedge core_clk);
    axi_start_write(write);
    axi_start_read(read);
    axi_wait_write(write_out);
    axi_wait_read(read_out);
    check_read(read, read_out);
    check_write(write, write_out);
  endtask

  // lane decode and word merge

  lane_decoder decoder[LANES];
  bit decoding = 1'b0;
  longint restart_cycle = 16;
  int decoder_am_period = 4095;
  longint last_progress_cycle = 0;
  longint merged_words = 0;
  logic [49:0] pma[LANES];

  // burst parser

  logic [23:0] crc24 = '1;
  bit burst_open = 1'b0;
  int burst_channel = 0;
  int burst_words = 0;
  longint last_burst_start = -100;
  longint merged_index = 0;
  bit packet_open[CHANNELS];
  packet_t packet_now[CHANNELS];
  int packet_word[CHANNELS];
  longint packets_seen = 0;
  longint eops_since_reset = 0;
  longint errored_since_reset = 0;
  longint errored_seen = 0;
  longint idle_words = 0;
  longint sop_in_open = 0;

  longint window_start = -1;
  longint window_end = -1;
  longint window_bytes = 0;

  always @(negedge rst_n) begin
    decoding = 1'b0;
    restart_cycle = cycle + 16;
    for (int l = 0; l < LANES; l++) begin
      if (decoder[l] != null) begin
        decoder[l].words.delete();
        decoder[l].diagnostics.delete();
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      packet_open[c] = 1'b0;
      packet_word[c] = 0;
      expected[c].clear();
    end
    granted.delete();
    crc24 = '1;
    burst_open = 1'b0;
    burst_words = 0;
    last_burst_start = -100;
    eops_since_reset = 0;
    errored_since_reset = 0;
  end

  function automatic void take_data(logic [63:0] payload, longint word_cycle);
    int c = burst_channel;
    packet_t packet;
    if (!burst_open) begin
      fail($sformatf("data word 0x%016h outside a burst", payload));
      return;
    end
    burst_words++;
    if (burst_words > BURST_WORDS) fail($sformatf("burst on channel %0d longer than %0d words", c, BURST_WORDS));
    crc24 = crc24_update(crc24, payload);
    packet = packet_now[c];
    if (packet_word[c] >= packet_words(packet)) begin
      fail($sformatf("channel %0d packet %0d longer than %0d bytes", c, packet.id, packet.length));
      return;
    end
    if (payload !== expected_word(packet, packet_word[c]))
      fail($sformatf("channel %0d packet %0d word %0d is 0x%016h, expected 0x%016h", c, packet.id, packet_word[c], payload, expected_word(packet, packet_word[c])));
    if (word_cycle >= window_start && word_cycle < window_end) window_bytes += word_bytes(packet, packet_word[c]);
    packet_word[c]++;
  endfunction

  function automatic void burst_end(logic [3:0] eop_format);
    int c = burst_channel;
    packet_t packet = packet_now[c];
    if (burst_words == 0) fail($sformatf("burst on channel %0d with no data words", c));
    if (eop_format == EOP_NONE) begin
      if (burst_words != BURST_WORDS) fail($sformatf("burst on channel %0d without EOP has %0d words", c, burst_words));
      if (!packet.abandon && packet_word[c] >= packet_words(packet)) fail($sformatf("channel %0d packet %0d complete without EOP", c, packet.id));
      return;
    end
    if (eop_format != EOP_ERROR && !eop_format[3]) fail($sformatf("EOP_Format %b is not defined", eop_format));
    if (packet.abandon) fail($sformatf("channel %0d packet %0d ended, but the client sent no EOP", c, packet.id));
    if (packet_word[c] != packet_words(packet))
      fail($sformatf("channel %0d packet %0d ended after %0d words, expected %0d", c, packet.id, packet_word[c], packet_words(packet)));
    if (eop_format == EOP_ERROR) begin
      if (!packet.errored) fail($sformatf("channel %0d packet %0d marked errored", c, packet.id));
      errored_seen++;
      errored_since_reset++;
    end else begin
      int valid = eop_format[2:0] == 3'b000 ? 8 : int'(eop_format[2:0]);
      if (packet.errored) fail($sformatf("channel %0d packet %0d lost its error mark", c, packet.id));
      if (valid != word_bytes(packet, packet_word[c] - 1))
        fail($sformatf("channel %0d packet %0d of %0d bytes ends with EOP_Format %b", c, packet.id, packet.length, eop_format));
    end
    eops_since_reset++;
    packet_open[c] = 1'b0;
    packets_seen++;
  endfunction

  function automatic void take_control(logic [63:0] payload, longint word_cycle);
    logic [23:0] remainder;
    int channel = int'(payload[39:32]);

    if (!payload[63]) fail($sformatf("control word 0x%016h from the top is not a burst or idle word", payload));
    if (!payload[56]) fail($sformatf("control word 0x%016h without the reset calendar bit", payload));
    if (payload[31:24] != 8'h00) fail($sformatf("control word 0x%016h with the multiple-use field set", payload));
    if (!history_allows(HISTORY_FC, payload[55:40], word_cycle - FC_LATENCY, word_cycle))
      fail($sformatf("control word carries flow control 0x%04h, not driven by the client", payload[55:40]));

    remainder = ~crc24_update(crc24, {payload[63:24], 24'h0});
    if (remainder != payload[23:0]) fail($sformatf("CRC24 0x%06h in control word 0x%016h, expected 0x%06h", payload[23:0], payload, remainder));
    crc24 = '1;

    if (burst_open) burst_end(payload[60:57]);
    else if (payload[60:57] != EOP_NONE) fail($sformatf("EOP_Format %b with no burst open", payload[60:57]));
    burst_open = 1'b0;

    if (!payload[62]) begin
      if (payload[61]) fail("idle control word with SOP set");
      if (channel != 0) fail($sformatf("idle control word with channel %0d", channel));
      idle_words++;
      return;
    end

    if (merged_index - last_burst_start < SHORT_WORDS + 1) fail($sformatf("burst control words %0d words apart", merged_index - last_burst_start));
    last_burst_start = merged_index;
    if (channel >= CHANNELS) begin
      fail($sformatf("burst on channel %0d", channel));
      return;
    end
    if (!history_allows(channel, 16'h0, word_cycle - XOFF_LATENCY, word_cycle))
      fail($sformatf("new burst on channel %0d while it is in XOFF", channel));

    // bursts leave in the order of their reads
    if (granted.size() == 0) begin
      fail($sformatf("burst on channel %0d with no read of its entries", channel));
    end else begin
      if (granted[0] != channel) fail($sformatf("burst on channel %0d, the next read was on channel %0d", channel, granted[0]));
      void'(granted.pop_front());
    end
    if (payload[61]) begin
      if (packet_open[channel]) begin
        if (!packet_now[channel].abandon || packet_word[channel] != packet_words(packet_now[channel]))
          fail($sformatf("SOP on channel %0d inside packet %0d", channel, packet_now[channel].id));
        packet_open[channel] = 1'b0;
        packets_seen++;
        sop_in_open++;
      end
      if (expected[channel].size() == 0) begin
        fail($sformatf("unexpected packet on channel %0d", channel));
        return;
      end
      packet_now[channel] = expected[channel].pop();
      packet_open[channel] = 1'b1;
      packet_word[channel] = 0;
    end else if (!packet_open[channel]) begin
      fail($sformatf("burst without SOP on channel %0d with no open packet", channel));
    end
    burst_open = 1'b1;
    burst_channel = channel;
    burst_words = 0;
  endfunction

  function automatic void take_merged(logic [66:0] word, longint word_cycle);
    case (word[65:64])
      FRAMING_DATA: take_data(word[63:0], word_cycle);
      FRAMING_CONTROL: take_control(word[63:0], word_cycle);
      default: fail($sformatf("word with framing bits %b", word[65:64]));
    endcase
    merged_index++;
    merged_words++;
    last_progress_cycle = cycle;
  endfunction

  function automatic void merge_lanes();
    while (decoder[0].words.size() > 0 && decoder[1].words.size() > 0 && decoder[2].words.size() > 0 && decoder[3].words.size() > 0) begin
      lane_word_t word[LANES];
      for (int l = 0; l < LANES; l++) word[l] = decoder[l].words.pop_front();
      // the four dropped bits of a leading control word move word ends inside a block, so one cycle apart is allowed
      for (int l = 1; l < LANES; l++) begin
        if (word[l].index != word[0].index || word[l].codeword != word[0].codeword || word[l].cycle > word[0].cycle + 1 || word[0].cycle > word[l].cycle + 1)
          fail($sformatf("lane %0d word %0d of codeword %0d ends in cycle %0d, lane 0 word %0d of codeword %0d in cycle %0d",
                         l, word[l].index, word[l].codeword, word[l].cycle, word[0].index, word[0].codeword, word[0].cycle));
      end
      for (int l = 0; l < LANES; l++) take_merged(word[l].word, word[l].cycle);
    end
    for (int l = 0; l < LANES; l++) begin
      while (decoder[l].diagnostics.size() > 0) begin
        diagnostic_t diagnostic = decoder[l].diagnostics.pop_front();
        if (!history_allows(HISTORY_DIAG, 16'(diagnostic.status), diagnostic.cycle - DIAG_LATENCY, diagnostic.cycle))
          fail($sformatf("lane %0d diagnostic word carries status %b, CONFIG.DIAG_STATUS is %b", l, diagnostic.status, config_value[17:16]));
      end
    end
  endfunction

  bit lanes_compared = 1'b0;

  function automatic bit lanes_running();
    if (!decoding) return 1'b0;
    for (int l = 0; l < LANES; l++) if (!decoder[l].running()) return 1'b0;
    if (!lanes_compared) begin
      for (int l = 1; l < LANES; l++)
        if (decoder[l].first_cycle != decoder[0].first_cycle)
          fail($sformatf("lane %0d starts its first codeword in cycle %0d, lane 0 in cycle %0d", l, decoder[l].first_cycle, decoder[0].first_cycle));
      lanes_compared = 1'b1;
    end
    return 1'b1;
  endfunction

  initial begin : pma_monitor
    for (int l = 0; l < LANES; l++) begin
      decoder[l] = new(2'(l));
      decoder[l].max_messages = 4;
      pma[l] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      packet_open[c] = 1'b0;
      packet_now[c] = empty_packet(c);
      packet_word[c] = 0;
    end
    for (int h = 0; h < HISTORIES; h++) history_count[h] = 0;
    for (int c = 0; c < CHANNELS; c++) history_record(c, 16'h0);
    history_record(HISTORY_FC, 16'h0);
    history_record(HISTORY_DIAG, 16'(CONFIG_RESET[17:16]));
    write_request = axi_plain(ADDRESS_ID);
    read_request = axi_plain(ADDRESS_ID);
    wait (judging);
    forever begin
      @(core_sampled);
      cycle++;
      pma[0] = core_sampled.pma_l0_data;
      pma[1] = core_sampled.pma_l1_data;
      pma[2] = core_sampled.pma_l2_data;
      pma[3] = core_sampled.pma_l3_data;
      if (!decoding && cycle == restart_cycle) begin
        for (int l = 0; l < LANES; l++) begin
          decoder[l].lane_reset(cycle);
          decoder[l].am_period = decoder_am_period;
        end
        decoding = 1'b1;
        lanes_compared = 1'b0;
        last_progress_cycle = cycle;
      end
      if (decoding) begin
        for (int l = 0; l < LANES; l++) begin
          decoder[l].push(pma[l], cycle);
          if (decoder[l].errors > 0) fail($sformatf("lane %0d stream does not decode", l));
        end
        merge_lanes();
        if (lanes_running() && cycle - last_progress_cycle > 1000) fail("no words from the lanes for 1000 cycles");
        if (!lanes_running() && cycle - restart_cycle > 3000) fail("lanes did not start within 3000 cycles of reset");
      end
    end
  end

  // scenario helpers

  task automatic wait_until_started();
    int waited = 0;
    while (!(lanes_running() && client_ready && aresetn_before)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) fail("block did not come out of reset");
    end
  endtask

  task automatic power_up();
    core_cycles(12);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    @(posedge pass_clk);
    #0.5;
    pass_rst_n = 1'b1;
  endtask

  task automatic core_reset(int assert_phase, int hold_cycles, int release_phase);
    wait_divider_phase(assert_phase);
    #(0.27 * period_ns);
    rst_n = 1'b0;
    core_cycles(hold_cycles);
    wait_divider_phase(release_phase);
    #(0.31 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic measure_rate(int warmup, int length, output real gbps);
    core_cycles(warmup);
    window_bytes = 0;
    window_start = cycle;
    window_end = cycle + length;
    while (cycle < window_end + 400) @(posedge core_clk);
    gbps = real'(window_bytes) * 8.0 / (real'(length) * period_ns);
    window_start = -1;
    window_end = -1;
  endtask

  function automatic bit expectations_met();
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[c].size() > 0) return 1'b0;
      if (packet_open[c] && !(packet_now[c].abandon && packet_word[c] == packet_words(packet_now[c]))) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    reg_expect(ADDRESS_PACKETS, 32'(eops_since_reset), "PACKETS");
    reg_expect(ADDRESS_ERRORED, 32'(errored_since_reset), "ERRORED");
    reg_expect(ADDRESS_DROPS, 32'(drops_since_reset), "DROPS");
    reg_read(ADDRESS_STATUS, data);
    if (data !== {21'h0, status_expected}) fail($sformatf("STATUS read 0x%08h, expected 0x%08h", data, {21'h0, status_expected}));
  endtask

  task automatic drain();
    int waited = 0;
    traffic_stop = 1'b1;
    xoff_target = '0;
    while (!(client_idle() && credits_home() && expectations_met())) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        for (int c = 0; c < CHANNELS; c++)
          if (credits[c] != ENTRIES || expected[c].size() > 0 || busy[c])
            note($sformatf("channel %0d: %0d credits, %0d packets awaited, busy %b", c, credits[c], expected[c].size(), busy[c]));
        fail("traffic did not drain");
      end
    end
    core_cycles(600);
  endtask

  task automatic resume_traffic();
    traffic_stop = 1'b0;
  endtask

  // tests

  task automatic test_workload();
    real gbps;
    traffic_on = 1'b1;
    starvation_check = 1'b1;
    power_up();
    wait_until_started();
    measure_rate(3000, 30000, gbps);
    $display("FIGURE payload_gbps %0.2f", gbps);
    if (gbps < FULL_RATE_GBPS) fail($sformatf("payload %0.2f Gb/s, below %0.1f", gbps, FULL_RATE_GBPS));
    drain();
    check_counters();
  endtask

  task automatic test_core_reset();
    real gbps;
    axi_result_t write_out;
    axi_result_t read_out;
    continue_after_reset = 1'b1;
    traffic_on = 1'b1;
    starvation_check = 1'b1;
    power_up();
    wait_until_started();
    for (int r = 0; r < 2; r++) begin
      core_cycles(2500 + 700 * r);
      reg_write(ADDRESS_CONFIG, 32'h0001_0FFF);
      reg_write(ADDRESS_TEST, 32'h0000_0000);
      first_channel = $urandom_range(CHANNELS - 1);
      core_reset($urandom_range(3), 24 + $urandom_range(20), $urandom_range(3));
      axi_start_write(axi_plain(ADDRESS_TEST, 32'h0000_0000));
      axi_start_read(axi_plain(ADDRESS_ID));
      axi_wait_write(write_out);
      axi_wait_read(read_out);
      if (!write_out.first_cycle || !read_out.first_cycle) fail("first AXI accesses after reset were not presented in the first cycle");
      check_write(axi_plain(ADDRESS_TEST, 32'h0000_0000), write_out);
      check_read(axi_plain(ADDRESS_ID), read_out);
      if (read_out.data !== ID_VALUE) fail($sformatf("ID read 0x%08h after reset", read_out.data));
      wait_until_started();
      reg_expect(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after reset");
      measure_rate(2500, 6000, gbps);
      note($sformatf("payload after reset %0d: %0.2f Gb/s", r + 1, gbps));
      if (gbps < FULL_RATE_GBPS) fail($sformatf("payload %0.2f Gb/s after rst_n, below %0.1f", gbps, FULL_RATE_GBPS));
    end
    if (beats_at_ready_rise != 3) fail($sformatf("%0d of 3 cl_ready rises met a waiting beat", beats_at_ready_rise));
    if (drop_beats == 0) fail("no beat without cl_sop reached the block after reset");
    if (pass_words_checked < 1000) fail("pass-through stopped during rst_n");
    drain();
    check_counters();
  endtask

  task automatic test_pass_reset();
    real gbps;
    logic [31:0] data;
    traffic_on = 1'b1;
    starvation_check = 1'b1;
    power_up();
    wait_until_started();
    fork
      measure_rate(1500, 12000, gbps);
      begin
        core_cycles(2000);
        for (int r = 0; r < 3; r++) begin
          repeat ($urandom_range(600, 200)) @(posedge pass_clk);
          #(0.1 + 0.01 * $urandom_range(130));
          pass_rst_n = 1'b0;
          repeat ($urandom_range(6, 2)) @(posedge pass_clk);
          #(0.1 + 0.01 * $urandom_range(130));
          reg_read(ADDRESS_ID, data);
          if (data !== ID_VALUE) fail("ID read wrong during pass_rst_n");
          pass_rst_n = 1'b1;
        end
      end
    join
    note($sformatf("payload across pass_rst_n: %0.2f Gb/s", gbps));
    if (gbps < FULL_RATE_GBPS) fail($sformatf("payload %0.2f Gb/s across pass_rst_n, below %0.1f", gbps, FULL_RATE_GBPS));
    if (ready_falls != 0 || core_reset_count != 1) fail("pass_rst_n disturbed the core_clk family");
    if (pass_first_words != 4) fail($sformatf("%0d of 4 pass-through releases carried a word in the first cycle", pass_first_words));
    drain();
    check_counters();
  endtask

  task automatic test_divider_phase();
    axi_result_t read_out;
    traffic_on = 1'b1;
    length_min = 64;
    length_max = 1536;
    gap_percent = 20;
    power_up();
    wait_until_started();
    for (int p = 0; p < 4; p++) begin
      core_cycles(800 + $urandom_range(200));
      core_reset(p, 20 + $urandom_range(8), (p + 2) % 4);
      axi_start_read(axi_plain(ADDRESS_STATUS));
      axi_wait_read(read_out);
      check_read(axi_plain(ADDRESS_STATUS), read_out);
      if (!read_out.first_cycle) fail("STATUS read was not presented in the first cycle after reset");
      if (read_out.data !== 32'h0) fail($sformatf("STATUS read 0x%08h in the first cycle after reset", read_out.data));
      wait_until_started();
      core_cycles(200);
      reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    end
    note($sformatf("shortest cl_clk high %0.3f ns low %0.3f ns, s_axil_aclk high %0.3f ns low %0.3f ns",
                   cl_shortest_high, cl_shortest_low, axi_shortest_high, axi_shortest_low));
    note($sformatf("cl_clk phase moved by %p core_clk cycles at the resets", realign_shifts));
    drain();
    check_counters();
  endtask

  // rst_n pulses of 200 ps that no rising edge sees, in a cycle of each phase and at three offsets.
  // The first edge after the pulse sees rst_n high, so L is the pulse cycle + 15.
  bit requests_on = 1'b0;
  bit requests_done = 1'b0;

  task automatic test_reset_pulse();
    real offsets[3] = '{0.15, 0.40, 0.65};
    axi_result_t write_out;
    axi_result_t read_out;
    traffic_on = 1'b1;
    gap_percent = 10;
    power_up();
    wait_until_started();
    requests_on = 1'b1;
    fork
      while (requests_on) begin
        axi_start_write(axi_plain(ADDRESS_TEST, 32'h0000_0000));
        axi_start_read(axi_plain(ADDRESS_ID));
        axi_wait_write(write_out);
        axi_wait_read(read_out);
      end
      requests_done = 1'b1;
    join_none
    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 3; o++) begin
        real offset = offsets[o];
        realtime pulse_edge;
        realtime l_edge;
        realtime edge_after;
        core_cycles(300 + $urandom_range(40));
        wait_divider_phase(p);
        pulse_edge = $realtime - 0.1 * period_ns;
        cl_ready_rise = -1.0;
        aresetn_rise = -1.0;
        axi_ready_rise = -1.0;
        aresetn_seen_high = -1.0;
        #((offset - 0.1) * period_ns);
        pulse_watch = 1'b1;
        rst_n = 1'b0;
        #0.2;
        rst_n = 1'b1;
        @(posedge core_clk);
        edge_after = $realtime;
        if (edge_after - pulse_edge > 1.01 * period_ns) fail("the rst_n pulse did not fall between two edges");
        if (cl_ready !== 1'b0 || s_axil_aresetn !== 1'b0) fail($sformatf("phase %0d offset %0.2f: cl_ready or s_axil_aresetn not low after the pulse", p, offset));
        l_edge = pulse_edge + 15.0 * period_ns;
        #(l_edge + 46.0 * period_ns - $realtime);
        pulse_watch = 1'b0;
        if (cl_ready_rise < l_edge + 21.0 * period_ns - 0.005 || cl_ready_rise > l_edge + 22.0 * period_ns - 0.005)
          fail($sformatf("phase %0d offset %0.2f: cl_ready rose %0.3f cycles after L, expected in cycle L + 21",
                         p, offset, (cl_ready_rise - l_edge) / period_ns));
        if (aresetn_rise < l_edge + 39.0 * period_ns - 0.005 || aresetn_rise > l_edge + 40.0 * period_ns - 0.005)
          fail($sformatf("phase %0d offset %0.2f: s_axil_aresetn rose %0.3f cycles after L, expected in cycle L + 39",
                         p, offset, (aresetn_rise - l_edge) / period_ns));
        if (aresetn_seen_high < 0.0) fail($sformatf("phase %0d offset %0.2f: no s_axil_aclk edge sampled s_axil_aresetn high", p, offset));
        else if (axi_ready_rise >= 0.0 && axi_ready_rise < aresetn_seen_high - 0.005)
          fail($sformatf("phase %0d offset %0.2f: an AXI ready rose %0.3f cycles after L, before the first edge that samples s_axil_aresetn high",
                         p, offset, (axi_ready_rise - l_edge) / period_ns));
        wait_until_started();
      end
    end
    requests_on = 1'b0;
    wait (requests_done);
    drain();
    check_counters();
  endtask

  task automatic test_mixed();
    traffic_on = 1'b1;
    length_min = 65;
    length_max = 1536;
    short_percent = 30;
    error_percent = 12;
    abandon_percent = 6;
    gap_percent = 25;
    err_noise = 1'b1;
    fc_interval = 40;
    power_up();
    wait_until_started();
    core_cycles(24000);
    drain();
    check_counters();
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < 4; w++)
        if (decoder[l].first_control[KIND_BURST][w] == 0) fail($sformatf("lane %0d never led block slot %0d with a burst control word", l, w));
      if (decoder[l].first_control[KIND_DIAGNOSTIC][3] == 0) fail($sformatf("lane %0d never led a block with the diagnostic word", l));
      if (decoder[l].first_control[KIND_SYNC][0] == 0) fail($sformatf("lane %0d never led a block with the sync word", l));
    end
    begin
      longint idle_first = 0;
      for (int l = 0; l < LANES; l++) for (int w = 0; w < 4; w++) idle_first += decoder[l].first_control[KIND_IDLE][w];
      if (idle_first == 0) fail("no idle word led a block");
    end
    if (errored_seen == 0 || sop_in_open == 0) fail("errored or abandoned packets were not seen");
  endtask

  task automatic test_xoff();
    logic [31:0] data;
    axi_result_t write_out;
    axi_result_t read_out;
    axi_request_t read_status;
    traffic_on = 1'b1;
    length_min = 256;
    length_max = 1536;
    for (int c = CHANNELS - 4; c < CHANNELS; c++) channel_enabled[c] = 1'b0;
    power_up();
    wait_until_started();
    core_cycles(1000);

    fork
      begin
        for (int r = 0; r < 6; r++) begin
          logic [CHANNELS-1:0] pattern = '0;
          for (int k = 0; k < 8; k++) pattern[$urandom_range(CHANNELS - 5)] = 1'b1;
          xoff_target[CHANNELS-5:0] = pattern[CHANNELS-5:0];
          core_cycles($urandom_range(2800, 1600));
        end
        xoff_target[CHANNELS-5:0] = '0;
      end
      begin
        // a full channel in xoff discards further beats
        xoff_target[CHANNELS - 2] = 1'b1;
        core_cycles(40);
        for (int k = 0; k < ENTRIES; k++) forced.push_back(forced_beat(CHANNELS - 2, BEAT_GOOD, 1'b1, 1'b1, $urandom_range(BEAT_BYTES, 1)));
        wait_forced_sent();
        core_cycles(400);
        if (credits[CHANNELS - 2] != 0) fail("a credit came back from a channel in XOFF");
        for (int k = 0; k < 3; k++) forced.push_back(forced_beat(CHANNELS - 2, BEAT_OVERFLOW, 1'b1, 1'b1, $urandom_range(BEAT_BYTES, 1)));
        wait_forced_sent();
        core_cycles(100);
        reg_read(ADDRESS_STATUS, data);
        if (!data[STATUS_OVERFLOW]) fail("STATUS.OVERFLOW not set by a beat on a full channel");

        // the clear meets a steady stream of overflows
        for (int k = 0; k < 80; k++) forced.push_back(forced_beat(CHANNELS - 2, BEAT_OVERFLOW, 1'b1, 1'b1, $urandom_range(BEAT_BYTES, 1)));
        core_cycles(60);
        read_status = axi_plain(ADDRESS_STATUS);
        for (int k = 0; k < 5; k++) begin
          read_status.address_delay = k;
          write_and_read(axi_plain(ADDRESS_STATUS, 32'h1 << STATUS_OVERFLOW), read_status, write_out, read_out);
          if (!read_out.data[STATUS_OVERFLOW]) fail($sformatf("STATUS.OVERFLOW read 0 while overflows continue, read %0d cycles after the clear", k));
          status_expected[STATUS_OVERFLOW] = 1'b1;
        end
        wait_forced_sent();
        core_cycles(100);
        read_status.address_delay = 1;
        write_and_read(axi_plain(ADDRESS_STATUS, 32'h1 << STATUS_OVERFLOW), read_status, write_out, read_out);
        if (read_out.accept_edge != write_out.accept_edge + 1) fail("STATUS read was not accepted at the edge after the clear");
        if (read_out.data[STATUS_OVERFLOW]) fail("STATUS.OVERFLOW read set at the edge after the clear");

        // drop entries are read in xoff
        xoff_target[CHANNELS - 3] = 1'b1;
        core_cycles(40);
        forced.push_back(forced_beat(CHANNELS - 3, BEAT_DROP, 1'b0, 1'b0, BEAT_BYTES));
        forced.push_back(forced_beat(CHANNELS - 3, BEAT_DROP, 1'b0, 1'b0, BEAT_BYTES));
        forced.push_back(forced_beat(CHANNELS - 3, BEAT_DROP, 1'b0, 1'b1, $urandom_range(BEAT_BYTES, 1)));
        wait_forced_sent();
        core_cycles(300);
        if (credits[CHANNELS - 3] != ENTRIES) fail("drop entries on a channel in XOFF did not return their credits");
        xoff_target[CHANNELS - 3] = 1'b0;
        xoff_target[CHANNELS - 2] = 1'b0;
      end
    join

    // xoff as sampled
    for (int r = 0; r < 2; r++) begin
      xoff_target = CHANNELS'($urandom);
      core_cycles(60);
      reg_expect(ADDRESS_XOFF_LO, 32'(xoff_target), "XOFF_LO");
      reg_expect(ADDRESS_XOFF_HI, 32'h0, "XOFF_HI");
    end
    xoff_target = '0;
    drain();
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] earlier;
    axi_result_t write_out;
    axi_result_t read_out;
    axi_request_t write;
    axi_request_t read;
    logic [11:0] unmapped[6] = '{12'h028, 12'h02C, 12'h040, 12'h3FC, 12'h800, 12'hFFC};

    for (int c = CHANNELS - 4; c < CHANNELS; c++) channel_enabled[c] = 1'b0;
    length_min = 64;
    length_max = 1200;
    gap_percent = 40;
    power_up();
    axi_start_read(axi_plain(ADDRESS_ID));
    axi_wait_read(read_out);
    check_read(axi_plain(ADDRESS_ID), read_out);
    if (!read_out.first_cycle || read_out.data !== ID_VALUE) fail("ID read in the first cycle after reset failed");
    wait_until_started();

    // reset values
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG");
    reg_expect(ADDRESS_STATUS, 32'h0, "STATUS");
    reg_expect(ADDRESS_TEST, 32'h0, "TEST");
    reg_expect(ADDRESS_PACKETS, 32'h0, "PACKETS");
    reg_expect(ADDRESS_ERRORED, 32'h0, "ERRORED");
    reg_expect(ADDRESS_DROPS, 32'h0, "DROPS");
    reg_expect(ADDRESS_CHANNELS, CHANNELS_VALUE, "CHANNELS");
    reg_expect(ADDRESS_XOFF_LO, 32'h0, "XOFF_LO");
    reg_expect(ADDRESS_XOFF_HI, 32'h0, "XOFF_HI");
    traffic_on = 1'b1;

    // config with byte strobes, marker period kept
    reg_write(ADDRESS_CONFIG, 32'hFFFC_FFFF);
    reg_expect(ADDRESS_CONFIG, config_value, "CONFIG");
    reg_write(ADDRESS_CONFIG, 32'hFFFF_0000, 4'b0100);
    reg_expect(ADDRESS_CONFIG, config_value, "CONFIG byte 2");
    reg_write(ADDRESS_CONFIG, 32'h0001_FFFF, 4'b1011);
    reg_expect(ADDRESS_CONFIG, config_value, "CONFIG without byte 2");
    reg_write(ADDRESS_CONFIG, 32'h0000_0000, 4'b0000);
    reg_expect(ADDRESS_CONFIG, config_value, "CONFIG with no strobe");
    reg_write(ADDRESS_CONFIG, 32'h5A01_5AFF, 4'b1101);
    reg_expect(ADDRESS_CONFIG, config_value, "CONFIG bytes 0, 2 and 3");
    core_cycles(6000);

    // test register and phase error
    reg_write(ADDRESS_TEST, 32'hFFFF_FFFC);
    reg_expect(ADDRESS_TEST, 32'h0, "TEST");
    reg_write(ADDRESS_TEST, 32'hFFFF_FF01, 4'b1110);
    reg_expect(ADDRESS_TEST, 32'h0, "TEST without byte 0");
    reg_write(ADDRESS_TEST, 32'h0000_0001, 4'b0001);
    reg_expect(ADDRESS_TEST, 32'h1, "TEST");
    core_cycles(100);
    reg_expect(ADDRESS_STATUS, 32'h0000_000F, "STATUS with PHASE_SKEW 1");
    read = axi_plain(ADDRESS_STATUS);
    for (int k = 0; k < 5; k++) begin
      read.address_delay = k;
      write_and_read(axi_plain(ADDRESS_STATUS, 32'h0000_000F), read, write_out, read_out);
      if (read_out.data[3:0] != 4'hF) fail($sformatf("PHASE_ERROR read 0x%h while the skew persists, %0d cycles after the clear", read_out.data[3:0], k));
    end
    reg_write(ADDRESS_TEST, 32'h0000_0002);
    reg_write(ADDRESS_TEST, 32'h0000_0003);
    reg_write(ADDRESS_TEST, 32'h0000_0000);
    core_cycles(100);
    reg_expect(ADDRESS_STATUS, 32'h0000_000F, "STATUS after the skew ends");
    reg_write(ADDRESS_STATUS, 32'h0000_00F0);
    reg_expect(ADDRESS_STATUS, 32'h0000_0000, "STATUS after clearing lane bits");

    // a clear of the lane bits is read back at the fourth edge after its write, from either divider phase
    read = axi_plain(ADDRESS_STATUS);
    read.address_delay = 4;
    for (int p = 0; p < 4; p++) begin
      reg_write(ADDRESS_TEST, 32'h0000_0003);
      core_cycles(60);
      reg_write(ADDRESS_TEST, 32'h0000_0000);
      core_cycles(60);
      wait_divider_phase(p);
      write_and_read(axi_plain(ADDRESS_STATUS, 32'h0000_000F), read, write_out, read_out);
      if (read_out.accept_edge != write_out.accept_edge + 4) fail("STATUS read was not accepted at the fourth edge after the clear");
      if (read_out.data[7:0] !== 8'h00) fail($sformatf("STATUS read 0x%08h at the fourth edge after the clear", read_out.data));
    end
    reg_write(ADDRESS_TEST, 32'h0000_0002);
    core_cycles(100);
    reg_expect(ADDRESS_STATUS, 32'h0000_000F, "STATUS with PHASE_SKEW 2");
    reg_write(ADDRESS_TEST, 32'h0000_0000);
    core_cycles(100);
    reg_write(ADDRESS_STATUS, 32'h0000_0001);
    for (int k = 0; k < 3; k++) reg_expect(ADDRESS_STATUS, 32'h0, "STATUS after the clear");

    // read-only and unmapped
    reg_read(ADDRESS_PACKETS, earlier);
    for (int a = 0; a <= 9; a++) begin
      logic [11:0] address = 12'(4 * a);
      if (address == ADDRESS_CONFIG || address == ADDRESS_TEST || address == ADDRESS_STATUS) continue;
      reg_write(address, 32'hFFFF_FFFF);
    end
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDRESS_CHANNELS, CHANNELS_VALUE, "CHANNELS after a write");
    reg_expect(ADDRESS_XOFF_LO, 32'h0, "XOFF_LO after a write");
    reg_expect(ADDRESS_XOFF_HI, 32'h0, "XOFF_HI after a write");
    reg_read(ADDRESS_PACKETS, data);
    if (data < earlier || data > earlier + 1000) fail($sformatf("PACKETS moved from %0d to %0d after a write", earlier, data));
    for (int k = 0; k < 6; k++) begin
      reg_read(unmapped[k], data);
      reg_write(unmapped[k], 32'hFFFF_FFFF);
    end
    reg_write(12'h804, 32'h0000_0000);
    reg_write(12'h80C, 32'h0000_0003);
    reg_expect(ADDRESS_CONFIG, config_value, "CONFIG after unmapped writes");
    reg_expect(ADDRESS_TEST, test_value, "TEST after unmapped writes");

    // a read and a write accepted together
    for (int k = 0; k < 3; k++) begin
      earlier = config_value;
      write = axi_plain(ADDRESS_CONFIG, {14'h0, 2'(k), 16'h0FFF});
      write.response_delay = k;
      read = axi_plain(ADDRESS_CONFIG);
      read.response_delay = 2 - k;
      write_and_read(write, read, write_out, read_out);
      if (write_out.accept_edge != read_out.accept_edge) fail("a read and a write presented together were not accepted together");
      if (read_out.data !== earlier) fail($sformatf("CONFIG read with its write returned 0x%08h, expected 0x%08h", read_out.data, earlier));
      reg_expect(ADDRESS_CONFIG, config_value, "CONFIG after the shared cycle");
    end
    earlier = test_value;
    write_and_read(axi_plain(ADDRESS_TEST, 32'h1), axi_plain(ADDRESS_TEST), write_out, read_out);
    if (read_out.data !== earlier) fail("TEST read with its write did not return the old value");
    reg_write(ADDRESS_TEST, 32'h0);

    // address and data offered apart
    write = axi_plain(ADDRESS_CONFIG, 32'h0003_0FFF);
    write.address_delay = 3;
    axi_start_write(write);
    axi_wait_write(write_out);
    check_write(write, write_out);
    write = axi_plain(ADDRESS_CONFIG, 32'h0002_0FFF);
    write.data_delay = 4;
    write.response_delay = 3;
    axi_start_write(write);
    axi_wait_write(write_out);
    check_write(write, write_out);
    reg_expect(ADDRESS_CONFIG, config_value, "CONFIG after split writes");
    core_cycles(4000);

    // a steady stream of drop entries meets the clear
    drain();
    check_counters();
    earlier = 0;
    for (int k = 0; k < 100; k++) forced.push_back(forced_beat(k % CHANNELS, BEAT_DROP, 1'b0, 1'($urandom), BEAT_BYTES));
    core_cycles(80);
    read = axi_plain(ADDRESS_STATUS);
    for (int k = 0; k < 5; k++) begin
      read.address_delay = k;
      write_and_read(axi_plain(ADDRESS_STATUS, 32'h1 << STATUS_DROPPED), read, write_out, read_out);
      if (!read_out.data[STATUS_DROPPED]) fail($sformatf("STATUS.DROPPED read 0 while drops continue, read %0d cycles after the clear", k));
      status_expected[STATUS_DROPPED] = 1'b1;
      reg_read(ADDRESS_DROPS, data);
      if (data > drops_since_reset || data < earlier) fail($sformatf("DROPS read %0d with %0d drop beats sent", data, drops_since_reset));
      earlier = data;
    end
    wait_forced_sent();
    core_cycles(200);
    check_counters();
    read.address_delay = 1;
    write_and_read(axi_plain(ADDRESS_STATUS, 32'h1 << STATUS_DROPPED), read, write_out, read_out);
    if (read_out.accept_edge != write_out.accept_edge + 1) fail("STATUS read was not accepted at the edge after the clear");
    if (read_out.data[STATUS_DROPPED]) fail("STATUS.DROPPED read set at the edge after the clear");
    check_counters();
    resume_traffic();
    core_cycles(3000);
    drain();
    check_counters();
  endtask

  task automatic test_markers();
    axi_result_t write_out;
    longint codewords_before[LANES];
    longint markers_before[LANES];
    decoder_am_period = 3;
    traffic_on = 1'b1;
    power_up();
    axi_start_write(axi_plain(ADDRESS_CONFIG, 32'h0002_0003));
    axi_wait_write(write_out);
    check_write(axi_plain(ADDRESS_CONFIG, 32'h0002_0003), write_out);
    if (!write_out.first_cycle) fail("CONFIG write was not presented in the first cycle after reset");
    wait_until_started();
    for (int l = 0; l < LANES; l++) begin
      codewords_before[l] = decoder[l].codewords;
      markers_before[l] = decoder[l].markers;
    end
    core_cycles(9000);
    reg_write(ADDRESS_CONFIG, 32'h0001_0003);
    core_cycles(6000);
    for (int l = 0; l < LANES; l++) begin
      longint codewords = decoder[l].codewords - codewords_before[l];
      longint markers = decoder[l].markers - markers_before[l];
      if (markers < codewords / 4 - 1 || markers > codewords / 4 + 1) fail($sformatf("lane %0d: %0d markers in %0d codewords", l, markers, codewords));
    end
    drain();
    check_counters();
  endtask

  // scan capture, run before the functional monitors start

  task automatic scan_edge_checks(int edges);
    repeat (edges) begin
      logic [1055:0] driven = pass_in;
      bit pass_released = pass_rst_n;
      @(scan_clk);
      #1.0;
      if (cl_clk !== scan_clk || s_axil_aclk !== scan_clk) fail($sformatf("cl_clk %b and s_axil_aclk %b do not follow scan_clk %b in scan mode", cl_clk, s_axil_aclk, scan_clk));
      if (scan_clk) begin
        if (pass_out[1054:0] !== driven[1054:0]) fail("pass_out data differs from pass_in at the last scan_clk edge");
        if (pass_out[1055] !== (pass_released && pass_rst_n ? driven[1055] : 1'b0))
          fail($sformatf("pass_out valid %b in scan mode, pass_in valid was %b, pass_rst_n %b", pass_out[1055], driven[1055], pass_rst_n));
        for (int w = 0; w < 33; w++) pass_in[32 * w +: 32] = $urandom;
      end
    end
  endtask

  // lane status in capture
  // the divided domains run on scan_clk here, so a lane pin sampled in the wrong phase puts that lane's STATUS
  // bit a cycle behind the other three, which zero-delay function runs cannot show

  task automatic scan_bus_cycle();
    @(posedge s_axil_aclk);
    #1.0;
  endtask

  task automatic scan_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!s_axil_awready) begin
      scan_bus_cycle();
      if (++waited > 20) fail($sformatf("write to 0x%03h not accepted in scan mode", address));
    end
    scan_bus_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!s_axil_bvalid || s_axil_bresp != RESP_OKAY) fail($sformatf("write to 0x%03h gave no OKAY in scan mode", address));
  endtask

  task automatic scan_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_arready) begin
      scan_bus_cycle();
      if (++waited > 20) fail($sformatf("read of 0x%03h not accepted in scan mode", address));
    end
    scan_bus_cycle();
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid || s_axil_rresp != RESP_OKAY) fail($sformatf("read of 0x%03h gave no OKAY in scan mode", address));
    data = s_axil_rdata;
  endtask

  function automatic bit lanes_alike(logic [3:0] bits);
    return bits == 4'h0 || bits == 4'hF;
  endfunction

  task automatic scan_status_reads(int delay, int reads, output logic [31:0] last);
    repeat (delay) scan_bus_cycle();
    repeat (reads) begin
      scan_read(ADDRESS_STATUS, last);
      if (!lanes_alike(last[3:0]) || !lanes_alike(last[7:4]) || last[8])
        fail($sformatf("STATUS read 0x%08h in scan mode, the lanes disagree", last));
    end
  endtask

  task automatic scan_status_checks();
    logic [31:0] data;
    int waited = 0;
    while (!s_axil_aresetn) begin
      scan_bus_cycle();
      if (++waited > 200) fail("s_axil_aresetn stayed low in scan mode");
    end
    scan_status_reads(0, 2, data);

    // reads at every offset from the edge that sets the phase errors
    // the clear pulse lasts one scan_clk cycle and the lane ports take it only in odd phases, so it is
    // repeated until it is seen
    for (int delay = 0; delay < 3; delay++) begin
      int clears = 0;
      scan_write(ADDRESS_TEST, 32'h0000_0001);
      scan_status_reads(delay, 6, data);
      if (data[3:0] != 4'hF) fail($sformatf("PHASE_ERROR read 0x%h with PHASE_SKEW 1 in scan mode", data[3:0]));
      scan_write(ADDRESS_TEST, 32'h0000_0000);
      scan_status_reads(4, 1, data);
      while (data[3:0] != 4'h0) begin
        if (++clears > 8) fail("PHASE_ERROR never cleared in scan mode");
        repeat (clears) scan_bus_cycle();
        scan_write(ADDRESS_STATUS, 32'h0000_000F);
        scan_status_reads(delay, 3, data);
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic scan_checks();
    clocks_judged_from = 1.0e9;
    scan_mode = 1'b1;
    scan_clock_on = 1'b1;
    scan_edge_checks(16);

    // the pass-through reset synchroniser passes its raw reset
    #2.0;
    pass_in[1055] = 1'b1;
    pass_rst_n = 1'b1;
    scan_edge_checks(16);
    pass_rst_n = 1'b0;
    #0.1;
    if (pass_out[1055] !== 1'b0) fail("pass_out valid still high after pass_rst_n fell in scan mode");
    scan_edge_checks(4);
    pass_rst_n = 1'b1;
    rst_n = 1'b1;
    scan_edge_checks(120);
    scan_status_checks();
    rst_n = 1'b0;
    pass_rst_n = 1'b0;
    scan_edge_checks(8);
    scan_clock_on = 1'b0;
    #10.0;
    scan_mode = 1'b0;
    clocks_judged_from = $realtime + 8.0 * period_ns;
  endtask

  task automatic test_scan();
    traffic_on = 1'b1;
    length_min = 64;
    length_max = 1536;
    power_up();
    wait_until_started();
    core_cycles(4000);
    drain();
    check_counters();
  endtask

  // main sequence

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clocks_judged_from = 8.0 * period_ns;
    fork
      run_core_clock();
    join_none
    #1;
    fork
      begin
        #(200000.0 * period_ns);
        fail("watchdog: the run did not finish");
      end
    join_none
    if (test_name == "scan") scan_checks();
    judging = 1'b1;
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "pass_reset": test_pass_reset();
      "divider_phase": test_divider_phase();
      "reset_pulse": test_reset_pulse();
      "mixed": test_mixed();
      "xoff": test_xoff();
      "registers": test_registers();
      "markers": test_markers();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    for (int l = 0; l < LANES; l++) if (decoder[l].errors > 0) fail($sformatf("lane %0d decode errors", l));
    note($sformatf("%0d beats accepted, %0d packets, %0d merged words of which %0d idle, %0d drop beats, %0d overflow beats, %0d credits returned",
                   beats_accepted, packets_seen, merged_words, idle_words, drop_beats, overflow_beats, credits_returned));
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
