module transcoder (
  input  logic            clk,
  input  logic            rst,
  input  logic            block_valid,
  input  logic [255:0]    payload,
  input  logic [3:0]      control,
  input  logic [1:0]      hole [4],
  input  logic            pop,
  output logic [256:0]    head,
  output logic            fault
);

  localparam logic [1:0] HOLE_BURST = 2'd0;
  localparam logic [1:0] HOLE_DIAG = 2'd1;

  logic [255:0] sent;
  logic [1:0]   first_control;
  logic [7:0]   cut;
  logic [251:0] squeezed;
  logic [256:0] block;
  logic [256:0] queue [2];
  logic [1:0]   count;
  logic [1:0]   kept;
  logic         underflow;
  logic         overflow;

  // payload bits in send order
  always_comb begin
    for (int n = 0; n < 256; n++) begin
      sent[n] = payload[255 - n];
    end
  end

  always_comb begin
    first_control = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (control[j]) begin
        first_control = 2'(j);
      end
    end
  end

  // four known bits of the first control word are left out (bits 27:24, 37:34 or 3:0)
  always_comb begin
    case (hole[first_control])
      HOLE_BURST: cut = {first_control, 6'd36};
      HOLE_DIAG: cut = {first_control, 6'd26};
      default: cut = {first_control, 6'd60};
    endcase
  end

  always_comb begin
    for (int n = 0; n < 252; n++) begin
      squeezed[n] = (n < int'(cut)) ? sent[n] : sent[n + 4];
    end
  end

  assign block = (control == 4'd0) ? {sent, 1'b1} : {squeezed, control, 1'b0};

  // two-block queue ahead of the codeword framer
  assign underflow = pop && count == 2'd0;
  assign kept = (pop && !underflow) ? count - 2'd1 : count;
  assign overflow = block_valid && kept == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= (block_valid && !overflow) ? kept + 2'd1 : kept;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (block_valid && kept == 2'd0) begin
      queue[0] <= block;
    end
    if (block_valid && kept == 2'd1) begin
      queue[1] <= block;
    end
  end

  assign head = queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fault <= 1'b0;
    end else begin
      fault <= underflow || overflow;
    end
  end

endmodule
