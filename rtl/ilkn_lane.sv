module ilkn_lane (
  input  logic         core_clk,
  input  logic         lane_rst,
  input  logic         lane_align,
  input  logic [1:0]   lane_phase,
  input  logic [1:0]   lane_id,
  input  logic [200:0] st_word,
  input  logic [1:0]   st_count,
  output logic [1:0]   st_pull,
  input  logic [11:0]  cfg_am_period,
  input  logic [1:0]   cfg_diag_status,
  input  logic         cfg_status_clear,
  output logic         sts_phase_error,
  output logic         sts_buffer_error,
  output logic [49:0]  pma_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic             clk_div2;
  logic             clk_div4;
  logic [1:0]       phase;
  logic             rst_core;
  logic             rst_div2;
  logic             rst_div4;
  logic             phase_mismatch;
  logic [1:0]       lane_id_q;
  logic [11:0]      am_period_q;
  logic [1:0]       diag_status_q;
  logic [2:0]       words_needed;
  logic             words_ready;
  logic [64:0]      words [4];
  logic             block_due;
  logic             framer_start;
  logic             input_fault;
  logic             block_valid;
  logic [255:0]     payload;
  logic [3:0]       control;
  logic [1:0]       hole [4];
  logic [256:0]     block;
  logic             queue_fault;
  logic             buffer_fault;
  logic [99:0]      stream_word;

  lane_clocking u_clocking (
    .core_clk(core_clk),
    .scan_mode(scan_mode),
    .lane_rst(lane_rst),
    .lane_align(lane_align),
    .lane_phase(lane_phase),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .phase(phase),
    .rst_core(rst_core),
    .rst_div2(rst_div2),
    .rst_div4(rst_div4),
    .phase_mismatch(phase_mismatch)
  );

  lane_control u_control (
    .core_clk(core_clk),
    .phase_odd(phase[0]),
    .rst_core(rst_core),
    .lane_id(lane_id),
    .cfg_am_period(cfg_am_period),
    .cfg_diag_status(cfg_diag_status),
    .cfg_status_clear(cfg_status_clear),
    .phase_mismatch(phase_mismatch),
    .buffer_fault(buffer_fault),
    .lane_id_q(lane_id_q),
    .am_period_q(am_period_q),
    .diag_status_q(diag_status_q),
    .sts_phase_error(sts_phase_error),
    .sts_buffer_error(sts_buffer_error)
  );

  lane_input u_input (
    .core_clk(core_clk),
    .clk_div4(clk_div4),
    .phase(phase),
    .rst_core(rst_core),
    .rst_div4(rst_div4),
    .st_word(st_word),
    .st_count(st_count),
    .st_pull(st_pull),
    .am_period(am_period_q),
    .words_needed(words_needed),
    .words_ready(words_ready),
    .words(words),
    .block_due(block_due),
    .framer_start(framer_start),
    .fault(input_fault)
  );

  framing_layer u_framing (
    .clk(clk_div4),
    .rst(rst_div4),
    .lane_id(lane_id_q),
    .diag_status(diag_status_q),
    .words_ready(words_ready),
    .words(words),
    .words_needed(words_needed),
    .block_valid(block_valid),
    .payload(payload),
    .control(control),
    .hole(hole)
  );

  transcoder u_transcoder (
    .clk(clk_div4),
    .rst(rst_div4),
    .block_valid(block_valid),
    .payload(payload),
    .control(control),
    .hole(hole),
    .pop(block_due),
    .head(block),
    .fault(queue_fault)
  );

  assign buffer_fault = input_fault || queue_fault;

  codeword_framer u_framer (
    .clk(clk_div2),
    .rst(rst_div2),
    .lane_id(lane_id_q),
    .start(framer_start),
    .block_due(block_due),
    .block(block),
    .stream_word(stream_word)
  );

  pma_gearbox u_gearbox (
    .core_clk(core_clk),
    .rst_core(rst_core),
    .phase_odd(phase[0]),
    .stream_word(stream_word),
    .pma_data(pma_data)
  );

  assign scan_out = 4'd0;

endmodule
