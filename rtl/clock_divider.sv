module clock_divider (
  input  logic       clk,
  input  logic       load,
  output logic [1:0] phase_out,
  output logic       clk_div2,
  output logic       clk_div4
);

  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       div2_q;
  logic       div4_q;

  // no reset: the divider is unknown until the first alignment load
  always_comb begin
    if (load) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    div2_q <= ~phase_next[0];
    div4_q <= ~phase_next[1];
  end

  assign phase_out = phase;

  clock_buffer u_div2_buf (
    .in(div2_q),
    .out(clk_div2)
  );

  clock_buffer u_div4_buf (
    .in(div4_q),
    .out(clk_div4)
  );

endmodule
