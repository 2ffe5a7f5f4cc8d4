module lane_ports (
  input  logic        clk,
  input  logic [1:0]  phase,
  input  logic        lane_reset,
  input  logic        align,
  input  logic [1:0]  phase_skew,
  input  logic [11:0] am_period,
  input  logic [1:0]  diag_status,
  input  logic        status_clear,
  output logic        lane_rst,
  output logic        lane_align,
  output logic [1:0]  lane_phase,
  output logic [11:0] cfg_am_period,
  output logic [1:0]  cfg_diag_status,
  output logic        cfg_status_clear,
  input  logic        sts_phase_error,
  input  logic        sts_buffer_error,
  input  logic [1:0]  st_pull,
  output logic        phase_error,
  output logic        buffer_error,
  output logic [1:0]  pull
);

  // core rate pins
  always_ff @(posedge clk) begin
    lane_rst <= lane_reset;
    lane_align <= align;
    lane_phase <= phase + 2'd2 + phase_skew;
  end

  // clk_div2 rate pins, changed at the start of phases 0 and 2
  always_ff @(posedge clk) begin
    if (phase[0]) begin
      cfg_am_period <= am_period;
      cfg_diag_status <= diag_status;
      cfg_status_clear <= status_clear;
    end
  end

  // lane outputs
  // sampled on the edge into phase 1 or 3, between the edge where the lane changes them and the
  // edge where a divided clock takes them. A divided register that sampled the lane pin directly
  // would see it one cycle early in zero delay simulation.
  always_ff @(posedge clk) begin
    if (!phase[0]) begin
      phase_error <= sts_phase_error;
      buffer_error <= sts_buffer_error;
      pull <= st_pull;
    end
  end

endmodule
