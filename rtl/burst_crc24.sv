module burst_crc24 #(
  parameter int WORDS = 1
) (
  input  logic [64*WORDS-1:0] data,
  input  logic [23:0]         state,
  input  logic [3:0]          trailing,
  output logic [23:0]         remainder
);

  localparam int WIDTH = 64 * WORDS;
  localparam logic [23:0] POLY = 24'h328B63;

  function automatic logic [23:0] times_x(input logic [23:0] value);
    return {value[22:0], 1'b0} ^ (value[23] ? POLY : 24'h0);
  endfunction

  function automatic logic [23:0] over_x(input logic [23:0] value);
    return {value[0], value[23:1] ^ (value[0] ? POLY[23:1] : 23'h0)};
  endfunction

  // Row i, at bits WIDTH*i and up, holds the data bits that feed remainder
  // bit i.
  function automatic logic [24*WIDTH-1:0] data_rows();
    logic [24*WIDTH-1:0] rows;
    logic [23:0] column;
    column = POLY;
    for (int j = 0; j < WIDTH; j++) begin
      for (int i = 0; i < 24; i++)
        rows[WIDTH*i + j] = column[i];
      column = times_x(column);
    end
    return rows;
  endfunction

  // rows for x^-64, x^-128, x^-256 and x^-512, 576 bits each
  function automatic logic [4*576-1:0] back_rows();
    logic [4*576-1:0] rows;
    logic [23:0] column;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 24; j++) begin
        column = 24'(1) << j;
        for (int n = 0; n < (64 << b); n++)
          column = over_x(column);
        for (int i = 0; i < 24; i++)
          rows[576*b + 24*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [24*WIDTH-1:0] DATA_ROWS = data_rows();
  localparam logic [4*576-1:0] BACK_ROWS = back_rows();

  logic [WIDTH-1:0] message;
  logic [23:0]      folded;

  // The register state enters as the first 24 message bits, which is the
  // same as starting the register from that state.
  always_comb begin
    message = data ^ {state, {(WIDTH-24){1'b0}}};
    for (int i = 0; i < 24; i++)
      folded[i] = ^(message & DATA_ROWS[WIDTH*i +: WIDTH]);
  end

  // remove trailing zero words
  always_comb begin
    remainder = folded;
    if (WORDS > 1) begin
      for (int b = 0; b < 4; b++) begin
        logic [23:0] stage;
        stage = remainder;
        if (trailing[b]) begin
          for (int i = 0; i < 24; i++)
            remainder[i] = ^(stage & BACK_ROWS[576*b + 24*i +: 24]);
        end
      end
    end
  end

endmodule
