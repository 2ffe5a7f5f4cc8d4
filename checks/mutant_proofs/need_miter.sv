module need_miter #(
  parameter int FRONT = 15
) (
  input  logic         clk,
  input  logic [1:0]   phase,
  input  logic         rst_core,
  input  logic         rst_div4,
  input  logic [200:0] st_word,
  input  logic [1:0]   st_count,
  input  logic [11:0]  am_period,
  input  logic [2:0]   words_needed
);
  logic [1:0]  pull_gold, pull_gate;
  logic        ready_gold, ready_gate;
  logic [64:0] words_gold [4];
  logic [64:0] words_gate [4];
  logic        due_gold, due_gate, start_gold, start_gate, fault_gold, fault_gate;
  logic [3:0]  since;

  lane_input u_gold (
    .core_clk(clk), .clk_div4(clk), .phase, .rst_core, .rst_div4, .st_word, .st_count, .st_pull(pull_gold),
    .am_period, .words_needed, .words_ready(ready_gold), .words(words_gold), .block_due(due_gold),
    .framer_start(start_gold), .fault(fault_gold));

  lane_input_mutant u_gate (
    .core_clk(clk), .clk_div4(clk), .phase, .rst_core, .rst_div4, .st_word, .st_count, .st_pull(pull_gate),
    .am_period, .words_needed, .words_ready(ready_gate), .words(words_gate), .block_due(due_gate),
    .framer_start(start_gate), .fault(fault_gate));

  // edges since the last reset edge
  always_ff @(posedge clk) begin
    since <= rst_div4 ? 4'd0 : (since == 4'd15 ? since : since + 4'd1);
  end

  always_comb begin
    assert (pull_gold == pull_gate);
    assert (ready_gold == ready_gate);
    assert (due_gold == due_gate);
    assert (start_gold == start_gate);
    assert (fault_gold == fault_gate);
    for (int k = 0; k < 4; k++) assert (words_gold[k] == words_gate[k]);

    // the stale stage moves down one stage an edge and loses 3 at each, over an empty kind line
    for (int j = 0; j < 63; j++) begin
      assert (u_gold.kind_line[j] == u_gate.kind_line[j]);
      if (since <= 4'd5 && j <= 62 - int'(since)) assert (u_gold.kind_line[j] == 2'd0);
    end
    for (int i = 0; i < 28; i++) begin
      if (since >= 4'd5 || i != FRONT - int'(since)) assert (u_gold.need[i] == u_gate.need[i]);
    end
    if (since < 4'd5 && FRONT >= int'(since)) begin
      assert (u_gold.need[FRONT - int'(since)] == 4'd0);
      assert (int'(u_gate.need[FRONT - int'(since)]) <= 15 - 3 * int'(since));
    end

    // the rest of the state
    assert (u_gold.stock == u_gate.stock);
    assert (u_gold.pull_q == u_gate.pull_q);
    assert (u_gold.startup == u_gate.startup);
    assert (u_gold.position == u_gate.position);
    assert (u_gold.slot_index == u_gate.slot_index);
    assert (u_gold.codeword == u_gate.codeword);
    assert (u_gold.metaframe_block == u_gate.metaframe_block);
    assert (u_gold.am_period_q == u_gate.am_period_q);
    assert (u_gold.left_count == u_gate.left_count);
    assert (u_gold.in_count == u_gate.in_count);
    assert (u_gold.pin_count == u_gate.pin_count);
    for (int k = 0; k < 4; k++) assert (u_gold.left_words[k] == u_gate.left_words[k]);
    for (int k = 0; k < 3; k++) begin
      assert (u_gold.in_words[k] == u_gate.in_words[k]);
      assert (u_gold.pin_words[k] == u_gate.pin_words[k]);
    end
  end
endmodule
