module ilkn_tx #(
  parameter int CHANNELS = 16
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  output logic                        cl_clk,
  input  logic                        cl_valid,
  output logic                        cl_ready,
  input  logic [767:0]                cl_data,
  input  logic [$clog2(CHANNELS)-1:0] cl_chan,
  input  logic                        cl_sop,
  input  logic                        cl_eop,
  input  logic [6:0]                  cl_mty,
  input  logic                        cl_err,
  output logic                        cl_credit_valid,
  output logic [$clog2(CHANNELS)-1:0] cl_credit_chan,
  input  logic [CHANNELS-1:0]         cl_xoff,
  input  logic [15:0]                 cl_fc_status,
  output logic                        s_axil_aclk,
  output logic                        s_axil_aresetn,
  input  logic [11:0]                 s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic [11:0]                 s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,
  input  logic                        pass_clk,
  input  logic                        pass_rst_n,
  input  logic [1055:0]               pass_in,
  output logic [1055:0]               pass_out,
  output logic [49:0]                 pma_l0_data,
  output logic [49:0]                 pma_l1_data,
  output logic [49:0]                 pma_l2_data,
  output logic [49:0]                 pma_l3_data,
  input  logic                        scan_clk,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [19:0]                 scan_in,
  output logic [19:0]                 scan_out
);

  logic         core_root;
  logic         pass_root;
  logic         clk_div2;
  logic         clk_div4;
  logic [1:0]   phase;
  logic         align_lane;
  logic         align_load;
  logic         clock_enable;
  logic         lane_reset;
  logic         reset_div2;
  logic         reset_div4;
  logic [11:0]  am_period;
  logic [1:0]   diag_status;
  logic         status_clear;
  logic [1:0]   phase_skew;
  logic         event_packet;
  logic         event_errored;
  logic         event_drop;
  logic         event_overflow;
  logic         event_pull_mismatch;
  logic [3:0]   phase_error;
  logic [3:0]   buffer_error;
  logic [200:0] st_word [4];
  logic [1:0]   st_count [4];
  logic [1:0]   st_pull [4];
  logic [1:0]   lane_pull [4];
  logic [3:0]   lane_rst;
  logic [3:0]   lane_align;
  logic [1:0]   lane_phase [4];
  logic [11:0]  cfg_am_period [4];
  logic [1:0]   cfg_diag_status [4];
  logic [3:0]   cfg_status_clear;
  logic [3:0]   sts_phase_error;
  logic [3:0]   sts_buffer_error;

  // clocks and resets
  top_clocking u_clocking (
    .core_clk(core_clk),
    .pass_clk(pass_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .align_load(align_load),
    .clock_enable(clock_enable),
    .core_root(core_root),
    .pass_root(pass_root),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .phase(phase),
    .cl_clk(cl_clk),
    .s_axil_aclk(s_axil_aclk)
  );

  reset_sequencer u_sequencer (
    .clk(core_root),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .align_lane(align_lane),
    .align_load(align_load),
    .clock_enable(clock_enable),
    .lane_reset(lane_reset),
    .reset_div2(reset_div2),
    .reset_div4(reset_div4),
    .axi_reset_n(s_axil_aresetn)
  );

  // datapath
  packet_path #(
    .CHANNELS(CHANNELS)
  ) u_packet_path (
    .clk(clk_div4),
    .rst(reset_div4),
    .cl_valid(cl_valid),
    .cl_ready(cl_ready),
    .cl_data(cl_data),
    .cl_chan(cl_chan),
    .cl_sop(cl_sop),
    .cl_eop(cl_eop),
    .cl_mty(cl_mty),
    .cl_err(cl_err),
    .cl_credit_valid(cl_credit_valid),
    .cl_credit_chan(cl_credit_chan),
    .cl_xoff(cl_xoff),
    .cl_fc_status(cl_fc_status),
    .st_word(st_word),
    .st_count(st_count),
    .st_pull(lane_pull),
    .event_packet(event_packet),
    .event_errored(event_errored),
    .event_drop(event_drop),
    .event_overflow(event_overflow),
    .event_pull_mismatch(event_pull_mismatch)
  );

  // control registers
  control_registers #(
    .CHANNELS(CHANNELS)
  ) u_control (
    .clk(clk_div2),
    .rst(reset_div2),
    .bus_enable(s_axil_aresetn),
    .sample_clk(clk_div4),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cl_xoff(cl_xoff),
    .event_packet(event_packet),
    .event_errored(event_errored),
    .event_drop(event_drop),
    .event_overflow(event_overflow),
    .event_pull_mismatch(event_pull_mismatch),
    .phase_error(phase_error),
    .buffer_error(buffer_error),
    .am_period(am_period),
    .diag_status(diag_status),
    .status_clear(status_clear),
    .phase_skew(phase_skew)
  );

  // lane port registers
  lane_ports u_lane_ports0 (
    .clk(core_root),
    .phase(phase),
    .lane_reset(lane_reset),
    .align(align_lane),
    .phase_skew(phase_skew),
    .am_period(am_period),
    .diag_status(diag_status),
    .status_clear(status_clear),
    .lane_rst(lane_rst[0]),
    .lane_align(lane_align[0]),
    .lane_phase(lane_phase[0]),
    .cfg_am_period(cfg_am_period[0]),
    .cfg_diag_status(cfg_diag_status[0]),
    .cfg_status_clear(cfg_status_clear[0]),
    .sts_phase_error(sts_phase_error[0]),
    .sts_buffer_error(sts_buffer_error[0]),
    .st_pull(st_pull[0]),
    .phase_error(phase_error[0]),
    .buffer_error(buffer_error[0]),
    .pull(lane_pull[0])
  );

  lane_ports u_lane_ports1 (
    .clk(core_root),
    .phase(phase),
    .lane_reset(lane_reset),
    .align(align_lane),
    .phase_skew(phase_skew),
    .am_period(am_period),
    .diag_status(diag_status),
    .status_clear(status_clear),
    .lane_rst(lane_rst[1]),
    .lane_align(lane_align[1]),
    .lane_phase(lane_phase[1]),
    .cfg_am_period(cfg_am_period[1]),
    .cfg_diag_status(cfg_diag_status[1]),
    .cfg_status_clear(cfg_status_clear[1]),
    .sts_phase_error(sts_phase_error[1]),
    .sts_buffer_error(sts_buffer_error[1]),
    .st_pull(st_pull[1]),
    .phase_error(phase_error[1]),
    .buffer_error(buffer_error[1]),
    .pull(lane_pull[1])
  );

  lane_ports u_lane_ports2 (
    .clk(core_root),
    .phase(phase),
    .lane_reset(lane_reset),
    .align(align_lane),
    .phase_skew(phase_skew),
    .am_period(am_period),
    .diag_status(diag_status),
    .status_clear(status_clear),
    .lane_rst(lane_rst[2]),
    .lane_align(lane_align[2]),
    .lane_phase(lane_phase[2]),
    .cfg_am_period(cfg_am_period[2]),
    .cfg_diag_status(cfg_diag_status[2]),
    .cfg_status_clear(cfg_status_clear[2]),
    .sts_phase_error(sts_phase_error[2]),
    .sts_buffer_error(sts_buffer_error[2]),
    .st_pull(st_pull[2]),
    .phase_error(phase_error[2]),
    .buffer_error(buffer_error[2]),
    .pull(lane_pull[2])
  );

  lane_ports u_lane_ports3 (
    .clk(core_root),
    .phase(phase),
    .lane_reset(lane_reset),
    .align(align_lane),
    .phase_skew(phase_skew),
    .am_period(am_period),
    .diag_status(diag_status),
    .status_clear(status_clear),
    .lane_rst(lane_rst[3]),
    .lane_align(lane_align[3]),
    .lane_phase(lane_phase[3]),
    .cfg_am_period(cfg_am_period[3]),
    .cfg_diag_status(cfg_diag_status[3]),
    .cfg_status_clear(cfg_status_clear[3]),
    .sts_phase_error(sts_phase_error[3]),
    .sts_buffer_error(sts_buffer_error[3]),
    .st_pull(st_pull[3]),
    .phase_error(phase_error[3]),
    .buffer_error(buffer_error[3]),
    .pull(lane_pull[3])
  );

  // lanes
  ilkn_lane u_lane0 (
    .core_clk(core_root),
    .lane_rst(lane_rst[0]),
    .lane_align(lane_align[0]),
    .lane_phase(lane_phase[0]),
    .lane_id(2'd0),
    .st_word(st_word[0]),
    .st_count(st_count[0]),
    .st_pull(st_pull[0]),
    .cfg_am_period(cfg_am_period[0]),
    .cfg_diag_status(cfg_diag_status[0]),
    .cfg_status_clear(cfg_status_clear[0]),
    .sts_phase_error(sts_phase_error[0]),
    .sts_buffer_error(sts_buffer_error[0]),
    .pma_data(pma_l0_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  ilkn_lane u_lane1 (
    .core_clk(core_root),
    .lane_rst(lane_rst[1]),
    .lane_align(lane_align[1]),
    .lane_phase(lane_phase[1]),
    .lane_id(2'd1),
    .st_word(st_word[1]),
    .st_count(st_count[1]),
    .st_pull(st_pull[1]),
    .cfg_am_period(cfg_am_period[1]),
    .cfg_diag_status(cfg_diag_status[1]),
    .cfg_status_clear(cfg_status_clear[1]),
    .sts_phase_error(sts_phase_error[1]),
    .sts_buffer_error(sts_buffer_error[1]),
    .pma_data(pma_l1_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  ilkn_lane u_lane2 (
    .core_clk(core_root),
    .lane_rst(lane_rst[2]),
    .lane_align(lane_align[2]),
    .lane_phase(lane_phase[2]),
    .lane_id(2'd2),
    .st_word(st_word[2]),
    .st_count(st_count[2]),
    .st_pull(st_pull[2]),
    .cfg_am_period(cfg_am_period[2]),
    .cfg_diag_status(cfg_diag_status[2]),
    .cfg_status_clear(cfg_status_clear[2]),
    .sts_phase_error(sts_phase_error[2]),
    .sts_buffer_error(sts_buffer_error[2]),
    .pma_data(pma_l2_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  ilkn_lane u_lane3 (
    .core_clk(core_root),
    .lane_rst(lane_rst[3]),
    .lane_align(lane_align[3]),
    .lane_phase(lane_phase[3]),
    .lane_id(2'd3),
    .st_word(st_word[3]),
    .st_count(st_count[3]),
    .st_pull(st_pull[3]),
    .cfg_am_period(cfg_am_period[3]),
    .cfg_diag_status(cfg_diag_status[3]),
    .cfg_status_clear(cfg_status_clear[3]),
    .sts_phase_error(sts_phase_error[3]),
    .sts_buffer_error(sts_buffer_error[3]),
    .pma_data(pma_l3_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // top chains are inserted with scan
  assign scan_out[19:16] = 4'd0;

  // pass-through rank
  pass_rank u_pass_rank (
    .clk(pass_root),
    .pass_rst_n(pass_rst_n),
    .scan_mode(scan_mode),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

endmodule
