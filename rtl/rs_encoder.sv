module rs_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [99:0]  in_data,
  output logic [299:0] parity
);

  // x^10 = x^3 + 1
  function automatic logic [9:0] times_alpha(logic [9:0] a);
    return {a[8:0], 1'b0} ^ (a[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic logic [9:0] gf_multiply(logic [9:0] a, logic [9:0] b);
    logic [9:0] product;
    product = '0;
    for (int i = 9; i >= 0; i--) begin
      product = times_alpha(product);
      if (b[i])
        product = product ^ a;
    end
    return product;
  endfunction

  // g(x) = (x - 1)(x - alpha) ... (x - alpha^29), coefficient i in bits 10i+9:10i
  function automatic logic [309:0] generator_polynomial();
    logic [309:0] g;
    logic [9:0] root;
    g = 310'd1;
    root = 10'd1;
    for (int j = 0; j < 30; j++) begin
      for (int i = j + 1; i > 0; i--)
        g[10 * i +: 10] = g[10 * (i - 1) +: 10] ^ gf_multiply(g[10 * i +: 10], root);
      g[9:0] = gf_multiply(g[9:0], root);
      root = times_alpha(root);
    end
    return g;
  endfunction

  localparam logic [309:0] GENERATOR = generator_polynomial();

  // row n (bits 100n+99:100n) selects the feedback bits that sum into remainder
  // bit n. it is one flat vector because icarus takes no multi-dimensional
  // packed parameter.
  function automatic logic [29999:0] remainder_masks();
    logic [29999:0] masks;
    logic [2999:0] powers;
    logic [299:0] power;
    logic [99:0] row;
    logic [9:0] column;
    logic [9:0] top;

    // x^30 mod g to x^39 mod g
    power = GENERATOR[299:0];
    for (int j = 0; j < 10; j++) begin
      powers[300 * j +: 300] = power;
      top = power[299:290];
      power = power << 10;
      for (int i = 0; i < 30; i++)
        power[10 * i +: 10] = power[10 * i +: 10] ^ gf_multiply(top, GENERATOR[10 * i +: 10]);
    end

    // one row per remainder bit
    for (int n = 0; n < 300; n++) begin
      for (int j = 0; j < 10; j++) begin
        column = powers[300 * j + 10 * (n / 10) +: 10];
        for (int b = 0; b < 10; b++) begin
          row[10 * j + b] = column[n % 10];
          column = times_alpha(column);
        end
      end
      masks[100 * n +: 100] = row;
    end
    return masks;
  endfunction

  localparam logic [29999:0] MASK = remainder_masks();

  logic [99:0]  feedback;
  logic [299:0] remainder;
  logic [299:0] next_parity;

  // message plus the departing parity symbols
  assign feedback = in_first ? in_data : in_data ^ parity[299:200];

  // feedback times x^30 mod g
  for (genvar n = 0; n < 300; n++) begin : remainder_bit
    assign remainder[n] = ^(feedback & MASK[100 * n +: 100]);
  end

  assign next_parity = in_first ? remainder : remainder ^ {parity[199:0], 100'b0};

  always_ff @(posedge clk) begin
    if (rst)
      parity <= '0;
    else if (in_valid)
      parity <= next_parity;
  end

endmodule
