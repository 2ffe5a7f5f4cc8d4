module clock_buffer (
  input  logic in,
  output logic out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A(in),
    .Y(out)
  );

endmodule
