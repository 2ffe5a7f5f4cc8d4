module lane_control (
  input  logic        core_clk,
  input  logic        phase_odd,
  input  logic        rst_core,
  input  logic [1:0]  lane_id,
  input  logic [11:0] cfg_am_period,
  input  logic [1:0]  cfg_diag_status,
  input  logic        cfg_status_clear,
  input  logic        phase_mismatch,
  input  logic        buffer_fault,
  output logic [1:0]  lane_id_q,
  output logic [11:0] am_period_q,
  output logic [1:0]  diag_status_q,
  output logic        sts_phase_error,
  output logic        sts_buffer_error
);

  logic status_clear_q;
  logic phase_error;
  logic buffer_error;

  always_ff @(posedge core_clk) begin
    lane_id_q <= lane_id;
  end

  // clk_div2 pins, sampled at the end of phases 0 and 2
  always_ff @(posedge core_clk) begin
    if (!phase_odd) begin
      am_period_q <= cfg_am_period;
      diag_status_q <= cfg_diag_status;
      status_clear_q <= cfg_status_clear;
    end
  end

  // sticky status, a fault in the clearing cycle keeps its bit set
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      phase_error <= 1'b0;
      buffer_error <= 1'b0;
    end else begin
      phase_error <= phase_mismatch || (phase_error && !status_clear_q);
      buffer_error <= buffer_fault || (buffer_error && !status_clear_q);
    end
  end

  // status pins, changed at the start of phases 0 and 2
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      sts_phase_error <= 1'b0;
      sts_buffer_error <= 1'b0;
    end else if (phase_odd) begin
      sts_phase_error <= phase_error;
      sts_buffer_error <= buffer_error;
    end
  end

endmodule
