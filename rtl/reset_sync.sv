module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic released;

  sync_cell u_sync (
    .clk(clk),
    .reset_n(async_reset_n),
    .d(1'b1),
    .q(released)
  );

  // in scan mode the raw reset pin drives the domain so that tests control it directly
  assign sync_reset_n = scan_mode ? async_reset_n : released;

endmodule
