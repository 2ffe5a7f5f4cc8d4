module burst_scheduler #(
  parameter int CHANNELS = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [CHANNELS-1:0]         cl_xoff,
  input  logic                        write_entry,
  input  logic [$clog2(CHANNELS)-1:0] write_chan,
  input  logic [CHANNELS*(128/CHANNELS)-1:0][3:0] side,
  input  logic                        room,
  output logic                        read,
  output logic [6:0]                  read_row,
  output logic                        fetch_valid,
  output logic [5:0]                  fetch_side,
  output logic [$clog2(CHANNELS)-1:0] fetch_chan,
  output logic                        cl_credit_valid,
  output logic [$clog2(CHANNELS)-1:0] cl_credit_chan
);

  localparam int CHAN_WIDTH = $clog2(CHANNELS);
  localparam int ENTRIES = 128 / CHANNELS;
  localparam int SLOT_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  // entry sideband bits
  localparam int SOP = 3;
  localparam int EOP = 2;
  localparam int MARK = 1;

  logic [CHANNELS-1:0] xoff;

  logic [COUNT_WIDTH-1:0] queued [CHANNELS];
  logic [SLOT_WIDTH-1:0]  head [CHANNELS];
  logic [CHANNELS-1:0]    last;

  logic                  second_pending;
  logic [6:0]            second_row;
  logic [CHAN_WIDTH-1:0] second_chan;
  logic [3:0]            second_side;

  logic                  credit_stage;
  logic [CHAN_WIDTH-1:0] credit_stage_chan;

  logic [3:0]            head_side [CHANNELS];
  logic [3:0]            next_side [CHANNELS];
  logic [CHANNELS-1:0]   drop;
  logic [CHANNELS-1:0]   eligible;
  logic [CHANNELS-1:0]   later;
  logic [CHANNELS-1:0]   after;
  logic [CHANNELS-1:0]   grant;
  logic [CHANNELS-1:0]   taken;
  logic [CHANNELS-1:0]   added;

  logic                  found;
  logic [CHAN_WIDTH-1:0] pick;
  logic [SLOT_WIDTH-1:0] pick_slot;
  logic [3:0]            pick_side;
  logic [3:0]            pick_next;
  logic                  pick_drop;
  logic                  pair;
  logic                  issue_first;
  logic                  issue_second;

  function automatic logic [SLOT_WIDTH-1:0] step(input logic [SLOT_WIDTH-1:0] slot, input int count);
    int sum;
    sum = 32'(slot) + count;
    if (sum >= ENTRIES)
      sum = sum - ENTRIES;
    return SLOT_WIDTH'(sum);
  endfunction

  // bit i is set when any of bits 0 to i is set
  function automatic logic [CHANNELS-1:0] spread(input logic [CHANNELS-1:0] value);
    logic [CHANNELS-1:0] result;
    result = value;
    for (int shift = 1; shift < CHANNELS; shift = shift * 2)
      result = result | (result << shift);
    return result;
  endfunction

  function automatic logic [6:0] row_of(input logic [CHAN_WIDTH-1:0] chan, input logic [SLOT_WIDTH-1:0] slot);
    return 7'(32'(chan) * ENTRIES + 32'(slot));
  endfunction

  always_ff @(posedge clk) begin
    xoff <= cl_xoff;
  end

  // head entry and the one after it, per channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_side[c] = side[c*ENTRIES];
      next_side[c] = side[c*ENTRIES + 1];
      for (int s = 1; s < ENTRIES; s++) begin
        if (32'(head[c]) == s) begin
          head_side[c] = side[c*ENTRIES + s];
          next_side[c] = side[c*ENTRIES + (s + 1) % ENTRIES];
        end
      end
    end
  end

  // A channel is ready with two entries, an end of packet or a drop entry.
  // Drop entries leave even under xoff.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      drop[c] = !head_side[c][EOP] && head_side[c][MARK];
      eligible[c] = queued[c] != '0
        && (drop[c] || (!xoff[c] && (head_side[c][EOP] || queued[c] > COUNT_WIDTH'(1))));
    end
  end

  // round robin after the last grant
  always_comb begin
    later = spread(last) << 1;
    after = eligible & later;
    if (after != '0)
      grant = after & ~(spread(after) << 1);
    else
      grant = eligible & ~(spread(eligible) << 1);
    found = eligible != '0;
  end

  // burst of one or two entries
  always_comb begin
    pick = '0;
    pick_slot = '0;
    pick_side = '0;
    pick_next = '0;
    pick_drop = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        pick = pick | CHAN_WIDTH'(c);
        pick_slot = pick_slot | head[c];
        pick_side = pick_side | head_side[c];
        pick_next = pick_next | next_side[c];
        pick_drop = pick_drop | drop[c];
      end
    end
    pair = !pick_side[EOP] && !pick_drop && !pick_next[SOP];
    issue_second = second_pending && room;
    issue_first = !second_pending && found && (pick_drop || room);
    read = issue_second || (issue_first && !pick_drop);
    read_row = second_pending ? second_row : row_of(pick, pick_slot);
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      taken[c] = issue_first && grant[c];
      added[c] = write_entry && write_chan == CHAN_WIDTH'(c);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        queued[c] <= '0;
        head[c] <= '0;
      end else begin
        if (taken[c]) begin
          queued[c] <= queued[c] + COUNT_WIDTH'(added[c]) - (pair ? COUNT_WIDTH'(2) : COUNT_WIDTH'(1));
          head[c] <= step(head[c], pair ? 2 : 1);
        end else if (added[c]) begin
          queued[c] <= queued[c] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '0;
      second_pending <= 1'b0;
    end else if (issue_first) begin
      last <= grant;
      second_pending <= pair;
    end else if (issue_second) begin
      second_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_first) begin
      second_row <= row_of(pick, step(pick_slot, 1));
      second_chan <= pick;
      second_side <= pick_next;
    end
  end

  // entry to the framer: first, more, sop, eop, err, partial
  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      if (second_pending) begin
        fetch_side <= {1'b0, 1'b0, second_side};
        fetch_chan <= second_chan;
      end else begin
        fetch_side <= {1'b1, pair, pick_side};
        fetch_chan <= pick;
      end
    end
  end

  // credit after the read data is captured
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      credit_stage <= 1'b0;
      cl_credit_valid <= 1'b0;
    end else begin
      credit_stage <= issue_first || issue_second;
      cl_credit_valid <= credit_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stage_chan <= '0;
      cl_credit_chan <= '0;
    end else begin
      if (issue_first || issue_second)
        credit_stage_chan <= second_pending ? second_chan : pick;
      if (credit_stage)
        cl_credit_chan <= credit_stage_chan;
    end
  end

endmodule
