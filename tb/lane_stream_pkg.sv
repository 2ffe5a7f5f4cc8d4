package lane_stream_pkg;

  localparam int PMA_BITS = 50;
  localparam int SYMBOL_BITS = 10;
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int PARITY_SYMBOLS = 30;
  localparam int CODEWORD_BITS = CODEWORD_SYMBOLS * SYMBOL_BITS;
  localparam int BLOCK_BITS = 257;
  localparam int BLOCKS_PER_CODEWORD = 20;
  localparam int METAFRAME_WORDS = 2048;
  localparam int METAFRAME_PAYLOAD_WORDS = 2044;
  localparam int PERIOD_CYCLES = 544;

  localparam logic [1:0] FRAMING_DATA = 2'b01;
  localparam logic [1:0] FRAMING_CONTROL = 2'b10;

  localparam logic [63:0] SYNC_PAYLOAD = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_PAYLOAD = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [5:0] SYNC_TYPE = 6'b011110;
  localparam logic [5:0] SCRAMBLER_STATE_TYPE = 6'b001010;
  localparam logic [5:0] SKIP_TYPE = 6'b000111;
  localparam logic [5:0] DIAGNOSTIC_TYPE = 6'b011001;
  localparam logic [63:0] MARKER_PATTERN = 64'hC168_21F4_3E97_DE0B;

  localparam logic [23:0] CRC24_POLYNOMIAL = 24'h328B63;
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'h1EDC6F41;

  localparam logic [3:0] EOP_NONE = 4'b0000;
  localparam logic [3:0] EOP_ERROR = 4'b0001;

  typedef enum int {
    KIND_DATA,
    KIND_BURST,
    KIND_IDLE,
    KIND_SYNC,
    KIND_SCRAMBLER_STATE,
    KIND_SKIP,
    KIND_DIAGNOSTIC,
    KIND_UNKNOWN
  } word_kind_t;

  localparam int KINDS = 8;

  typedef struct {
    logic [66:0] word;
    longint cycle;
    longint index;
    longint codeword;
    bit marker_codeword;
  } lane_word_t;

  typedef struct {
    logic [1:0] status;
    longint cycle;
  } diagnostic_t;

  function automatic logic [23:0] crc24_update(logic [23:0] crc, logic [63:0] data);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[23] ^ data[i];
      crc = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC24_POLYNOMIAL;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [63:0] data);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC32_POLYNOMIAL;
    end
    return crc;
  endfunction

  function automatic logic [57:0] scrambler_seed(logic [1:0] lane_id);
    return 58'h3FF_FFFF_FFFF_FFFF ^ {lane_id, 56'h0};
  endfunction

  function automatic logic [63:0] marker_word(logic [1:0] lane_id, int k);
    logic [1:0] index;
    index = 2'(k);
    return MARKER_PATTERN ^ {16{lane_id, index}};
  endfunction

  function automatic logic [66:0] data_word(logic [63:0] payload);
    return {1'b0, FRAMING_DATA, payload};
  endfunction

  function automatic logic [66:0] control_word(bit burst, bit sop, logic [3:0] eop_format,
                                               logic [15:0] flow_control, logic [7:0] channel,
                                               logic [23:0] crc);
    return {1'b0, FRAMING_CONTROL, 1'b1, burst, sop, eop_format, 1'b1, flow_control, channel, 8'h00, crc};
  endfunction

  function automatic logic [3:0] eop_bytes(int valid_bytes);
    return {1'b1, 3'(valid_bytes % 8)};
  endfunction

  function automatic word_kind_t kind_of(logic [66:0] word);
    if (word[65:64] == FRAMING_DATA)
      return KIND_DATA;
    if (word[65:64] != FRAMING_CONTROL)
      return KIND_UNKNOWN;
    if (word[63])
      return word[62] ? KIND_BURST : KIND_IDLE;
    case (word[63:58])
      SYNC_TYPE: return KIND_SYNC;
      SCRAMBLER_STATE_TYPE: return KIND_SCRAMBLER_STATE;
      SKIP_TYPE: return KIND_SKIP;
      DIAGNOSTIC_TYPE: return KIND_DIAGNOSTIC;
      default: return KIND_UNKNOWN;
    endcase
  endfunction

  class burst_crc;
    logic [23:0] state;

    function new();
      state = '1;
    endfunction

    function void restart();
      state = '1;
    endfunction

    function void add(logic [63:0] payload);
      state = crc24_update(state, payload);
    endfunction

    function logic [23:0] close(logic [63:0] payload);
      logic [23:0] crc;
      crc = ~crc24_update(state, {payload[63:24], 24'h0});
      state = '1;
      return crc;
    endfunction

    function bit check(logic [66:0] word);
      if (word[65:64] == FRAMING_DATA) begin
        add(word[63:0]);
        return 1;
      end
      return close(word[63:0]) == word[23:0];
    endfunction
  endclass

  class lane_decoder;
    string name;
    logic [1:0] lane_id;
    int am_period;
    int settle_cycles;
    bit track_release;
    int max_messages;
    int errors;

    lane_word_t words[$];
    diagnostic_t diagnostics[$];

    longint codewords;
    longint markers;
    longint blocks;
    longint metaframes;
    longint payload_words;
    longint kinds[KINDS];
    longint first_control[KINDS][4];
    longint masks[16];

    longint reset_cycle;
    longint release_cycle;
    longint first_cycle;
    longint startup_cycles;

    typedef enum int {UNSYNCED, WAITING, RUNNING} state_t;

    local state_t state;
    local longint last_cycle;
    local bit codeword_bits[CODEWORD_BITS];
    local int fill;
    local longint codeword_number;
    local longint word_number;
    local longint stream_bit;
    local bit codeword_marker;
    local logic [57:0] scrambler;
    local int position;
    local logic [31:0] crc32;
    local int gf_log[1024];
    local int gf_exp[2048];

    function new(logic [1:0] lane, string label = "");
      int value;
      lane_id = lane;
      name = label == "" ? $sformatf("lane%0d", lane) : label;
      am_period = 4095;
      settle_cycles = 2;
      track_release = 0;
      max_messages = 10;
      errors = 0;
      codewords = 0;
      markers = 0;
      blocks = 0;
      metaframes = 0;
      payload_words = 0;
      for (int k = 0; k < KINDS; k++) begin
        kinds[k] = 0;
        for (int w = 0; w < 4; w++)
          first_control[k][w] = 0;
      end
      for (int m = 0; m < 16; m++)
        masks[m] = 0;
      state = UNSYNCED;
      reset_cycle = -1;
      release_cycle = -1;
      first_cycle = -1;
      startup_cycles = -1;

      // gf(2^10) tables, x^10 + x^3 + 1
      value = 1;
      for (int i = 0; i < 1023; i++) begin
        gf_exp[i] = value;
        gf_exp[i + 1023] = value;
        gf_log[value] = i;
        value = value << 1;
        if ((value & 1024) != 0)
          value = value ^ 'h409;
      end
      gf_exp[2046] = gf_exp[0];
      gf_exp[2047] = gf_exp[1];
      gf_log[0] = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages)
        $display("%s: %s", name, message);
      else if (errors == max_messages + 1)
        $display("%s: further errors not shown", name);
    endfunction

    function void lane_reset(longint cycle);
      state = WAITING;
      reset_cycle = cycle;
      release_cycle = -1;
      first_cycle = -1;
      fill = 0;
      codeword_number = 0;
      word_number = 0;
      stream_bit = 0;
      scrambler = scrambler_seed(lane_id);
      position = 0;
      crc32 = '1;
    endfunction

    function void lane_released(longint cycle);
      release_cycle = cycle;
    endfunction

    function bit running();
      return state == RUNNING;
    endfunction

    function void push(logic [49:0] pma, longint cycle);
      if (state == UNSYNCED)
        return;

      if (state == WAITING) begin
        if (cycle < reset_cycle + settle_cycles)
          return;
        if (pma == '0)
          return;
        if (track_release && release_cycle < 0) begin
          fail($sformatf("pma_data %h in reset, cycle %0d", pma, cycle));
          return;
        end
        state = RUNNING;
        first_cycle = cycle;
        startup_cycles = release_cycle < 0 ? -1 : cycle - release_cycle;
        last_cycle = cycle - 1;
      end

      if (cycle != last_cycle + 1)
        fail($sformatf("cycle %0d follows cycle %0d", cycle, last_cycle));
      last_cycle = cycle;

      for (int i = 0; i < PMA_BITS; i++) begin
        codeword_bits[fill] = pma[i];
        fill++;
        if (fill == CODEWORD_BITS) begin
          decode_codeword();
          fill = 0;
        end
      end
    endfunction

    local function void decode_codeword();
      int symbols[CODEWORD_SYMBOLS];
      int syndrome;
      bit bad;

      for (int s = 0; s < CODEWORD_SYMBOLS; s++) begin
        symbols[s] = 0;
        for (int b = 0; b < SYMBOL_BITS; b++)
          symbols[s] = symbols[s] | (int'(codeword_bits[SYMBOL_BITS * s + b]) << b);
      end

      // syndromes at alpha^0 .. alpha^29, c_543 first
      bad = 0;
      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
        syndrome = 0;
        for (int s = 0; s < CODEWORD_SYMBOLS; s++) begin
          if (syndrome != 0)
            syndrome = gf_exp[gf_log[syndrome] + j];
          syndrome = syndrome ^ symbols[s];
        end
        if (syndrome != 0)
          bad = 1;
      end
      if (bad)
        fail($sformatf("codeword %0d ending in cycle %0d has a nonzero syndrome",
                       codeword_number, last_cycle));

      codeword_marker = (codeword_number % (am_period + 1)) == 0;
      for (int b = 0; b < BLOCKS_PER_CODEWORD; b++) begin
        if (b == 0 && codeword_marker)
          check_marker();
        else
          decode_block(BLOCK_BITS * b);
      end

      codewords++;
      codeword_number++;
      stream_bit += CODEWORD_BITS;
    endfunction

    local function void check_marker();
      logic [63:0] expected;
      bit bad;

      bad = codeword_bits[0] != 1'b0;
      for (int k = 0; k < 4; k++) begin
        expected = marker_word(lane_id, k);
        for (int i = 0; i < 64; i++)
          if (codeword_bits[1 + 64 * k + i] != expected[63 - i])
            bad = 1;
      end
      if (bad)
        fail($sformatf("codeword %0d has no alignment marker", codeword_number));
      markers++;
    endfunction

    local function void decode_block(int start);
      logic [3:0] mask;
      int cursor;
      int first;

      blocks++;
      first = -1;
      if (codeword_bits[start]) begin
        mask = 4'b0000;
        cursor = start + 1;
      end else begin
        for (int w = 0; w < 4; w++)
          mask[w] = codeword_bits[start + 1 + w];
        cursor = start + 5;
        for (int w = 3; w >= 0; w--)
          if (mask[w])
            first = w;
        if (mask == 4'b0000)
          fail($sformatf("codeword %0d block %0d has header 0 and no control word",
                         codeword_number, (start / BLOCK_BITS)));
      end
      masks[mask]++;

      for (int w = 0; w < 4; w++)
        decode_word(mask[w], w == first, w, cursor);

      if (cursor != start + BLOCK_BITS)
        fail($sformatf("codeword %0d block %0d holds %0d bits", codeword_number,
                       (start / BLOCK_BITS), cursor - start));
    endfunction

    local function void decode_word(bit control, bit first, int slot, inout int cursor);
      logic [63:0] key;
      logic [63:0] plain;
      logic [3:0] known;
      logic [66:0] word;
      logic feedback;
      int dropped;

      key = '0;
      if (position >= 2) begin
        for (int i = 63; i >= 0; i--) begin
          feedback = scrambler[57] ^ scrambler[38];
          key[i] = feedback;
          scrambler = {scrambler[56:0], feedback};
        end
      end

      dropped = -1;
      known = '0;
      for (int i = 63; i >= 0; i--) begin
        if (dropped >= 0 && i >= dropped && i < dropped + 4) begin
          plain[i] = known[i - dropped];
        end else begin
          plain[i] = codeword_bits[cursor] ^ key[i];
          cursor++;
        end

        // the type is known once bits 63:58 are in
        if (first && i == 58) begin
          if (plain[63]) begin
            dropped = 24;
            known = 4'h0;
          end else if (plain[63:58] == DIAGNOSTIC_TYPE) begin
            dropped = 34;
            known = 4'h0;
          end else if (plain[63:58] == SYNC_TYPE) begin
            dropped = 0;
            known = SYNC_PAYLOAD[3:0];
          end else if (plain[63:58] == SKIP_TYPE) begin
            dropped = 0;
            known = SKIP_PAYLOAD[3:0];
          end else begin
            fail($sformatf("codeword %0d: type %b cannot lead a block", codeword_number,
                           plain[63:58]));
          end
        end
      end

      word = {1'b0, control ? FRAMING_CONTROL : FRAMING_DATA, plain};
      if (first)
        first_control[kind_of(word)][slot]++;
      take_word(word, stream_bit + cursor - 1);
    endfunction

    local function void take_word(logic [66:0] word, longint last_bit);
      logic [63:0] covered;
      longint cycle;

      covered = word[63:0];
      if (position == 1)
        covered[57:0] = '0;
      if (position == METAFRAME_WORDS - 1)
        covered[31:0] = '0;
      if (position == 0)
        crc32 = '1;
      crc32 = crc32_update(crc32, covered);
      cycle = first_cycle + last_bit / PMA_BITS;
      kinds[kind_of(word)]++;

      if (position == 0) begin
        if (word != {1'b0, FRAMING_CONTROL, SYNC_PAYLOAD})
          fail($sformatf("sync word %h in cycle %0d", word, cycle));
      end else if (position == 1) begin
        if (word != {1'b0, FRAMING_CONTROL, SCRAMBLER_STATE_TYPE, scrambler})
          fail($sformatf("scrambler state word %h in cycle %0d, state %h", word, cycle, scrambler));
      end else if (position == 2) begin
        if (word != {1'b0, FRAMING_CONTROL, SKIP_PAYLOAD})
          fail($sformatf("skip word %h in cycle %0d", word, cycle));
      end else if (position == METAFRAME_WORDS - 1) begin
        if (word[66:34] != {1'b0, FRAMING_CONTROL, DIAGNOSTIC_TYPE, 24'h0})
          fail($sformatf("diagnostic word %h in cycle %0d", word, cycle));
        if (word[31:0] != ~crc32)
          fail($sformatf("metaframe %0d CRC32 %h, expected %h", metaframes, word[31:0], ~crc32));
        diagnostics.push_back('{status: word[33:32], cycle: cycle});
        metaframes++;
      end else begin
        words.push_back('{word: word, cycle: cycle, index: word_number,
                          codeword: codeword_number, marker_codeword: codeword_marker});
        word_number++;
        payload_words++;
      end

      position = (position + 1) % METAFRAME_WORDS;
    endfunction
  endclass

endpackage
