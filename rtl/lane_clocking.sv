module lane_clocking (
  input  logic       core_clk,
  input  logic       scan_mode,
  input  logic       lane_rst,
  input  logic       lane_align,
  input  logic [1:0] lane_phase,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase,
  output logic       rst_core,
  output logic       rst_div2,
  output logic       rst_div4,
  output logic       phase_mismatch
);

  logic       align_q;
  logic [1:0] lane_phase_q;
  logic       divider_div2;
  logic       divider_div4;
  logic       divided_rst;

  // boundary registers
  always_ff @(posedge core_clk) begin
    rst_core <= lane_rst;
    align_q <= lane_align;
    lane_phase_q <= lane_phase;
  end

  clock_divider u_divider (
    .clk(core_clk),
    .load(align_q),
    .phase_out(phase),
    .clk_div2(divider_div2),
    .clk_div4(divider_div4)
  );

  // scan bypass
  clock_mux u_div2_mux (
    .a(divider_div2),
    .b(core_clk),
    .select(scan_mode),
    .out(clk_div2)
  );

  clock_mux u_div4_mux (
    .a(divider_div4),
    .b(core_clk),
    .select(scan_mode),
    .out(clk_div4)
  );

  // the registered lane_rst changes on a phase 0 edge, where the divided reset
  // registers sample, so they take a copy made at the end of phase 0
  always_ff @(posedge core_clk) begin
    if (phase == 2'd0) begin
      divided_rst <= rst_core;
    end
  end

  always_ff @(posedge clk_div2) begin
    rst_div2 <= divided_rst;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4 <= divided_rst;
  end

  // phase check
  assign phase_mismatch = !rst_core && (lane_phase_q != phase);

endmodule
