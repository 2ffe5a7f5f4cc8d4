module metaframe_crc32 (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         restart,
  input  logic [255:0] data,
  output logic [31:0]  check
);

  localparam logic [31:0] POLYNOMIAL = 32'h1EDC_6F41;

  // each remainder bit after 256 data bits as a mask over {remainder, data},
  // found by running the shift register on masks, row i in bits 288i + 287:288i
  function automatic logic [32*288-1:0] update_matrix();
    logic [287:0] masks [32];
    logic [287:0] feedback;
    logic [32*288-1:0] rows;
    for (int i = 0; i < 32; i++) begin
      masks[i] = 288'(1) << (256 + i);
    end
    for (int d = 255; d >= 0; d--) begin
      feedback = masks[31] ^ (288'(1) << d);
      for (int i = 31; i > 0; i--) begin
        masks[i] = masks[i - 1] ^ (POLYNOMIAL[i] ? feedback : 288'(0));
      end
      masks[0] = POLYNOMIAL[0] ? feedback : 288'(0);
    end
    for (int i = 0; i < 32; i++) begin
      rows[288 * i +: 288] = masks[i];
    end
    return rows;
  endfunction

  localparam logic [32*288-1:0] UPDATE = update_matrix();

  logic [31:0] remainder;
  logic [31:0] start;
  logic [31:0] next;

  assign start = restart ? 32'hFFFF_FFFF : remainder;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next[i] = ^({start, data} & UPDATE[288 * i +: 288]);
    end
  end

  assign check = ~next;

  always_ff @(posedge clk) begin
    if (rst) begin
      remainder <= 32'hFFFF_FFFF;
    end else if (advance) begin
      remainder <= next;
    end
  end

endmodule
