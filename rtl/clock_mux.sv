module clock_mux (
  input  logic a,
  input  logic b,
  input  logic select,
  output logic out
);

  assign out = select ? b : a;

endmodule
