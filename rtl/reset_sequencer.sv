module reset_sequencer (
  input  logic clk,
  input  logic clk_div2,
  input  logic clk_div4,
  input  logic rst_n,
  input  logic scan_mode,
  output logic align_lane,
  output logic align_load,
  output logic clock_enable,
  output logic lane_reset,
  output logic reset_div2,
  output logic reset_div4,
  output logic axi_reset_n
);

  // steps count from the release of the sequence, and the top divider loads at the end of step 11
  localparam logic [5:0] PULSE_STEP = 6'd7;
  localparam logic [5:0] OPEN_STEP = 6'd16;
  localparam logic [5:0] RELEASE_STEP = 6'd26;
  localparam logic [5:0] LANE_STEP = 6'd29;
  localparam logic [5:0] BUS_STEP = 6'd48;

  logic       core_reset_n;
  logic       sequence_run;
  logic [5:0] step;
  logic       align_pulse;
  logic       align_r1;
  logic       align_r2;
  logic       align_r3;
  logic       divided_reset;
  logic       bus_release;

  // reset synchronisers
  reset_sync u_core_reset (
    .clk(clk),
    .async_reset_n(rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(core_reset_n)
  );

  // the sequence takes a second, fully synchronous copy of the reset, so the gate enable falls
  // only on a core_clk edge. An asynchronous clear could cut a forwarded clock pulse short.
  sync_cell u_sequence_reset (
    .clk(clk),
    .reset_n(1'b1),
    .d(core_reset_n),
    .q(sequence_run)
  );

  // step counter
  always_ff @(posedge clk) begin
    if (!sequence_run) begin
      step <= '0;
    end else if (step != BUS_STEP) begin
      step <= step + 6'd1;
    end
  end

  // alignment pulse
  always_ff @(posedge clk) begin
    align_pulse <= sequence_run && step == PULSE_STEP;
  end

  // the chain has no reset, so a pulse already on its way reaches the top and lane dividers alike
  always_ff @(posedge clk) begin
    align_r1 <= align_pulse;
    align_r2 <= align_r1;
    align_r3 <= align_r2;
  end

  assign align_lane = align_r1;
  assign align_load = align_r3;

  // forwarded clock gates
  // the gates stay closed across the load, which can shorten one divided cycle, and open only once
  // the divided domains have taken their reset, so a neighbour never sees a short pulse or an unknown output
  always_ff @(posedge clk) begin
    if (!sequence_run) begin
      clock_enable <= 1'b0;
    end else if (step == OPEN_STEP) begin
      clock_enable <= 1'b1;
    end
  end

  // divided domain resets
  // asserted with rst_n itself, so no port handshake outlives it by a forwarded edge. The release
  // leaves the core_clk register on the edge into phase 3 and is taken at the next phase 0 edge,
  // so that register never changes on an edge that samples it.
  // divided_reset and bus_release also clear with the synchroniser, because the sequence's own copy
  // lags it by two edges. A pulse that spans no edge would otherwise release the divided registers
  // while these two still hold their running values.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      divided_reset <= 1'b1;
    end else if (!sequence_run) begin
      divided_reset <= 1'b1;
    end else if (step == RELEASE_STEP) begin
      divided_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk_div4 or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reset_div4 <= 1'b1;
    end else begin
      reset_div4 <= divided_reset;
    end
  end

  always_ff @(posedge clk_div2 or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reset_div2 <= 1'b1;
    end else begin
      reset_div2 <= divided_reset;
    end
  end

  // lane reset
  always_ff @(posedge clk) begin
    if (!sequence_run) begin
      lane_reset <= 1'b1;
    end else if (step == LANE_STEP) begin
      lane_reset <= 1'b0;
    end
  end

  // axi reset, high after 16 periods of the reopened s_axil_aclk
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bus_release <= 1'b0;
    end else if (!sequence_run) begin
      bus_release <= 1'b0;
    end else if (step == BUS_STEP) begin
      bus_release <= 1'b1;
    end
  end

  always_ff @(posedge clk_div2 or negedge core_reset_n) begin
    if (!core_reset_n) begin
      axi_reset_n <= 1'b0;
    end else begin
      axi_reset_n <= bus_release;
    end
  end

endmodule
