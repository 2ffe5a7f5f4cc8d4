module client_ingress #(
  parameter int CHANNELS = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        cl_valid,
  output logic                        cl_ready,
  input  logic [767:0]                cl_data,
  input  logic [$clog2(CHANNELS)-1:0] cl_chan,
  input  logic                        cl_sop,
  input  logic                        cl_eop,
  input  logic [6:0]                  cl_mty,
  input  logic                        cl_err,
  input  logic                        credit_valid,
  input  logic [$clog2(CHANNELS)-1:0] credit_chan,
  output logic                        write_entry,
  output logic                        write_data,
  output logic [6:0]                  write_row,
  output logic [767:0]                write_beat,
  output logic [3:0]                  write_side,
  output logic [$clog2(CHANNELS)-1:0] write_chan,
  output logic                        event_drop,
  output logic                        event_overflow
);

  localparam int CHAN_WIDTH = $clog2(CHANNELS);
  localparam int ENTRIES = 128 / CHANNELS;
  localparam int SLOT_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic                  beat_valid;
  logic [767:0]          beat_data;
  logic [CHAN_WIDTH-1:0] beat_chan;
  logic                  beat_sop;
  logic                  beat_eop;
  logic [6:0]            beat_mty;
  logic                  beat_err;

  logic [SLOT_WIDTH-1:0]  tail [CHANNELS];
  logic [COUNT_WIDTH-1:0] held [CHANNELS];
  logic [CHANNELS-1:0]    open;
  logic [CHANNELS-1:0]    added;
  logic [CHANNELS-1:0]    returned;

  logic       known_chan;
  logic       full;
  logic       accept;
  logic       drop;
  logic [6:0] empty_bytes;
  logic       partial;

  // input register
  // cleared as soon as rst is asserted, so that no cl_clk edge in reset sees cl_ready high
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cl_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      cl_ready <= 1'b1;
      beat_valid <= cl_valid && cl_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cl_data;
    beat_chan <= cl_chan;
    beat_sop <= cl_sop;
    beat_eop <= cl_eop;
    beat_mty <= cl_mty;
    beat_err <= cl_err;
  end

  // admission
  always_comb begin
    known_chan = 32'(beat_chan) < CHANNELS;
    full = held[beat_chan] == COUNT_WIDTH'(ENTRIES);
    accept = beat_valid && known_chan && !full;
    drop = !beat_sop && !open[beat_chan];
    if (!beat_eop)
      empty_bytes = 7'd0;
    else if (beat_mty > 7'd95)
      empty_bytes = 7'd95;
    else
      empty_bytes = beat_mty;
    partial = empty_bytes != 7'd0;
  end

  // entry write
  // A partial entry always has an empty last byte, so that byte carries the
  // empty-byte count and the sideband needs no byte count.
  always_comb begin
    write_entry = accept;
    write_data = accept && !drop;
    write_row = 7'(32'(beat_chan) * ENTRIES + 32'(tail[beat_chan]));
    write_chan = beat_chan;
    for (int b = 0; b < 96; b++) begin
      if (32'(b) + 32'(empty_bytes) < 96)
        write_beat[767-8*b -: 8] = beat_data[767-8*b -: 8];
      else
        write_beat[767-8*b -: 8] = 8'h00;
    end
    if (partial)
      write_beat[7:0] = {1'b0, empty_bytes};
    if (drop)
      write_side = 4'b0010;
    else
      write_side = {beat_sop, beat_eop, beat_eop && beat_err, partial};
  end

  // per-channel state
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      added[c] = accept && beat_chan == CHAN_WIDTH'(c);
      returned[c] = credit_valid && credit_chan == CHAN_WIDTH'(c);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        tail[c] <= '0;
        held[c] <= '0;
        open[c] <= 1'b0;
      end else begin
        if (added[c]) begin
          if (32'(tail[c]) == ENTRIES - 1)
            tail[c] <= '0;
          else
            tail[c] <= tail[c] + 1'b1;
          open[c] <= !drop && !beat_eop;
        end
        if (added[c] && !returned[c])
          held[c] <= held[c] + 1'b1;
        else if (returned[c] && !added[c])
          held[c] <= held[c] - 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_drop <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_drop <= accept && drop;
      event_overflow <= beat_valid && !accept;
    end
  end

endmodule
