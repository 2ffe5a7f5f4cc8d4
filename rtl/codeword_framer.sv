module codeword_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   lane_id,
  input  logic         start,
  input  logic         block_due,
  input  logic [256:0] block,
  output logic [99:0]  stream_word
);

  localparam int PERIOD = 272;
  localparam int BUFFER_BITS = 480;
  localparam int GAP_ITEM = 20;
  localparam logic [63:0] MARKER_BASE = 64'hC168_21F4_3E97_DE0B;

  // the 52 encoder words of codeword q end 0, 10, 20, ... symbols before symbol
  // 544q + 514, and each is loaded two cycles before its last symbol reaches
  // the bottom of the buffer
  function automatic logic [44:0] encode_starts();
    logic [44:0] starts;
    for (int q = 0; q < 5; q++) begin
      starts[9 * q +: 9] = 9'(((544 * q + 4) / 10 - 2 + PERIOD) % PERIOD);
    end
    return starts;
  endfunction

  function automatic logic [19:0] encode_aligns();
    logic [19:0] aligns;
    for (int q = 0; q < 5; q++) begin
      aligns[4 * q +: 4] = 4'((544 * q + 4) % 10);
    end
    return aligns;
  endfunction

  // tables rather than calls in the logic: verilator's line coverage miscounts
  // these functions when they are called from always_comb loops
  localparam logic [44:0] ENCODE_START = encode_starts();
  localparam logic [19:0] ENCODE_ALIGN = encode_aligns();

  function automatic logic [256:0] marker_block(logic [1:0] lane);
    logic [256:0] bits;
    logic [63:0]  word;
    bits = '0;
    for (int k = 0; k < 4; k++) begin
      word = MARKER_BASE ^ {16{lane, 2'(k)}};
      for (int m = 0; m < 64; m++) begin
        bits[1 + 64*k + m] = word[63 - m];
      end
    end
    return bits;
  endfunction

  logic [BUFFER_BITS-1:0] buffer;
  logic [BUFFER_BITS-1:0] next_buffer;
  logic [8:0]   offset;
  logic [8:0]   lowered;
  logic [4:0]   item;
  logic [8:0]   position;
  logic         running;
  logic         start_seen;
  logic         append;
  logic         gap;
  logic [256:0] slot_bits;
  logic [355:0] placed;
  logic [8:0]   next_position;
  logic [4:0]   encode_select;
  logic         encode_valid;
  logic         encode_first;
  logic [99:0]  encode_window;
  logic [99:0]  encode_data;
  logic         encode_data_valid;
  logic         encode_data_first;
  logic [299:0] parity;
  logic [299:0] parity_sent;
  logic [4:0]   fresh;
  logic [4:0]   next_fresh;
  logic [399:0] parity_placed;
  logic [1:0]   lane_id_q;

  always_ff @(posedge clk) begin
    lane_id_q <= lane_id;
  end

  // start pulse, seen in both halves of its clk_div4 cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  // the buffer holds offset + 180 bits, the next item goes in when fewer than 180 remain
  assign lowered = offset - 9'd100;
  assign append = offset < 9'd100;
  assign gap = item == 5'(GAP_ITEM);
  assign slot_bits = block_due ? block : marker_block(lane_id_q);
  assign placed = {99'h0, slot_bits} << offset[6:0];

  // the parity words after the first one wait in the gap left for them
  always_comb begin
    next_buffer = {100'h0, buffer[BUFFER_BITS-1:100]};
    if (append && !gap) begin
      next_buffer[435:80] = next_buffer[435:80] | placed;
    end
    next_buffer[299:0] = next_buffer[299:0] | parity_placed[399:100];
  end

  assign next_position = (position == 9'(PERIOD - 1)) ? 9'd0 : position + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= 9'd0;
      offset <= 9'd0;
      item <= 5'd0;
    end else if (!running) begin
      // begin two words before the first codeword, with 200 gap bits buffered and its marker due
      if (start && start_seen) begin
        running <= 1'b1;
        position <= 9'(PERIOD - 2);
        offset <= 9'd20;
        item <= 5'd0;
      end
    end else begin
      position <= next_position;
      if (append) begin
        offset <= lowered + (gap ? 9'd300 : 9'd257);
        item <= gap ? 5'd0 : item + 5'd1;
      end else begin
        offset <= lowered;
      end
    end
  end

  // the buffer is cleared for as long as the framer is stopped
  always_ff @(posedge clk) begin
    if (running) begin
      buffer <= next_buffer;
    end else begin
      buffer <= '0;
    end
  end

  // encoder feed, aligned to the end of each message
  always_comb begin
    encode_select = 5'd0;
    encode_valid = 1'b0;
    encode_first = 1'b0;
    for (int q = 0; q < 5; q++) begin
      if (((int'(position) - int'(ENCODE_START[9 * q +: 9]) + PERIOD) % PERIOD) < 52) begin
        encode_select[q] = 1'b1;
        encode_valid = running;
        encode_first = running && position == ENCODE_START[9 * q +: 9];
      end
    end
  end

  always_comb begin
    encode_window = '0;
    for (int q = 0; q < 5; q++) begin
      if (encode_select[q]) begin
        encode_window = next_buffer[10 * ENCODE_ALIGN[4 * q +: 4] +: 100];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      encode_data_valid <= 1'b0;
      encode_data_first <= 1'b0;
    end else begin
      encode_data_valid <= encode_valid;
      encode_data_first <= encode_first;
    end
  end

  // symbol s of the stream goes to in_data[99 - 10s -: 10], and the six parity
  // symbols of the previous codeword that open a message are cleared
  always_ff @(posedge clk) begin
    for (int s = 0; s < 10; s++) begin
      encode_data[10 * (9 - s) +: 10] <= (encode_first && s < 6) ? 10'h0 : encode_window[10 * s +: 10];
    end
  end

  rs_encoder u_encoder (
    .clk(clk),
    .rst(rst),
    .in_valid(encode_data_valid),
    .in_first(encode_data_first),
    .in_data(encode_data),
    .parity(parity)
  );

  // parity in send order, c_29 first
  always_comb begin
    for (int k = 0; k < 30; k++) begin
      parity_sent[10 * k +: 10] = parity[10 * (29 - k) +: 10];
    end
  end

  // the parity is complete two cycles after the last encoder word is loaded
  always_comb begin
    for (int q = 0; q < 5; q++) begin
      next_fresh[q] = running && int'(next_position) == (int'(ENCODE_START[9 * q +: 9]) + 53) % PERIOD;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 5'd0;
    end else begin
      fresh <= next_fresh;
    end
  end

  always_comb begin
    parity_placed = '0;
    for (int q = 0; q < 5; q++) begin
      if (fresh[q]) begin
        parity_placed = {100'h0, parity_sent} << (10 * ENCODE_ALIGN[4 * q +: 4]);
      end
    end
  end

  // registered so that the step to core_clk in the PMA gearbox is a plain transfer
  always_ff @(posedge clk) begin
    stream_word <= buffer[99:0] | parity_placed[99:0];
  end

endmodule
