module packet_queue #(
  parameter int CHANNELS = 32
) (
  input  logic                  clk,
  input  logic                  write_entry,
  input  logic                  write_data,
  input  logic [6:0]            write_row,
  input  logic [767:0]          write_beat,
  input  logic [3:0]            write_side,
  input  logic                  read,
  input  logic [6:0]            read_row,
  output logic [767:0]          read_beat,
  output logic [CHANNELS*(128/CHANNELS)-1:0][3:0] side
);

  localparam int ROWS = CHANNELS * (128 / CHANNELS);

  for (genvar k = 0; k < 12; k++) begin : g_sram
    queue_sram u_sram (
      .wclk  (clk),
      .rclk  (clk),
      .write (write_data),
      .waddr (write_row),
      .wdata (write_beat[64*k +: 64]),
      .read  (read),
      .raddr (read_row),
      .rdata (read_beat[64*k +: 64])
    );
  end

  // entry sideband: sop, eop, mark, partial
  // Mark is the error bit of an end-of-packet entry and the drop bit of any
  // other entry.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (write_entry && write_row == 7'(row))
        side[row] <= write_side;
    end
  end

endmodule
