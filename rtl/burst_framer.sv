module burst_framer #(
  parameter int CHANNELS = 32,
  parameter int DEPTH = 7
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [767:0]                read_beat,
  input  logic                        fetch_valid,
  input  logic [5:0]                  fetch_side,
  input  logic [$clog2(CHANNELS)-1:0] fetch_chan,
  input  logic [15:0]                 cl_fc_status,
  input  logic [1:0]                  shown,
  input  logic [1:0]                  wanted,
  output logic                        room,
  output logic                        fire,
  output logic [$clog2(DEPTH-3)-1:0]  base,
  output logic [1:0]                  keep,
  output logic [65:0]                 rows [16],
  output logic                        event_packet,
  output logic                        event_errored
);

  localparam int FILL_WIDTH = $clog2(DEPTH + 1);
  localparam logic [23:0] PRESET = 24'hFFFFFF;
  localparam logic [1:0] DATA = 2'b01;
  localparam logic [1:0] CONTROL = 2'b10;

  typedef struct packed {
    logic first;
    logic more;
    logic sop;
    logic eop;
    logic err;
    logic partial;
  } side_t;

  side_t       entry;
  logic        entry_valid;
  logic        entry_held;
  logic [6:0]  empty;
  logic [3:0]  count;
  logic [3:0]  format;
  logic [63:0] payload [12];
  logic [23:0] entry_crc;

  logic [FILL_WIDTH-1:0] fill;
  logic [1:0]  part;
  logic        open;
  logic [23:0] open_state;
  logic [3:0]  open_format;
  logic [15:0] fc;
  logic [1:0]  pending_packets;
  logic [1:0]  pending_errored;

  logic [FILL_WIDTH-1:0] remain;
  logic [4:0]  entry_total;
  logic        take;
  logic        idle_fill;
  logic        control;
  logic [3:0]  words;
  logic [4:0]  used;
  logic [4:0]  total;
  logic [4:0]  extra;
  logic        closing;
  logic [2:0]  offset;
  logic [4:0]  data_end;
  logic [4:0]  idle_start;
  logic [4:0]  idle_end;

  logic [3:0]  prior_format;
  logic [3:0]  closing_format;
  logic [23:0] closing_state;
  logic [63:0] fc_field;
  logic [63:0] burst_fields;
  logic [63:0] closing_fields;
  logic [63:0] idle_fields;
  logic [23:0] fc_crc;
  logic [23:0] burst_crc;
  logic [23:0] closing_crc;
  logic [23:0] idle_crc;
  logic [65:0] burst_word;
  logic [65:0] closing_word;
  logic [65:0] idle_word;

  logic [4:0]  data_select [16];
  logic [15:0] data_slot;
  logic [15:0] burst_slot;
  logic [15:0] closing_slot;
  logic [15:0] idle_slot;
  logic [1:0]  ended;
  logic [1:0]  errored;
  logic [2:0]  packets_sum;
  logic [2:0]  errored_sum;

  // The entry waits at the memory output until it is taken. An entry is
  // taken once the queue has room for four rows, the most it can add, so the
  // decision and the next read do not wait for the entry's word count.
  assign entry = fetch_side;

  always_ff @(posedge clk) begin
    if (rst)
      entry_held <= 1'b0;
    else
      entry_held <= entry_valid && !take;
  end

  assign entry_valid = fetch_valid || entry_held;

  assign room = !entry_valid || take;

  // entry fields
  // A partial entry carries its empty-byte count in its last byte.
  always_comb begin
    empty = entry.partial ? read_beat[6:0] : 7'd0;
    count = 4'd12 - empty[6:3];
    if (!entry.eop)
      format = 4'b0000;
    else if (entry.err)
      format = 4'b0001;
    else
      format = {1'b1, 3'd0 - empty[2:0]};
    for (int j = 0; j < 12; j++)
      payload[j] = read_beat[767-64*j -: 64];
    if (entry.partial)
      payload[11][7:0] = 8'h00;
  end

  // burst crc up to the end of this entry
  burst_crc24 #(.WORDS(12)) u_entry_crc (
    .data      ({payload[0], payload[1], payload[2], payload[3], payload[4], payload[5],
                 payload[6], payload[7], payload[8], payload[9], payload[10], payload[11]}),
    .state     (entry.first ? PRESET : open_state),
    .trailing  (empty[6:3]),
    .remainder (entry_crc)
  );

  // what this cycle adds to the word queue
  always_comb begin
    remain = fill - FILL_WIDTH'(shown);
    entry_total = fired_words(remain, part, wanted, entry.first, entry.more, count);
    take = entry_valid && 32'(remain) <= DEPTH - 4;
    idle_fill = !entry_valid && remain < FILL_WIDTH'(wanted);
    fire = take || idle_fill;
    control = take && entry.first;
    words = take ? count : 4'd0;
    used = 5'(part) + 5'(control) + 5'(words);
    if (take)
      total = entry_total;
    else if (idle_fill)
      total = 5'(wanted - 2'(remain)) * 5'd4;
    else
      total = 5'(part);
    extra = total - used;
    closing = extra != 5'd0 && (take ? !entry.more : open);
    offset = 3'(part) + 3'(control);
    data_end = 5'(offset) + 5'(words);
    idle_start = data_end + 5'(closing);
    idle_end = data_end + extra;
  end

  // control words
  always_comb begin
    prior_format = open ? open_format : 4'b0000;
    closing_format = take ? format : open_format;
    closing_state = take ? entry_crc : open_state;
    fc_field = {8'h00, fc, 40'h0};
    burst_fields = {1'b1, 1'b1, entry.sop, prior_format, 1'b1, 16'h0000, 8'(fetch_chan), 32'h0};
    closing_fields = {1'b1, 1'b0, 1'b0, closing_format, 1'b1, 56'h0};
    idle_fields = {1'b1, 1'b0, 1'b0, 4'b0000, 1'b1, 56'h0};
  end

  // the flow-control field is the same in every control word
  burst_crc24 u_fc_crc (
    .data      (fc_field),
    .state     (24'h000000),
    .trailing  (4'd0),
    .remainder (fc_crc)
  );

  burst_crc24 u_burst_crc (
    .data      (burst_fields),
    .state     (open_state),
    .trailing  (4'd0),
    .remainder (burst_crc)
  );

  burst_crc24 u_closing_crc (
    .data      (closing_fields),
    .state     (closing_state),
    .trailing  (4'd0),
    .remainder (closing_crc)
  );

  burst_crc24 u_idle_crc (
    .data      (idle_fields),
    .state     (PRESET),
    .trailing  (4'd0),
    .remainder (idle_crc)
  );

  always_comb begin
    burst_word = {CONTROL, burst_fields[63:24] | fc_field[63:24], ~(burst_crc ^ fc_crc)};
    closing_word = {CONTROL, closing_fields[63:24] | fc_field[63:24], ~(closing_crc ^ fc_crc)};
    idle_word = {CONTROL, idle_fields[63:24] | fc_field[63:24], ~(idle_crc ^ fc_crc)};
  end

  // word slots of this cycle
  // Data words beyond the entry count are zero, so each slot merges its
  // choices with a plain or.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int o = 0; o < 5; o++)
        data_select[p][o] = take && 32'(offset) == o && p >= o && p - o < 12;
      data_slot[p] = 5'(p) >= 5'(offset) && 5'(p) < data_end;
      burst_slot[p] = control && 5'(p) == 5'(part);
      closing_slot[p] = closing && 5'(p) == data_end;
      idle_slot[p] = 5'(p) >= idle_start && 5'(p) < idle_end;
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      rows[p] = '0;
      for (int o = 0; o < 5; o++)
        rows[p][63:0] = rows[p][63:0] | ({64{data_select[p][o]}} & payload[index(p - o)]);
      rows[p][65:64] = data_slot[p] ? DATA : 2'b00;
      rows[p] = rows[p]
        | ({66{burst_slot[p]}} & burst_word)
        | ({66{closing_slot[p]}} & closing_word)
        | ({66{idle_slot[p]}} & idle_word);
    end
  end

  assign base = $bits(base)'(remain);
  assign keep = part;

  // queue and burst state
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      part <= 2'd0;
      open <= 1'b0;
      open_state <= PRESET;
      open_format <= 4'b0000;
    end else begin
      fill <= fire ? remain + FILL_WIDTH'(total[4:2]) : remain;
      if (fire) begin
        part <= total[1:0];
        if (closing) begin
          open <= 1'b0;
          open_state <= PRESET;
          open_format <= 4'b0000;
        end else if (take) begin
          open <= 1'b1;
          open_state <= entry_crc;
          open_format <= format;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fc <= cl_fc_status;
  end

  // Two packets can end in one cycle, so the events queue up.
  always_comb begin
    ended = 2'(control && open && open_format != 4'b0000) + 2'(closing && closing_format != 4'b0000);
    errored = 2'(control && open && open_format == 4'b0001) + 2'(closing && closing_format == 4'b0001);
    packets_sum = 3'(pending_packets) + 3'(ended);
    errored_sum = 3'(pending_errored) + 3'(errored);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_packets <= 2'd0;
      pending_errored <= 2'd0;
      event_packet <= 1'b0;
      event_errored <= 1'b0;
    end else begin
      pending_packets <= 2'(packets_sum - 3'(packets_sum != 3'd0));
      pending_errored <= 2'(errored_sum - 3'(errored_sum != 3'd0));
      event_packet <= packets_sum != 3'd0;
      event_errored <= errored_sum != 3'd0;
    end
  end

  // words an entry adds, with idle words for a short burst or a shortfall
  function automatic logic [4:0] fired_words(input logic [FILL_WIDTH-1:0] rows_left, input logic [1:0] words_left,
                                             input logic [1:0] rows_wanted, input logic first,
                                             input logic more, input logic [3:0] entry_words);
    int taken;
    int needed;
    int padded;
    taken = 32'(words_left) + 32'(first) + 32'(entry_words);
    needed = 4 * 32'(rows_wanted) - 4 * 32'(rows_left);
    padded = first && !more && entry_words < 4'd4 ? taken + 4 - 32'(entry_words) : taken;
    if (needed > padded)
      padded = needed;
    return 5'(padded);
  endfunction

  function automatic int index(input int position);
    return (position >= 0 && position < 12) ? position : 0;
  endfunction

endmodule
