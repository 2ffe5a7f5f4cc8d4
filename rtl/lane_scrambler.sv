module lane_scrambler (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   lane_id,
  input  logic         advance,
  input  logic         half_block,
  output logic [255:0] keystream,
  output logic [57:0]  state
);

  logic [313:0] sequence_bits;

  // x^58 + x^39 + 1, keystream bit n is sequence bit n + 58
  always_comb begin
    for (int m = 0; m < 58; m++) begin
      sequence_bits[m] = state[57 - m];
    end
    for (int m = 58; m < 314; m++) begin
      sequence_bits[m] = sequence_bits[m - 58] ^ sequence_bits[m - 39];
    end
    for (int n = 0; n < 256; n++) begin
      keystream[255 - n] = sequence_bits[58 + n];
    end
  end

  // the state after n bits is the last 58 keystream bits
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 58'h3FF_FFFF_FFFF_FFFF ^ {lane_id, 56'h0};
    end else if (advance) begin
      state <= half_block ? keystream[185:128] : keystream[57:0];
    end
  end

endmodule
