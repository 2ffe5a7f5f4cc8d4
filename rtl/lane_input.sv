module lane_input (
  input  logic             core_clk,
  input  logic             clk_div4,
  input  logic [1:0]       phase,
  input  logic             rst_core,
  input  logic             rst_div4,
  input  logic [200:0]     st_word,
  input  logic [1:0]       st_count,
  output logic [1:0]       st_pull,
  input  logic [11:0]      am_period,
  input  logic [2:0]       words_needed,
  output logic             words_ready,
  output logic [64:0]      words [4],
  output logic             block_due,
  output logic             framer_start,
  output logic             fault
);

  // pull lookahead in clk_div4 cycles, above the 26-cycle stretch in which the
  // codeword framer needs more than three words a cycle
  localparam int HORIZON = 28;

  // a pull decided in cycle t puts its words on st_word in t + 5, in time for
  // the block that the codeword framer takes in t + 7
  localparam int TAP_DEADLINE = 7;
  localparam int LINE_LENGTH = TAP_DEADLINE + 2 * HORIZON;
  localparam int START_CYCLE = LINE_LENGTH - 1;

  localparam int PERIOD_CYCLES = 136;
  localparam int SLOTS_PER_CODEWORD = 20;
  localparam int METAFRAME_BLOCKS = 512;

  localparam int LEFT_DEPTH = 4;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam logic [1:0] KIND_FULL = 2'd3;

  // the codeword framer appends the block starting at bit x of the 27,200-bit
  // period in clk_div2 cycle floor((x - 180) / 100)
  function automatic logic [PERIOD_CYCLES-1:0] slot_pattern();
    logic [PERIOD_CYCLES-1:0] pattern;
    int start_bit;
    int cycle;
    pattern = '0;
    for (int codeword = 0; codeword < 5; codeword++) begin
      for (int slot = 0; slot < SLOTS_PER_CODEWORD; slot++) begin
        start_bit = 5440 * codeword + 257 * slot;
        cycle = ((start_bit - 180 + 27200) / 100) % 272;
        pattern[cycle / 2] = 1'b1;
      end
    end
    return pattern;
  endfunction

  localparam logic [PERIOD_CYCLES-1:0] SLOT_PATTERN = slot_pattern();

  function automatic logic [2:0] words_of(logic [1:0] kind);
    case (kind)
      KIND_FIRST: return 3'd1;
      KIND_LAST: return 3'd3;
      KIND_FULL: return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [3:0] carry(logic [3:0] need);
    return (need > 4'd3) ? need - 4'd3 : 4'd0;
  endfunction

  logic [65:0]              pin_words [3];
  logic [1:0]               pin_count;
  logic [65:0]              in_words [3];
  logic [1:0]               in_count;
  logic [11:0]              am_period_q;
  logic [64:0]              left_words [LEFT_DEPTH];
  logic [2:0]               left_count;
  logic [64:0]              incoming [3];
  logic [64:0]              next_left [LEFT_DEPTH];
  logic [3:0]               available;
  logic [2:0]               used;
  logic [3:0]               remaining;

  logic [7:0]               position;
  logic [4:0]               slot_index;
  logic [11:0]              codeword;
  logic [8:0]               metaframe_block;
  logic                     slot_now;
  logic [1:0]               new_kind;
  logic [1:0]               kind_line [LINE_LENGTH];
  logic [3:0]               need [HORIZON];
  logic [3:0]               stock;
  logic [3:0]               shortfall;
  logic [1:0]               pull;
  logic [1:0]               pull_q;
  logic [6:0]               startup;
  logic                     pull_fault;
  logic                     stock_fault;
  logic                     left_fault;

  // boundary registers
  always_ff @(posedge core_clk) begin
    if (phase == 2'd0) begin
      for (int k = 0; k < 3; k++) begin
        pin_words[k] <= st_word[67*k +: 66];
      end
      pin_count <= st_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      st_pull <= 2'd0;
    end else if (phase == 2'd3) begin
      st_pull <= pull_q;
    end
  end

  always_ff @(posedge clk_div4) begin
    for (int k = 0; k < 3; k++) begin
      in_words[k] <= pin_words[k];
    end
    in_count <= pin_count;
    am_period_q <= am_period;
  end

  // words in stream order, the leftover words ahead of this cycle's arrivals
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      incoming[j] = {in_words[j][65:64] == 2'b10, in_words[j][63:0]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      words[k] = '0;
      if (k < int'(left_count)) begin
        words[k] = left_words[k];
      end
      for (int j = 0; j < 3; j++) begin
        if (k == j + int'(left_count)) begin
          words[k] = incoming[j];
        end
      end
    end
  end

  assign available = {1'b0, left_count} + (rst_div4 ? 4'd0 : {2'd0, in_count});
  assign words_ready = !rst_div4 && (available >= {1'b0, words_needed});
  assign used = words_ready ? words_needed : 3'd0;
  assign remaining = available - {1'b0, used};
  assign left_fault = remaining > 4'(LEFT_DEPTH);

  always_comb begin
    for (int i = 0; i < LEFT_DEPTH; i++) begin
      next_left[i] = '0;
      for (int m = 0; m < LEFT_DEPTH; m++) begin
        if (m == i + int'(used) && m < int'(left_count)) begin
          next_left[i] = left_words[m];
        end
      end
      for (int j = 0; j < 3; j++) begin
        if (j + int'(left_count) == i + int'(used)) begin
          next_left[i] = incoming[j];
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      left_count <= 3'd0;
    end else begin
      left_count <= left_fault ? 3'(LEFT_DEPTH) : remaining[2:0];
    end
  end

  always_ff @(posedge clk_div4) begin
    for (int i = 0; i < LEFT_DEPTH; i++) begin
      left_words[i] <= next_left[i];
    end
  end

  // block slot schedule, run ahead of the codeword framer
  assign slot_now = SLOT_PATTERN[position];

  always_comb begin
    if (!slot_now || (slot_index == 5'd0 && codeword == 12'd0)) begin
      new_kind = KIND_NONE;
    end else if (metaframe_block == 9'd0) begin
      new_kind = KIND_FIRST;
    end else if (metaframe_block == 9'(METAFRAME_BLOCKS - 1)) begin
      new_kind = KIND_LAST;
    end else begin
      new_kind = KIND_FULL;
    end
  end

  // the first slot seen after reset is the marker of the first codeword
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      position <= 8'(PERIOD_CYCLES - 1);
      slot_index <= 5'd0;
      codeword <= 12'd0;
      metaframe_block <= 9'd0;
    end else begin
      position <= (position == 8'(PERIOD_CYCLES - 1)) ? 8'd0 : position + 8'd1;
      if (slot_now) begin
        slot_index <= (slot_index == 5'(SLOTS_PER_CODEWORD - 1)) ? 5'd0 : slot_index + 5'd1;
      end
      if (slot_now && slot_index == 5'd0) begin
        codeword <= (codeword >= am_period_q) ? 12'd0 : codeword + 12'd1;
      end
      if (new_kind != KIND_NONE) begin
        metaframe_block <= metaframe_block + 9'd1;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      for (int k = 0; k < LINE_LENGTH; k++) begin
        kind_line[k] <= KIND_NONE;
      end
    end else begin
      for (int k = 0; k < LINE_LENGTH - 1; k++) begin
        kind_line[k] <= kind_line[k + 1];
      end
      kind_line[LINE_LENGTH - 1] <= new_kind;
    end
  end

  assign block_due = kind_line[0] != KIND_NONE;

  // words needed ahead of each deadline, summed backwards over the horizon,
  // with stage i at deadline t + 5 + 2i so that it needs only the last value
  // of stage i + 1
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      for (int i = 0; i < HORIZON; i++) begin
        need[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < HORIZON - 1; i++) begin
        need[i] <= {1'b0, words_of(kind_line[TAP_DEADLINE + 2*i + 1])} + carry(need[i + 1]);
      end
      need[HORIZON - 1] <= {1'b0, words_of(kind_line[TAP_DEADLINE + 2*HORIZON - 1])};
    end
  end

  // pull decision
  assign shortfall = (need[0] > stock) ? need[0] - stock : 4'd0;
  assign pull = shortfall[1:0];
  assign pull_fault = shortfall > 4'd3;
  assign stock_fault = ({2'b0, stock} + {4'd0, pull}) < {3'd0, words_of(kind_line[TAP_DEADLINE])};

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      stock <= 4'd0;
      pull_q <= 2'd0;
    end else begin
      stock <= stock + {2'd0, pull} - {1'b0, words_of(kind_line[TAP_DEADLINE])};
      pull_q <= pull;
    end
  end

  // codeword framer start, one cycle ahead of the first slot reaching the tap
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      startup <= 7'd0;
    end else if (startup != 7'(START_CYCLE + 1)) begin
      startup <= startup + 7'd1;
    end
  end

  assign framer_start = startup == 7'(START_CYCLE);

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      fault <= 1'b0;
    end else begin
      fault <= left_fault || pull_fault || stock_fault;
    end
  end

endmodule
