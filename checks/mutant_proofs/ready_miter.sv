module ready_miter (
  input  logic         clk,
  input  logic [1:0]   phase,
  input  logic         rst_core,
  input  logic         rst_div4,
  input  logic [200:0] st_word,
  input  logic [1:0]   st_count,
  input  logic [11:0]  am_period,
  input  logic [1:0]   lane_id,
  input  logic [1:0]   diag_status
);
  logic [1:0]   pull [2];
  logic         ready [2];
  logic [64:0]  words [2][4];
  logic         due [2];
  logic         start [2];
  logic         input_fault [2];
  logic [256:0] head [2];
  logic         queue_fault [2];
  logic [2:0]   needed;
  logic         block_valid;
  logic [255:0] payload;
  logic [3:0]   control;
  logic [1:0]   hole [4];

  lane_input u_gold_input (
    .core_clk(clk), .clk_div4(clk), .phase, .rst_core, .rst_div4, .st_word, .st_count, .st_pull(pull[0]),
    .am_period, .words_needed(needed), .words_ready(ready[0]), .words(words[0]), .block_due(due[0]),
    .framer_start(start[0]), .fault(input_fault[0]));

  lane_input_mutant u_gate_input (
    .core_clk(clk), .clk_div4(clk), .phase, .rst_core, .rst_div4, .st_word, .st_count, .st_pull(pull[1]),
    .am_period, .words_needed(needed), .words_ready(ready[1]), .words(words[1]), .block_due(due[1]),
    .framer_start(start[1]), .fault(input_fault[1]));

  // one framing layer serves both sides: its registers take words_ready only outside reset, where the
  // first assertion below holds both sides equal
  framing_layer u_framing (
    .clk, .rst(rst_div4), .lane_id, .diag_status, .words_ready(ready[0]), .words(words[0]), .words_needed(needed),
    .block_valid, .payload, .control, .hole);

  transcoder u_gold_transcoder (
    .clk, .rst(rst_div4), .block_valid(ready[0]), .payload, .control, .hole, .pop(due[0]), .head(head[0]),
    .fault(queue_fault[0]));

  transcoder u_gate_transcoder (
    .clk, .rst(rst_div4), .block_valid(ready[1]), .payload, .control, .hole, .pop(due[1]), .head(head[1]),
    .fault(queue_fault[1]));

  always_comb begin
    assert (rst_div4 || ready[0] == ready[1]);
    assert (pull[0] == pull[1]);
    assert (due[0] == due[1]);
    assert (start[0] == start[1]);
    assert (input_fault[0] == input_fault[1]);
    assert (queue_fault[0] == queue_fault[1]);

    // the codeword framer takes the head only with block_due, and an empty queue there is a buffer fault
    if (due[0] && u_gold_transcoder.count != 2'd0) assert (head[0] == head[1]);

    // the block loaded in the first reset cycle lands in a place that the reset empties
    assert (u_gold_transcoder.count == u_gate_transcoder.count);
    for (int s = 0; s < 2; s++) begin
      if (s < int'(u_gold_transcoder.count)) assert (u_gold_transcoder.queue[s] == u_gate_transcoder.queue[s]);
    end

    for (int j = 0; j < 63; j++) assert (u_gold_input.kind_line[j] == u_gate_input.kind_line[j]);
    for (int i = 0; i < 28; i++) assert (u_gold_input.need[i] == u_gate_input.need[i]);
    assert (u_gold_input.stock == u_gate_input.stock);
    assert (u_gold_input.pull_q == u_gate_input.pull_q);
    assert (u_gold_input.startup == u_gate_input.startup);
    assert (u_gold_input.position == u_gate_input.position);
    assert (u_gold_input.slot_index == u_gate_input.slot_index);
    assert (u_gold_input.codeword == u_gate_input.codeword);
    assert (u_gold_input.metaframe_block == u_gate_input.metaframe_block);
    assert (u_gold_input.am_period_q == u_gate_input.am_period_q);
    assert (u_gold_input.left_count == u_gate_input.left_count);
    assert (u_gold_input.in_count == u_gate_input.in_count);
    assert (u_gold_input.pin_count == u_gate_input.pin_count);
    for (int k = 0; k < 4; k++) begin
      if (k < int'(u_gold_input.left_count)) assert (u_gold_input.left_words[k] == u_gate_input.left_words[k]);
    end
    for (int k = 0; k < 3; k++) begin
      assert (u_gold_input.in_words[k] == u_gate_input.in_words[k]);
      assert (u_gold_input.pin_words[k] == u_gate_input.pin_words[k]);
    end
  end
endmodule
