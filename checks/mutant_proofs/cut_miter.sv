module transcoder_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         block_valid,
  input  logic [255:0] payload,
  input  logic [3:0]   control,
  input  logic [1:0]   hole [4],
  input  logic         pop
);
  logic [256:0] head_gold, head_gate;
  logic fault_gold, fault_gate;
  transcoder u_gold (.clk, .rst, .block_valid, .payload, .control, .hole, .pop, .head(head_gold), .fault(fault_gold));
  transcoder_mutant u_gate (.clk, .rst, .block_valid, .payload, .control, .hole, .pop, .head(head_gate), .fault(fault_gate));
  always_comb begin
    assert (head_gold == head_gate);
    assert (fault_gold == fault_gate);
  end
endmodule
