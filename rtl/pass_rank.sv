module pass_rank (
  input  logic          clk,
  input  logic          pass_rst_n,
  input  logic          scan_mode,
  input  logic [1055:0] pass_in,
  output logic [1055:0] pass_out
);

  logic          valid_reset_n;
  logic [1054:0] data;
  logic          valid;

  reset_sync u_pass_reset (
    .clk(clk),
    .async_reset_n(pass_rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(valid_reset_n)
  );

  always_ff @(posedge clk) begin
    data <= pass_in[1054:0];
  end

  always_ff @(posedge clk or negedge valid_reset_n) begin
    if (!valid_reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= pass_in[1055];
    end
  end

  assign pass_out = {valid, data};

endmodule
