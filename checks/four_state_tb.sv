`timescale 1ps/1fs

module four_state_tb;

  localparam real CORE_PERIOD = 1.0e6 / 1062.5;
  localparam real PASS_PERIOD = 1600.0;
  localparam int RESET_CYCLES = 20;
  localparam int TAIL_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 4000;

  logic core_clk = 1'b0;
  logic pass_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pass_rst_n = 1'b0;

  // outputs are read through the hierarchy, so their widths follow the channel count
  ilkn_tx dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cl_clk(),
    .cl_valid(1'b0),
    .cl_ready(),
    .cl_data('0),
    .cl_chan('0),
    .cl_sop(1'b0),
    .cl_eop(1'b0),
    .cl_mty('0),
    .cl_err(1'b0),
    .cl_credit_valid(),
    .cl_credit_chan(),
    .cl_xoff('0),
    .cl_fc_status('0),
    .s_axil_aclk(),
    .s_axil_aresetn(),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .pass_clk(pass_clk),
    .pass_rst_n(pass_rst_n),
    .pass_in('0),
    .pass_out(),
    .pma_l0_data(),
    .pma_l1_data(),
    .pma_l2_data(),
    .pma_l3_data(),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  wire cl_clk = dut.cl_clk;
  wire s_axil_aclk = dut.s_axil_aclk;
  wire s_axil_aresetn = dut.s_axil_aresetn;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(PASS_PERIOD / 2) pass_clk = ~pass_clk;

  // probes inside the design
  wire [1:0]   top_phase = dut.u_clocking.u_divider.phase;
  wire         align_load = dut.u_sequencer.align_load;
  wire [7:0]   lane_phases = {dut.u_lane3.u_clocking.u_divider.phase, dut.u_lane2.u_clocking.u_divider.phase,
                              dut.u_lane1.u_clocking.u_divider.phase, dut.u_lane0.u_clocking.u_divider.phase};
  wire [3:0]   lane_resets = {dut.u_lane3.u_clocking.rst_core, dut.u_lane2.u_clocking.rst_core,
                              dut.u_lane1.u_clocking.rst_core, dut.u_lane0.u_clocking.rst_core};
  wire [7:0]   lane_pulls = {dut.u_lane3.st_pull, dut.u_lane2.st_pull, dut.u_lane1.st_pull, dut.u_lane0.st_pull};
  wire [3:0]   phase_errors = {dut.u_lane3.sts_phase_error, dut.u_lane2.sts_phase_error,
                               dut.u_lane1.sts_phase_error, dut.u_lane0.sts_phase_error};
  wire [3:0]   buffer_errors = {dut.u_lane3.sts_buffer_error, dut.u_lane2.sts_buffer_error,
                                dut.u_lane1.sts_buffer_error, dut.u_lane0.sts_buffer_error};
  wire [199:0] pma = {dut.pma_l3_data, dut.pma_l2_data, dut.pma_l1_data, dut.pma_l0_data};

  int passed = 0;
  int failed = 0;
  bit lane_running [4];
  bit outputs_watched;
  int watched_count;
  bit pass_watched;

  // per round
  bit      lane_reset_seen [4];
  bit      codeword_seen [4];
  int      phase_cycles [4];
  int      phase_faults [4];
  realtime first_fault [4];
  bit      unknown_seen [32];
  string   unknown_list;
  bit      pass_unknown;
  int      load_phase;
  realtime cl_shortest;
  realtime axi_shortest;
  int      cl_phases;
  int      axi_phases;

  task automatic start_round();
    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_seen[lane] = 1'b0;
      codeword_seen[lane] = 1'b0;
      phase_cycles[lane] = 0;
      phase_faults[lane] = 0;
    end
    for (int i = 0; i < 32; i++)
      unknown_seen[i] = 1'b0;
    unknown_list = "";
    pass_unknown = 1'b0;
    load_phase = -1;
    cl_shortest = 1.0e9;
    axi_shortest = 1.0e9;
    cl_phases = 0;
    axi_phases = 0;
  endtask

  task automatic report(input bit ok, input string text);
    if (ok)
      passed++;
    else
      failed++;
    $display("%s  %s", ok ? "pass" : "FAIL", text);
  endtask

  task automatic watch(input int index, input string name, input logic [63:0] value);
    if (index >= watched_count)
      watched_count = index + 1;
    if (^value === 1'bx && !unknown_seen[index]) begin
      unknown_seen[index] = 1'b1;
      unknown_list = {unknown_list, " ", name};
    end
  endtask

  // divider phases
  always @(negedge core_clk) begin
    if (align_load === 1'b1)
      load_phase = top_phase;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_resets[lane] === 1'b0)
        lane_running[lane] = 1'b1;
      if (lane_running[lane]) begin
        phase_cycles[lane]++;
        if (^top_phase === 1'bx || lane_phases[2*lane +: 2] !== top_phase) begin
          if (phase_faults[lane] == 0)
            first_fault[lane] = $realtime;
          phase_faults[lane]++;
        end
      end
    end
  end

  // control outputs, from the first release of the top's divided domains, which the lanes follow
  always @(negedge core_clk) begin
    if (dut.reset_div2 === 1'b0 && dut.reset_div4 === 1'b0)
      outputs_watched = 1'b1;
    if (outputs_watched) begin
      watch(0, "cl_clk", cl_clk);
      watch(1, "cl_ready", dut.cl_ready);
      watch(2, "cl_credit_valid", dut.cl_credit_valid);
      watch(3, "cl_credit_chan", dut.cl_credit_chan);
      watch(4, "s_axil_aclk", s_axil_aclk);
      watch(5, "s_axil_aresetn", s_axil_aresetn);
      watch(6, "s_axil_awready", dut.s_axil_awready);
      watch(7, "s_axil_wready", dut.s_axil_wready);
      watch(8, "s_axil_bresp", dut.s_axil_bresp);
      watch(9, "s_axil_bvalid", dut.s_axil_bvalid);
      watch(10, "s_axil_arready", dut.s_axil_arready);
      watch(11, "s_axil_rdata", dut.s_axil_rdata);
      watch(12, "s_axil_rresp", dut.s_axil_rresp);
      watch(13, "s_axil_rvalid", dut.s_axil_rvalid);
      watch(14, "scan_out", dut.scan_out);
      for (int lane = 0; lane < 4; lane++) begin
        watch(15 + lane, $sformatf("pma_l%0d_data", lane), pma[50*lane +: 50]);
        watch(19 + lane, $sformatf("lane %0d st_pull", lane), lane_pulls[2*lane +: 2]);
        watch(23 + lane, $sformatf("lane %0d sts_phase_error", lane), phase_errors[lane]);
        watch(27 + lane, $sformatf("lane %0d sts_buffer_error", lane), buffer_errors[lane]);
      end
    end
  end

  // first codeword after each lane reset
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_resets[lane] === 1'b1)
        lane_reset_seen[lane] = 1'b1;
      if (lane_reset_seen[lane] && lane_resets[lane] === 1'b0 && pma[50*lane +: 50] !== 50'd0)
        codeword_seen[lane] = 1'b1;
    end
  end

  always @(negedge pass_clk) begin
    if (pass_watched && dut.pass_out[1055] !== 1'b0 && dut.pass_out[1055] !== 1'b1)
      pass_unknown = 1'b1;
  end

  // forwarded clock phases, measured only between two clean edges
  logic    cl_last = 1'bx;
  logic    axi_last = 1'bx;
  realtime cl_edge = -1.0;
  realtime axi_edge = -1.0;

  always @(cl_clk) begin
    if ((cl_clk === 1'b0 || cl_clk === 1'b1) && cl_last === ~cl_clk) begin
      if (cl_edge >= 0.0) begin
        cl_phases++;
        if ($realtime - cl_edge < cl_shortest)
          cl_shortest = $realtime - cl_edge;
      end
      cl_edge = $realtime;
    end else begin
      cl_edge = -1.0;
    end
    cl_last = cl_clk;
  end

  always @(s_axil_aclk) begin
    if ((s_axil_aclk === 1'b0 || s_axil_aclk === 1'b1) && axi_last === ~s_axil_aclk) begin
      if (axi_edge >= 0.0) begin
        axi_phases++;
        if ($realtime - axi_edge < axi_shortest)
          axi_shortest = $realtime - axi_edge;
      end
      axi_edge = $realtime;
    end else begin
      axi_edge = -1.0;
    end
    axi_last = s_axil_aclk;
  end

  // after a release, wait for s_axil_aresetn and 200 of its clock cycles, then judge the round
  task automatic finish_round(input string label);
    int      cycles;
    string   missing;
    realtime cl_half;
    realtime axi_half;

    cycles = 0;
    while (s_axil_aresetn !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    report(s_axil_aresetn === 1'b1,
      $sformatf("%s: s_axil_aresetn rose %0d cycles after the release, dividers reloaded from phase %0d",
        label, cycles, load_phase));
    if (s_axil_aresetn === 1'b1)
      repeat (TAIL_CYCLES) @(posedge s_axil_aclk);

    for (int lane = 0; lane < 4; lane++) begin
      if (phase_faults[lane] == 0)
        report(phase_cycles[lane] > 0,
          $sformatf("%s: lane %0d divider in phase with the top divider in %0d cycles", label, lane, phase_cycles[lane]));
      else
        report(1'b0, $sformatf("%s: lane %0d divider out of phase in %0d of %0d cycles, first at %0.3f ns",
          label, lane, phase_faults[lane], phase_cycles[lane], first_fault[lane] / 1000.0));
    end

    if (!outputs_watched)
      report(1'b0, $sformatf("%s: the divided domains never left reset", label));
    else if (unknown_list == "")
      report(1'b1, $sformatf("%s: %0d control outputs known after reset", label, watched_count));
    else
      report(1'b0, $sformatf("%s: unknown after reset:%s", label, unknown_list));
    report(pass_watched && !pass_unknown, $sformatf("%s: pass_out[1055] known after pass_rst_n", label));

    missing = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (!codeword_seen[lane])
        missing = {missing, $sformatf(" %0d", lane)};
    end
    if (missing == "")
      report(1'b1, $sformatf("%s: first codeword on every lane", label));
    else
      report(1'b0, $sformatf("%s: no codeword on lanes%s", label, missing));

    cl_half = 2.0 * CORE_PERIOD;
    axi_half = CORE_PERIOD;
    report(cl_phases > 0 && cl_shortest > cl_half - 1.0,
      $sformatf("%s: shortest cl_clk phase %0.1f ps of %0d, half period %0.1f ps", label, cl_shortest, cl_phases, cl_half));
    report(axi_phases > 0 && axi_shortest > axi_half - 1.0,
      $sformatf("%s: shortest s_axil_aclk phase %0.1f ps of %0d, half period %0.1f ps", label, axi_shortest,
        axi_phases, axi_half));
  endtask

  initial begin
    start_round();
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    pass_rst_n = 1'b1;
    pass_watched = 1'b1;
    finish_round("power-up");

    // rst_n alone, asserted once in each phase of the running top divider
    for (int phase = 0; phase < 4; phase++) begin
      do
        @(negedge core_clk);
      while (top_phase !== 2'(phase));
      start_round();
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge core_clk);
      rst_n = 1'b1;
      finish_round($sformatf("rst_n in phase %0d", phase));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
