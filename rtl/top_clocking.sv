module top_clocking (
  input  logic       core_clk,
  input  logic       pass_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       align_load,
  input  logic       clock_enable,
  output logic       core_root,
  output logic       pass_root,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase,
  output logic       cl_clk,
  output logic       s_axil_aclk
);

  logic divided2;
  logic divided4;

  // roots
  clock_mux u_core_root_mux (
    .a(core_clk),
    .b(scan_clk),
    .select(scan_mode),
    .out(core_root)
  );

  clock_mux u_pass_root_mux (
    .a(pass_clk),
    .b(scan_clk),
    .select(scan_mode),
    .out(pass_root)
  );

  // top divider
  clock_divider u_divider (
    .clk(core_root),
    .load(align_load),
    .phase_out(phase),
    .clk_div2(divided2),
    .clk_div4(divided4)
  );

  // shift bypass
  clock_mux u_div2_mux (
    .a(divided2),
    .b(core_root),
    .select(scan_mode),
    .out(clk_div2)
  );

  clock_mux u_div4_mux (
    .a(divided4),
    .b(core_root),
    .select(scan_mode),
    .out(clk_div4)
  );

  // forwarded clocks
  clock_gate u_cl_gate (
    .clk(clk_div4),
    .enable(clock_enable),
    .test_enable(scan_mode),
    .gated(cl_clk)
  );

  clock_gate u_axi_gate (
    .clk(clk_div2),
    .enable(clock_enable),
    .test_enable(scan_mode),
    .gated(s_axil_aclk)
  );

endmodule
