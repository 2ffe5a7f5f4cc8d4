module packet_path #(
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
  output logic                        cl_credit_valid,
  output logic [$clog2(CHANNELS)-1:0] cl_credit_chan,
  input  logic [CHANNELS-1:0]         cl_xoff,
  input  logic [15:0]                 cl_fc_status,
  output logic [200:0]                st_word [4],
  output logic [1:0]                  st_count [4],
  input  logic [1:0]                  st_pull [4],
  output logic                        event_packet,
  output logic                        event_errored,
  output logic                        event_drop,
  output logic                        event_overflow,
  output logic                        event_pull_mismatch
);

  localparam int CHAN_WIDTH = $clog2(CHANNELS);
  localparam int ROWS = CHANNELS * (128 / CHANNELS);
  // seven queue rows: three for the lanes, four for the most one entry adds
  localparam int DEPTH = 7;

  logic                  write_entry;
  logic                  write_data;
  logic [6:0]            write_row;
  logic [767:0]          write_beat;
  logic [3:0]            write_side;
  logic [CHAN_WIDTH-1:0] write_chan;
  logic [ROWS-1:0][3:0]  side;

  logic                  read;
  logic [6:0]            read_row;
  logic [767:0]          read_beat;
  logic                  fetch_valid;
  logic [5:0]            fetch_side;
  logic [CHAN_WIDTH-1:0] fetch_chan;
  logic                  room;

  logic                  fire;
  logic [$clog2(DEPTH-3)-1:0] base;
  logic [1:0]            keep;
  logic [65:0]           rows [16];
  logic [1:0]            shown;
  logic [1:0]            wanted;

  client_ingress #(.CHANNELS(CHANNELS)) u_ingress (
    .clk            (clk),
    .rst            (rst),
    .cl_valid       (cl_valid),
    .cl_ready       (cl_ready),
    .cl_data        (cl_data),
    .cl_chan        (cl_chan),
    .cl_sop         (cl_sop),
    .cl_eop         (cl_eop),
    .cl_mty         (cl_mty),
    .cl_err         (cl_err),
    .credit_valid   (cl_credit_valid),
    .credit_chan    (cl_credit_chan),
    .write_entry    (write_entry),
    .write_data     (write_data),
    .write_row      (write_row),
    .write_beat     (write_beat),
    .write_side     (write_side),
    .write_chan     (write_chan),
    .event_drop     (event_drop),
    .event_overflow (event_overflow)
  );

  packet_queue #(.CHANNELS(CHANNELS)) u_queue (
    .clk         (clk),
    .write_entry (write_entry),
    .write_data  (write_data),
    .write_row   (write_row),
    .write_beat  (write_beat),
    .write_side  (write_side),
    .read        (read),
    .read_row    (read_row),
    .read_beat   (read_beat),
    .side        (side)
  );

  burst_scheduler #(.CHANNELS(CHANNELS)) u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .cl_xoff         (cl_xoff),
    .write_entry     (write_entry),
    .write_chan      (write_chan),
    .side            (side),
    .room            (room),
    .read            (read),
    .read_row        (read_row),
    .fetch_valid     (fetch_valid),
    .fetch_side      (fetch_side),
    .fetch_chan      (fetch_chan),
    .cl_credit_valid (cl_credit_valid),
    .cl_credit_chan  (cl_credit_chan)
  );

  burst_framer #(.CHANNELS(CHANNELS), .DEPTH(DEPTH)) u_framer (
    .clk           (clk),
    .rst           (rst),
    .read_beat     (read_beat),
    .fetch_valid   (fetch_valid),
    .fetch_side    (fetch_side),
    .fetch_chan    (fetch_chan),
    .cl_fc_status  (cl_fc_status),
    .shown         (shown),
    .wanted        (wanted),
    .room          (room),
    .fire          (fire),
    .base          (base),
    .keep          (keep),
    .rows          (rows),
    .event_packet  (event_packet),
    .event_errored (event_errored)
  );

  striper #(.DEPTH(DEPTH)) u_striper (
    .clk                 (clk),
    .rst                 (rst),
    .st_pull             (st_pull),
    .st_word             (st_word),
    .st_count            (st_count),
    .fire                (fire),
    .base                (base),
    .keep                (keep),
    .rows                (rows),
    .shown               (shown),
    .wanted              (wanted),
    .event_pull_mismatch (event_pull_mismatch)
  );

endmodule
