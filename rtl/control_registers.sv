module control_registers #(
  parameter int CHANNELS = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                bus_enable,
  input  logic                sample_clk,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  input  logic [CHANNELS-1:0] cl_xoff,
  input  logic                event_packet,
  input  logic                event_errored,
  input  logic                event_drop,
  input  logic                event_overflow,
  input  logic                event_pull_mismatch,
  input  logic [3:0]          phase_error,
  input  logic [3:0]          buffer_error,
  output logic [11:0]         am_period,
  output logic [1:0]          diag_status,
  output logic                status_clear,
  output logic [1:0]          phase_skew
);

  localparam int ENTRIES = 128 / CHANNELS;

  localparam logic [9:0] ID_INDEX = 10'd0;
  localparam logic [9:0] CONFIG_INDEX = 10'd1;
  localparam logic [9:0] STATUS_INDEX = 10'd2;
  localparam logic [9:0] TEST_INDEX = 10'd3;
  localparam logic [9:0] PACKETS_INDEX = 10'd4;
  localparam logic [9:0] ERRORED_INDEX = 10'd5;
  localparam logic [9:0] DROPS_INDEX = 10'd6;
  localparam logic [9:0] CHANNELS_INDEX = 10'd7;
  localparam logic [9:0] XOFF_LO_INDEX = 10'd8;
  localparam logic [9:0] XOFF_HI_INDEX = 10'd9;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                write_ready;
  logic                write_fire;
  logic [9:0]          write_index;
  logic                write_mapped;
  logic [31:0]         write_mask;
  logic [31:0]         write_bits;
  logic [31:0]         config_value;
  logic [31:0]         config_next;
  logic [31:0]         test_value;
  logic [31:0]         test_next;
  logic [31:0]         clear_bits;
  logic                status_write;
  logic [2:0]          sticky;
  logic [31:0]         status_value;
  logic                count_slot;
  logic [31:0]         packets;
  logic [31:0]         errored;
  logic [31:0]         drops;
  logic [CHANNELS-1:0] xoff_sample;
  logic [63:0]         xoff_wide;
  logic                read_fire;
  logic [9:0]          read_index;
  logic                read_mapped;
  logic [31:0]         read_value;

  // write channel
  // only the handshake flops clear asynchronously, so that no ready or valid is high while rst is; the
  // register contents take a synchronous reset, because ASAP7 has no scan flop with an asynchronous one
  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_index = s_axil_awaddr[11:2];
  assign write_mapped = write_index <= XOFF_HI_INDEX;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= bus_enable && s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bresp <= OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // byte strobes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_mask[8*i +: 8] = {8{s_axil_wstrb[i]}};
    end
  end

  assign write_bits = s_axil_wdata & write_mask;

  // config and test
  assign config_value = {14'd0, diag_status, 4'd0, am_period};
  assign config_next = (config_value & ~write_mask) | write_bits;
  assign test_value = {30'd0, phase_skew};
  assign test_next = (test_value & ~write_mask) | write_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      am_period <= 12'hFFF;
      diag_status <= 2'b11;
    end else if (write_fire && write_index == CONFIG_INDEX) begin
      am_period <= config_next[11:0];
      diag_status <= config_next[17:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_skew <= 2'd0;
    end else if (write_fire && write_index == TEST_INDEX) begin
      phase_skew <= test_next[1:0];
    end
  end

  // status
  // the lanes hold bits 7:0 themselves, and a one written to any of them clears every lane
  assign status_write = write_fire && write_index == STATUS_INDEX;
  assign clear_bits = status_write ? write_bits : 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_clear <= 1'b0;
    end else begin
      status_clear <= |clear_bits[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 3'd0;
    end else begin
      sticky[0] <= event_pull_mismatch || (sticky[0] && !clear_bits[8]);
      sticky[1] <= event_overflow || (sticky[1] && !clear_bits[9]);
      sticky[2] <= event_drop || (sticky[2] && !clear_bits[10]);
    end
  end

  assign status_value = {21'd0, sticky, buffer_error, phase_error};

  // event counters
  // an event lasts one clk_div4 cycle, which is two cycles here, so it is counted only while count_slot is high
  always_ff @(posedge clk) begin
    if (rst) begin
      count_slot <= 1'b0;
    end else begin
      count_slot <= !count_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packets <= 32'd0;
    end else if (count_slot && event_packet) begin
      packets <= packets + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      errored <= 32'd0;
    end else if (count_slot && event_errored) begin
      errored <= errored + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= 32'd0;
    end else if (count_slot && event_drop) begin
      drops <= drops + 32'd1;
    end
  end

  // xoff sample on the client clock
  always_ff @(posedge sample_clk) begin
    xoff_sample <= cl_xoff;
  end

  assign xoff_wide = 64'(xoff_sample);

  // read channel
  assign read_fire = s_axil_arready && s_axil_arvalid;
  assign read_index = s_axil_araddr[11:2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_arready <= bus_enable && s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
    end
  end

  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_index)
      ID_INDEX: read_value = 32'h494C_5458;
      CONFIG_INDEX: read_value = config_value;
      STATUS_INDEX: read_value = status_value;
      TEST_INDEX: read_value = test_value;
      PACKETS_INDEX: read_value = packets;
      ERRORED_INDEX: read_value = errored;
      DROPS_INDEX: read_value = drops;
      CHANNELS_INDEX: read_value = {16'd0, 8'(ENTRIES), 8'(CHANNELS)};
      XOFF_LO_INDEX: read_value = xoff_wide[31:0];
      XOFF_HI_INDEX: read_value = xoff_wide[63:32];
      default: read_mapped = 1'b0;
    endcase
  end

  // a read that completes on the same edge as a write returns the value from before the write
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
    end else if (read_fire) begin
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
      s_axil_rdata <= read_value;
    end
  end

endmodule
