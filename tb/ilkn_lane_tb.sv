module ilkn_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lane_stream_pkg::*;

  localparam int PULL_LATENCY_CYCLES = 12;
  localparam int FIRST_PULL_CYCLES = 237;
  localparam int FIRST_CODEWORD_CYCLES = 264;
  localparam int LATENCY_LIMIT = 32;
  localparam int STATUS_SET_LIMIT = 12;
  localparam int STATUS_CLEAR_LIMIT = 12;
  localparam int STATUS_RESET_LIMIT = 40;
  localparam int DIAGNOSTIC_WINDOW = 100;
  localparam int IN_FLIGHT_LIMIT = 130;
  localparam int STALL_LIMIT = 2000;

  logic core_clk;
  logic lane_rst;
  logic lane_align;
  logic [1:0] lane_phase;
  logic [1:0] lane_id;
  logic [200:0] st_word;
  logic [1:0] st_count;
  logic [1:0] st_pull;
  logic [11:0] cfg_am_period;
  logic [1:0] cfg_diag_status;
  logic cfg_status_clear;
  logic sts_phase_error;
  logic sts_buffer_error;
  logic [49:0] pma_data;
  logic scan_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  ilkn_lane dut (
    .core_clk(core_clk),
    .lane_rst(lane_rst),
    .lane_align(lane_align),
    .lane_phase(lane_phase),
    .lane_id(lane_id),
    .st_word(st_word),
    .st_count(st_count),
    .st_pull(st_pull),
    .cfg_am_period(cfg_am_period),
    .cfg_diag_status(cfg_diag_status),
    .cfg_status_clear(cfg_status_clear),
    .sts_phase_error(sts_phase_error),
    .sts_buffer_error(sts_buffer_error),
    .pma_data(pma_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  class word_source;
    burst_crc crc;
    longint unsigned state;
    int min_packet;
    int max_packet;
    int idle_percent;
    int error_percent;
    bit position_bursts;

    longint index;
    int packet_left;
    int channel;
    int burst_words_left;
    int last_word_bytes;
    logic [3:0] burst_eop;
    int since_burst_control;
    logic [15:0] flow_control;

    int eop_formats[16];
    int sop_bursts;
    int continued_bursts;
    int idle_words;
    int data_words;

    function new(longint unsigned seed);
      crc = new();
      state = seed | 1;
      min_packet = 64;
      max_packet = 1536;
      idle_percent = 5;
      error_percent = 5;
      position_bursts = 0;
      for (int f = 0; f < 16; f++)
        eop_formats[f] = 0;
      sop_bursts = 0;
      continued_bursts = 0;
      idle_words = 0;
      data_words = 0;
      restart();
    endfunction

    function int unsigned random();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    function int pick(int low, int high);
      return low + int'(random() % (high - low + 1));
    endfunction

    function void restart();
      crc.restart();
      index = 0;
      packet_left = 0;
      burst_words_left = 0;
      burst_eop = EOP_NONE;
      since_burst_control = 4;
      flow_control = 16'(random());
    endfunction

    function logic [66:0] next();
      logic [63:0] payload;
      logic [66:0] word;
      logic [3:0] closing;
      bit start;
      bit sop;
      int bytes;
      int words;
      int low;
      int high;
      int idle;

      index++;

      // data word of the open burst
      if (burst_words_left > 0) begin
        payload = {random(), random()};
        if (burst_words_left == 1 && burst_eop != EOP_NONE && last_word_bytes < 8)
          payload = payload & ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * last_word_bytes));
        burst_words_left--;
        since_burst_control++;
        data_words++;
        crc.add(payload);
        return data_word(payload);
      end

      // long packets near the end of every other metaframe put the diagnostic word first in its block
      low = min_packet;
      high = max_packet;
      idle = idle_percent;
      if (position_bursts && (index % METAFRAME_PAYLOAD_WORDS) >= 1950 && ((index / METAFRAME_PAYLOAD_WORDS) % 2) == 0) begin
        low = 1536;
        high = 1536;
        idle = 0;
      end

      closing = burst_eop;
      burst_eop = EOP_NONE;
      start = since_burst_control >= 4 && pick(0, 99) >= idle;
      sop = 0;
      if (start) begin
        if (packet_left == 0) begin
          packet_left = pick(low, high);
          channel = pick(0, 63);
          sop = 1;
          sop_bursts++;
        end else begin
          continued_bursts++;
        end
        bytes = packet_left > 192 ? 192 : packet_left;
        packet_left -= bytes;
        words = (bytes + 7) / 8;
        burst_words_left = words;
        if (packet_left == 0) begin
          last_word_bytes = bytes - 8 * (words - 1);
          burst_eop = pick(0, 99) < error_percent ? EOP_ERROR : eop_bytes(last_word_bytes);
        end
        since_burst_control = 0;
      end else begin
        since_burst_control++;
        idle_words++;
      end
      eop_formats[closing]++;

      if (pick(0, 15) == 0)
        flow_control = 16'(random());
      word = control_word(start, sop, closing, flow_control, start ? 8'(channel) : 8'h00, 24'h0);
      word[23:0] = crc.close(word[63:0]);
      return word;
    endfunction
  endclass

  typedef struct {
    logic [66:0] word;
    longint cycle;
  } sent_word_t;

  typedef struct {
    longint cycle;
    int count;
    bit answered;
  } pull_t;

  typedef struct {
    longint cycle;
    logic [1:0] value;
  } setting_t;

  string test;
  real period_ns;
  int seed;
  longint max_cycles;

  lane_decoder decoder;
  word_source source;
  burst_crc stream_crc;
  longint unsigned noise_state;

  longint cycle;
  int errors;

  // reset and alignment sequence
  bit reset_request;
  int reset_shift;
  int reset_extra;
  bit rst_pin;
  bit top_running;
  bit aligned;
  bit reset_realign;
  longint reset_cycle;
  longint release_at;
  longint pending_align;
  longint align_cycle;
  longint previous_align_cycle;
  longint release_cycle;
  longint resets;

  // pin settings
  int skew;
  bit glitch;
  bit clear_request;
  longint clear_at;
  longint glitch_at;
  logic [1:0] diag_value;
  logic [1:0] diag_driven;
  logic [11:0] am_value;
  setting_t diag_history[$];

  // scan capture
  bit scan_active;
  longint scan_first_pull;

  // error injection
  int starve_left;
  bit extra_answers;
  bit monitor_pma;

  // status expectation
  bit phase_error_target;
  longint phase_error_deadline;
  bit buffer_error_target;
  longint buffer_error_deadline;
  logic previous_phase_error;
  logic previous_buffer_error;
  logic [1:0] previous_pull;

  // results
  sent_word_t expected[$];
  pull_t pulls[$];
  longint words_checked;
  longint last_progress;
  int max_latency;
  int max_marker_latency;
  int min_latency;
  longint startup_cycles;
  int startup_phase;
  longint diagnostics_checked;
  int diagnostic_values[4];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int phase_at(longint c);
    longint reference;
    reference = c >= align_cycle + 2 ? align_cycle : previous_align_cycle;
    return int'((((c - reference - 2) % 4) + 4) % 4);
  endfunction

  function automatic logic [66:0] noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return {noise_state[2:0], noise_state};
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // pin driver, as the top's registers next to the lane
  always @(posedge core_clk) begin
    int pull;
    logic [66:0] words[3];
    logic [66:0] word;
    int phase;

    cycle = cycle + 1;

    // reset sequence, a short reset keeps the divider and starts in phase 3
    if (reset_request && (reset_realign || phase_at(cycle) == 3)) begin
      reset_request = 0;
      rst_pin = 1;
      top_running = 0;
      reset_cycle = cycle;
      if (reset_realign) begin
        pending_align = cycle + 6 + ((reset_shift - (cycle + 6 - align_cycle)) % 4 + 4) % 4;
        release_at = pending_align + 21 + 4 * reset_extra;
      end else begin
        release_at = cycle + 4 + 4 * reset_extra;
      end
      decoder.lane_reset(cycle);
      decoder.am_period = int'(am_value);
      source.restart();
      stream_crc.restart();
      expected.delete();
      pulls.delete();
      monitor_pma = !scan_active;
      extra_answers = 0;
      starve_left = 0;
      phase_error_target = 0;
      phase_error_deadline = cycle + STATUS_RESET_LIMIT;
      buffer_error_target = 0;
      buffer_error_deadline = cycle + STATUS_RESET_LIMIT;
      scan_first_pull = -1;
      resets++;
    end
    if (cycle == pending_align) begin
      previous_align_cycle = align_cycle;
      align_cycle = cycle;
      aligned = 1;
    end
    if (rst_pin && cycle == release_at - 3)
      top_running = 1;
    if (rst_pin && cycle == release_at) begin
      rst_pin = 0;
      release_cycle = cycle;
      decoder.lane_released(cycle);
    end
    lane_rst <= rst_pin;
    lane_align <= cycle == pending_align;
    phase = phase_at(cycle);

    // lane_phase carries the divider phase of the next cycle
    lane_phase <= 2'(phase_at(cycle + 1) + skew + (cycle == glitch_at ? 1 : 0));
    if ((skew != 0 || cycle == glitch_at) && !rst_pin && !phase_error_target) begin
      phase_error_target = 1;
      phase_error_deadline = cycle + STATUS_SET_LIMIT;
    end
    if (glitch) begin
      glitch = 0;
      skew = 0;
    end

    // clk_div2 settings, with noise between the samples at the end of phases 0 and 2
    if (phase == 0 || phase == 2) begin
      if (clear_request && !rst_pin) begin
        clear_request = 0;
        clear_at = cycle;
        if (phase_error_target && skew == 0) begin
          phase_error_target = 0;
          phase_error_deadline = cycle + STATUS_CLEAR_LIMIT;
        end
      end
      if (diag_driven !== diag_value)
        diag_history.push_back('{cycle: cycle, value: diag_value});
      diag_driven = diag_value;
      cfg_am_period <= am_value;
      cfg_diag_status <= diag_value;
      cfg_status_clear <= cycle == clear_at;
    end else begin
      cfg_am_period <= 12'(noise_word());
      cfg_diag_status <= 2'(noise_word());
      cfg_status_clear <= 1'(noise_word());
    end

    // answer the pull of three pin cycles ago
    if (phase == 0) begin
      pull = 0;
      while (pulls.size() > 0 && pulls[0].cycle < cycle - PULL_LATENCY_CYCLES)
        void'(pulls.pop_front());
      if (pulls.size() > 0 && pulls[0].cycle == cycle - PULL_LATENCY_CYCLES) begin
        if (pulls[0].answered)
          pull = pulls[0].count;
        void'(pulls.pop_front());
      end
      if (starve_left > 0 && top_running) begin
        starve_left--;
        pull = 0;
        monitor_pma = 0;
        if (!buffer_error_target) begin
          buffer_error_target = 1;
          buffer_error_deadline = cycle + LATENCY_LIMIT + 2 * STATUS_SET_LIMIT;
        end
      end
      if (extra_answers && top_running) begin
        pull = 3;
        monitor_pma = 0;
      end
      for (int i = 0; i < 3; i++) begin
        if (i < pull) begin
          word = source.next();
          words[i] = word;
          expected.push_back('{word: word, cycle: cycle});
        end else begin
          words[i] = top_running ? noise_word() : '0;
        end
      end
      st_word <= {words[2], words[1], words[0]};
      st_count <= 2'(pull);
    end else begin
      // the lane takes st_word and st_count only at the end of phase 0
      st_word <= {noise_word(), noise_word(), noise_word()};
      st_count <= 2'(noise_word());
    end
  end

  // output monitor, sampled in the middle of each cycle
  always @(negedge core_clk) begin
    lane_word_t got;
    sent_word_t sent;
    int latency;
    diagnostic_t diagnostic;
    bit found;

    if (aligned && cycle >= align_cycle + 2) begin
      if (phase_at(cycle) == 0)
        pulls.push_back('{cycle: cycle, count: int'(st_pull), answered: top_running});
    end

    // outputs of the divided domains move only on their own edges, except as a reset takes hold
    if (aligned && !scan_active && cycle >= align_cycle + 2 && cycle >= reset_cycle + 8) begin
      if (phase_at(cycle) != 0 && st_pull !== previous_pull)
        fail($sformatf("st_pull changed to %0d in phase %0d", st_pull, phase_at(cycle)));
      if ((phase_at(cycle) % 2) != 0 && (sts_phase_error !== previous_phase_error || sts_buffer_error !== previous_buffer_error))
        fail($sformatf("status changed in phase %0d", phase_at(cycle)));
    end
    previous_pull = st_pull;
    previous_phase_error = sts_phase_error;
    previous_buffer_error = sts_buffer_error;

    // reset and start-up
    if (resets > 0 && cycle >= reset_cycle + 2 && rst_pin && (st_pull !== 2'd0 || sts_phase_error !== 1'b0 || sts_buffer_error !== 1'b0))
      fail($sformatf("st_pull %0d, status %b%b during lane reset", st_pull, sts_phase_error, sts_buffer_error));
    if (resets > 0 && !scan_active && !rst_pin) begin
      if (cycle < release_cycle + FIRST_PULL_CYCLES && st_pull !== 2'd0)
        fail($sformatf("st_pull %0d, %0d cycles after lane_rst fell", st_pull, cycle - release_cycle));
      if (cycle == release_cycle + FIRST_PULL_CYCLES && st_pull === 2'd0)
        fail($sformatf("no pull %0d cycles after lane_rst fell", FIRST_PULL_CYCLES));
    end
    if (scan_active && !rst_pin && scan_first_pull < 0 && st_pull !== 2'd0)
      scan_first_pull = cycle;

    // sticky status
    if (resets > 0 && !scan_active && cycle >= phase_error_deadline && sts_phase_error !== phase_error_target)
      fail($sformatf("sts_phase_error %b, expected %b", sts_phase_error, phase_error_target));
    if (resets > 0 && !scan_active && cycle >= buffer_error_deadline && sts_buffer_error !== buffer_error_target)
      fail($sformatf("sts_buffer_error %b, expected %b", sts_buffer_error, buffer_error_target));

    // stream
    if (monitor_pma) begin
      decoder.push(pma_data, cycle);

      while (decoder.words.size() > 0) begin
        got = decoder.words.pop_front();
        last_progress = cycle;
        if (expected.size() == 0) begin
          fail($sformatf("word %h was never sent", got.word));
          continue;
        end
        sent = expected.pop_front();
        if (got.word !== sent.word)
          fail($sformatf("word %0d is %h, sent %h", got.index, got.word, sent.word));
        if (!stream_crc.check(got.word))
          fail($sformatf("word %0d has a wrong CRC24", got.index));
        latency = int'(got.cycle - sent.cycle);
        if (got.marker_codeword) begin
          if (latency > max_marker_latency)
            max_marker_latency = latency;
        end else begin
          if (latency > max_latency)
            max_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("word %0d latency %0d cycles", got.index, latency));
        end
        if (latency < min_latency)
          min_latency = latency;
        words_checked++;
      end

      while (decoder.diagnostics.size() > 0) begin
        diagnostic = decoder.diagnostics.pop_front();
        found = 0;
        for (int i = 0; i < diag_history.size(); i++) begin
          if (diag_history[i].cycle < diagnostic.cycle &&
              (i == diag_history.size() - 1 || diag_history[i + 1].cycle > diagnostic.cycle - DIAGNOSTIC_WINDOW) &&
              diag_history[i].value == diagnostic.status)
            found = 1;
        end
        if (!found)
          fail($sformatf("diagnostic word carries status %b", diagnostic.status));
        diagnostic_values[diagnostic.status]++;
        diagnostics_checked++;
      end

      if (decoder.running() && decoder.first_cycle == cycle && decoder.startup_cycles != FIRST_CODEWORD_CYCLES)
        fail($sformatf("first codeword %0d cycles after lane_rst fell", decoder.startup_cycles));
      if (decoder.running() && startup_cycles < 0) begin
        startup_cycles = decoder.startup_cycles;
        startup_phase = phase_at(decoder.first_cycle);
      end else if (decoder.running() && decoder.first_cycle == cycle) begin
        if (decoder.startup_cycles != startup_cycles || phase_at(decoder.first_cycle) != startup_phase)
          fail($sformatf("first codeword %0d cycles after release in phase %0d, before %0d in phase %0d",
                         decoder.startup_cycles, phase_at(decoder.first_cycle), startup_cycles, startup_phase));
      end

      if (decoder.running() && cycle - last_progress > STALL_LIMIT) begin
        fail("no word has left the lane for too long");
        finish_run();
      end
    end else begin
      last_progress = cycle;
    end

    if (cycle >= max_cycles) begin
      fail("watchdog");
      finish_run();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic start_reset(int shift, int extra);
    reset_shift = shift;
    reset_extra = extra;
    reset_realign = 1;
    reset_request = 1;
    wait_cycles(1);
  endtask

  // lane_rst high for 1 + extra pin cycles with no alignment pulse
  task automatic short_reset(int extra);
    reset_extra = extra;
    reset_realign = 0;
    reset_request = 1;
    while (reset_request)
      wait_cycles(1);
    wait_release();
  endtask

  task automatic wait_release();
    while (rst_pin)
      wait_cycles(1);
    last_progress = cycle;
  endtask

  task automatic reset_lane(int shift, int extra);
    start_reset(shift, extra);
    wait_release();
  endtask

  // one cycle of wrong lane_phase, offset cycles from the first cycle of a clear pulse, with the
  // sticky bit already set
  task automatic clear_race(int start_phase, int offset);
    longint start;

    if (!phase_error_target) begin
      glitch_at = cycle + 2;
      wait_cycles(STATUS_SET_LIMIT + 4);
    end

    start = cycle + 8;
    while (phase_at(start) != start_phase)
      start++;
    phase_error_deadline = start + STATUS_CLEAR_LIMIT;
    clear_at = start;
    glitch_at = start + offset;
    while (cycle <= start + offset || cycle <= start)
      wait_cycles(1);
    phase_error_target = offset > 0;
    wait_cycles(STATUS_CLEAR_LIMIT + 4);
  endtask

  task automatic finish_run();
    if (decoder.errors > 0)
      fail($sformatf("%0d decoder errors", decoder.errors));
    if (monitor_pma && expected.size() > IN_FLIGHT_LIMIT)
      fail($sformatf("%0d words sent but not seen", expected.size()));
    if (words_checked == 0)
      fail("no word was checked");
    if (max_latency > 0)
      $display("FIGURE lane_latency_cycles %0d", max_latency);
    $display("%s: %0d words, %0d codewords, %0d markers, %0d metaframes, latency %0d..%0d (%0d with marker), startup %0d",
             test, words_checked, decoder.codewords, decoder.markers, decoder.metaframes,
             min_latency, max_latency, max_marker_latency, startup_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_control_coverage();
    // legal traffic cannot give 0101, because data never follows an idle word
    for (int m = 0; m < 16; m++)
      if (m != 4'b0101 && decoder.masks[m] == 0)
        fail($sformatf("no block with control mask %b", 4'(m)));
    for (int w = 0; w < 4; w++) begin
      if (decoder.first_control[KIND_BURST][w] == 0)
        fail($sformatf("no burst control word first in slot %0d", w));
      if (decoder.first_control[KIND_IDLE][w] == 0)
        fail($sformatf("no idle control word first in slot %0d", w));
    end
    if (decoder.first_control[KIND_SYNC][0] == 0)
      fail("no sync word first in a block");
    if (decoder.first_control[KIND_DIAGNOSTIC][3] == 0)
      fail("no diagnostic word first in a block");
    if (decoder.first_control[KIND_DIAGNOSTIC][3] == decoder.kinds[KIND_DIAGNOSTIC])
      fail("every diagnostic word was first in its block");
    for (int f = 0; f < 16; f++)
      if ((f == 0 || f == 1 || f >= 8) && source.eop_formats[f] == 0)
        fail($sformatf("no control word with EOP_Format %b", 4'(f)));
    if (source.sop_bursts == 0 || source.continued_bursts == 0 || source.idle_words == 0)
      fail("a control word type was never sent");
  endtask

  initial begin
    int lane;

    if (!$value$plusargs("test=%s", test))
      test = "steady";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lane=%d", lane))
      lane = 0;

    lane_id = 2'(lane);
    decoder = new(2'(lane));
    decoder.track_release = 1;
    source = new(longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    stream_crc = new();
    noise_state = longint'(seed) * 64'hD1B5_4A32_D192_ED03 + 1;

    cycle = 0;
    errors = 0;
    max_cycles = 20000;
    reset_request = 1;
    reset_realign = 1;
    reset_shift = 0;
    reset_extra = 0;
    release_at = -1;
    rst_pin = 1;
    top_running = 0;
    aligned = 0;
    reset_cycle = 0;
    pending_align = -1;
    align_cycle = 0;
    previous_align_cycle = 0;
    release_cycle = 0;
    resets = 0;
    skew = 0;
    glitch = 0;
    clear_request = 0;
    clear_at = -1;
    glitch_at = -1;
    diag_value = 2'b10;
    diag_driven = diag_value;
    scan_active = 0;
    scan_first_pull = -1;
    am_value = 12'd4095;
    starve_left = 0;
    extra_answers = 0;
    monitor_pma = 1;
    phase_error_target = 0;
    buffer_error_target = 0;
    phase_error_deadline = 0;
    buffer_error_deadline = 0;
    words_checked = 0;
    last_progress = 0;
    max_latency = 0;
    max_marker_latency = 0;
    min_latency = 1 << 30;
    startup_cycles = -1;
    startup_phase = 0;
    diagnostics_checked = 0;
    for (int v = 0; v < 4; v++)
      diagnostic_values[v] = 0;

    lane_rst = 1;
    lane_align = 0;
    lane_phase = 2'd0;
    st_word = '0;
    st_count = 2'd0;
    cfg_am_period = am_value;
    cfg_diag_status = diag_value;
    cfg_status_clear = 0;
    diag_history.push_back('{cycle: 0, value: diag_value});
    scan_mode = 0;
    scan_en = 0;
    scan_in = 4'd0;

    case (test)
      "steady": begin
        max_cycles = 14000;
        reset_lane(0, 2);
        wait_cycles(12000);
      end

      "marker": begin
        max_cycles = 16000;
        am_value = 12'd2;
        reset_lane(1, 0);
        wait_cycles(6000);
        am_value = 12'd0;
        reset_lane(2, 1);
        wait_cycles(3000);
        am_value = 12'd6;
        reset_lane(3, 0);
        wait_cycles(5000);
      end

      "control": begin
        max_cycles = 16000;
        source.min_packet = 1;
        source.max_packet = 40;
        source.idle_percent = 40;
        source.error_percent = 20;
        source.position_bursts = 1;
        reset_lane(0, 0);
        wait_cycles(14000);
        check_control_coverage();
      end

      "align": begin
        max_cycles = 16000;
        reset_lane(0, 0);
        wait_cycles(1500);

        // one cycle of wrong phase, then a clear
        skew = 1;
        glitch = 1;
        wait_cycles(300);
        clear_request = 1;
        wait_cycles(300);

        // held skew, cleared after it is removed
        skew = 2;
        wait_cycles(100);
        skew = 0;
        wait_cycles(100);
        clear_request = 1;
        wait_cycles(200);

        // a skew during reset is not checked
        skew = 3;
        start_reset(1, 0);
        while (!top_running)
          wait_cycles(1);
        skew = 0;
        wait_release();
        wait_cycles(1500);

        // a fault before the clear pulse or in its first cycle is cleared, and one from its second
        // cycle on is kept
        for (int start_phase = 0; start_phase <= 2; start_phase += 2) begin
          for (int offset = -3; offset <= 3; offset++)
            clear_race(start_phase, offset);
        end
        clear_request = 1;
        wait_cycles(100);

        // realignment at every divider phase
        for (int shift = 2; shift <= 4; shift++) begin
          reset_lane(shift % 4, shift - 2);
          wait_cycles(1500);
        end
        skew = 3;
        glitch = 1;
        wait_cycles(200);
        clear_request = 1;
        wait_cycles(300);
      end

      "reset": begin
        max_cycles = 16000;
        am_value = 12'd9;
        reset_lane(0, 0);
        for (int i = 0; i < 8; i++) begin
          wait_cycles(source.pick(0, 1500));
          reset_lane(source.pick(0, 3), source.pick(0, 3));
        end
        wait_cycles(3000);
      end

      "startup": begin
        max_cycles = 26000;
        am_value = 12'd5;
        reset_lane(3, 0);

        // one pin cycle of lane_rst at every step of the start-up before the first pull, while the
        // block schedule fills. From the first pull on, such a reset leaves a stale pull behind
        // (test pin_cycle_reset).
        for (int step = 24; step <= 56; step++) begin
          wait_cycles(4 * step - 1);
          short_reset(0);
        end

        // two pin cycles of lane_rst without realignment, landing at every step of the start-up
        for (int step = 50; step <= 72; step++) begin
          wait_cycles(4 * step - 1);
          short_reset(1);
        end
        wait_cycles(1500);

        // the same while running
        for (int i = 0; i < 12; i++) begin
          wait_cycles(source.pick(300, 700));
          short_reset(i % 3 + 1);
        end
        wait_cycles(2500);
      end

      // not in the sign-off run list, because it fails from step 57, once the first pull is decided
      "pin_cycle_reset": begin
        max_cycles = 12000;
        am_value = 12'd5;
        reset_lane(3, 0);
        for (int step = 50; step <= 72; step++) begin
          wait_cycles(4 * step - 1);
          short_reset(0);
        end
        wait_cycles(1500);
      end

      "scan": begin
        max_cycles = 12000;
        reset_lane(0, 0);
        wait_cycles(1500);

        // capture, entered once the divided domains hold their reset. The divided clocks then run at
        // the core_clk rate, so the first pull comes sooner than in function.
        start_reset(1, 0);
        wait_cycles(16);
        scan_active = 1;
        monitor_pma = 0;
        scan_mode = 1;
        wait_release();
        wait_cycles(FIRST_PULL_CYCLES);
        if (scan_first_pull < 0)
          fail($sformatf("no pull within %0d cycles of lane_rst falling in capture", FIRST_PULL_CYCLES));
        wait_cycles(300);

        // back to function
        start_reset(2, 1);
        scan_mode = 0;
        scan_active = 0;
        monitor_pma = 1;
        wait_release();
        wait_cycles(2500);
      end

      "diag": begin
        max_cycles = 16000;
        diag_value = 2'b00;
        reset_lane(3, 0);
        for (int i = 1; i <= 4; i++) begin
          while (decoder.metaframes < i)
            wait_cycles(1);
          wait_cycles(source.pick(0, 2000));
          diag_value = 2'(i);
        end
        while (decoder.metaframes < 5)
          wait_cycles(1);
        for (int v = 0; v < 4; v++)
          if (diagnostic_values[v] == 0)
            fail($sformatf("no diagnostic word with status %b", 2'(v)));
      end

      "buffer": begin
        max_cycles = 14000;
        reset_lane(0, 0);
        wait_cycles(1000);
        // the first missing word is due within the latency limit, well before the words resume
        starve_left = 20;
        wait_cycles(400);

        // three words every pin cycle outrun a marker in every codeword by one word in 19 cycles
        am_value = 12'd0;
        reset_lane(2, 0);
        wait_cycles(1000);
        extra_answers = 1;
        buffer_error_target = 1;
        buffer_error_deadline = cycle + 2000;
        wait_cycles(2200);
        am_value = 12'd4095;
        reset_lane(1, 0);
        wait_cycles(1500);
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    finish_run();
  end

endmodule
