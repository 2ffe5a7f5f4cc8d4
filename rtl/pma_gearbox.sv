module pma_gearbox (
  input  logic        core_clk,
  input  logic        rst_core,
  input  logic        phase_odd,
  input  logic [99:0] stream_word,
  output logic [49:0] pma_data
);

  // the low half leaves in the cycle after a clk_div2 edge, the high half in the next
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      pma_data <= '0;
    end else if (phase_odd) begin
      pma_data <= stream_word[99:50];
    end else begin
      pma_data <= stream_word[49:0];
    end
  end

endmodule
