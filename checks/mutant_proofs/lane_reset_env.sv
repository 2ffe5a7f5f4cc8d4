module lane_reset_env #(
  parameter bit SCAN = 1'b0,
  parameter int MIN_RESET = 8,
  parameter bit PULSE_CHECK = 1'b1
) (
  input  logic         core_clk,
  input  logic         lane_rst,
  input  logic         lane_align,
  input  logic [1:0]   lane_phase,
  input  logic [200:0] st_word,
  input  logic [1:0]   st_count,
  input  logic [11:0]  am_period,
  input  logic [2:0]   words_needed
);
  logic        clk_div2;
  logic        clk_div4;
  logic [1:0]  phase;
  logic        rst_core;
  logic        rst_div2;
  logic        rst_div4;
  logic        phase_mismatch;
  logic [1:0]  st_pull;
  logic        words_ready;
  logic [64:0] words [4];
  logic        block_due;
  logic        framer_start;
  logic        fault;
  logic [3:0]  reset_cycles;
  logic [3:0]  align_age;
  logic [1:0]  reset_edges;
  logic        framer_in_reset;

  lane_clocking u_clocking (
    .core_clk, .scan_mode(SCAN), .lane_rst, .lane_align, .lane_phase, .clk_div2, .clk_div4, .phase,
    .rst_core, .rst_div2, .rst_div4, .phase_mismatch);

  lane_input u_input (
    .core_clk, .clk_div4, .phase, .rst_core, .rst_div4, .st_word, .st_count, .st_pull, .am_period,
    .words_needed, .words_ready, .words, .block_due, .framer_start, .fault);

  // lane_rst pin pulses and alignment as the top gives them
  always_ff @(posedge core_clk) begin
    reset_cycles <= !lane_rst ? 4'd0 : (reset_cycles == 4'd15 ? reset_cycles : reset_cycles + 4'd1);
    align_age <= lane_align ? 4'd0 : (align_age == 4'd15 ? align_age : align_age + 4'd1);
  end

  always_comb begin
    if (reset_cycles != 4'd0 && int'(reset_cycles) < MIN_RESET) assume (lane_rst);
    if (lane_align) assume (lane_rst);
    if (int'(align_age) < MIN_RESET) assume (lane_rst);
  end

  // divided resets as their own domains see them
  always_ff @(posedge clk_div4) begin
    reset_edges <= !rst_div4 ? 2'd0 : (reset_edges == 2'd3 ? reset_edges : reset_edges + 2'd1);
  end

  always_ff @(posedge clk_div2) begin
    framer_in_reset <= rst_div2;
  end

  always_comb begin
    if (PULSE_CHECK) assert (reset_edges != 2'd1 || rst_div4);
    assert (!(framer_in_reset && !rst_div2 && framer_start));
  end
endmodule
