`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int FLOPS = 1;

  // every segment outlasts the longest chain the level can hold
  localparam int SEGMENT = FLOPS + 8;
  localparam int CYCLES = 4 * SEGMENT;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  int passed = 0;
  int failed = 0;
  int length_sum = 0;

  scan_shift_dut dut (
    .clock(clock),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  task automatic report(input bit ok, input string text);
    $display("%s  %s", ok ? "pass" : "FAIL", text);
    if (ok)
      passed++;
    else
      failed++;
  endtask

  // patterns
  // zeros flush the chains, then come a walking one, alternating bits and a random sequence that differs
  // from chain to chain, so that two crossed chains cannot pass
  task automatic make_patterns;
    logic [31:0] state [CHAINS];
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h2545_f491 + 32'h9e37_79b9 * (c + 1);
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        case (t / SEGMENT)
          0: sent[t][c] = 1'b0;
          1: sent[t][c] = t == SEGMENT;
          2: sent[t][c] = t[0];
          default: sent[t][c] = state[c][0];
        endcase
      end
    end
  endtask

  // shift
  // scan_out is sampled before each rising edge, so a chain of n flops gives back bit t at sample t + n
  task automatic shift;
    for (int t = 0; t < CYCLES; t++) begin
      chain_in = sent[t];
      #5;
      seen[t] = chain_out;
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end
  endtask

  // one chain
  // the length is the first arrival of the walking one, and the value left by the flush gives the polarity,
  // because SDFH has only QN and every flop inverts
  task automatic check_chain(input int c);
    logic rest;
    int   length;
    int   errors;
    int   first_error;
    rest = seen[SEGMENT - 1][c];
    if (rest !== 1'b0 && rest !== 1'b1) begin
      report(0, $sformatf("chain %0d: scan_out[%0d] is %b after %0d flush cycles", c, c, rest, SEGMENT));
      return;
    end

    length = -1;
    for (int d = 0; d < SEGMENT && length < 0; d++)
      if (seen[SEGMENT + d][c] !== rest)
        length = d;
    if (length < 0) begin
      report(0, $sformatf("chain %0d: the walking one never reached scan_out[%0d] in %0d cycles", c, c, SEGMENT));
      return;
    end

    errors = 0;
    first_error = 0;
    for (int t = SEGMENT; t < CYCLES; t++)
      if (seen[t][c] !== (sent[t - length][c] ^ rest)) begin
        if (errors == 0)
          first_error = t;
        errors++;
      end
    if (errors > 0) begin
      report(0, $sformatf("chain %0d: %0d of %0d bits differ at a length of %0d, the first %0d cycles after the walking one",
                          c, errors, CYCLES - SEGMENT, length, first_error - SEGMENT));
      return;
    end

    length_sum += length;
    if (rest)
      report(1, $sformatf("chain %0d: %0d flops, scan_out inverted", c, length));
    else
      report(1, $sformatf("chain %0d: %0d flops, scan_out not inverted", c, length));
  endtask

  initial begin
    make_patterns();
    shift();
    for (int c = 0; c < CHAINS; c++)
      check_chain(c);
    if (failed == 0)
      report(length_sum == FLOPS, $sformatf("chains hold %0d of the %0d scan flops", length_sum, FLOPS));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
