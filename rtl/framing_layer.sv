module framing_layer (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       lane_id,
  input  logic [1:0]       diag_status,
  input  logic             words_ready,
  input  logic [64:0]      words [4],
  output logic [2:0]       words_needed,
  output logic             block_valid,
  output logic [255:0]     payload,
  output logic [3:0]       control,
  output logic [1:0]       hole [4]
);

  localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_WORD = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [5:0]  STATE_HEADER = 6'b001010;
  localparam logic [5:0]  DIAG_HEADER = 6'b011001;

  localparam logic [1:0] HOLE_BURST = 2'd0;
  localparam logic [1:0] HOLE_DIAG = 2'd1;
  localparam logic [1:0] HOLE_FIXED = 2'd2;

  logic [8:0]        block_count;
  logic              first_block;
  logic              last_block;
  logic [1:0]        diag_status_q;
  logic [1:0]        lane_id_q;
  logic [63:0]       plain [4];
  logic [255:0]      checked;
  logic [31:0]       crc_check;
  logic [255:0]      keystream;
  logic [57:0]       scrambler_state;

  assign first_block = block_count == 9'd0;
  assign last_block = block_count == 9'd511;
  assign words_needed = first_block ? 3'd1 : (last_block ? 3'd3 : 3'd4);
  assign block_valid = words_ready;

  always_ff @(posedge clk) begin
    diag_status_q <= diag_status;
    lane_id_q <= lane_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= 9'd0;
    end else if (block_valid) begin
      block_count <= block_count + 9'd1;
    end
  end

  // metaframe words around the payload words
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      plain[j] = words[j][63:0];
      control[j] = words[j][64];
      hole[j] = HOLE_BURST;
    end
    if (first_block) begin
      plain[0] = SYNC_WORD;
      plain[1] = {STATE_HEADER, scrambler_state};
      plain[2] = SKIP_WORD;
      plain[3] = words[0][63:0];
      control[2:0] = 3'b111;
      control[3] = words[0][64];
      hole[0] = HOLE_FIXED;
      hole[1] = HOLE_FIXED;
      hole[2] = HOLE_FIXED;
    end
    if (last_block) begin
      plain[3] = {DIAG_HEADER, 24'h0, diag_status_q, crc_check};
      control[3] = 1'b1;
      hole[3] = HOLE_DIAG;
    end
  end

  // CRC32 over the plaintext, with the scrambler state and the check field zero
  always_comb begin
    if (first_block) begin
      checked = {SYNC_WORD, STATE_HEADER, 58'h0, SKIP_WORD, words[0][63:0]};
    end else if (last_block) begin
      checked = {words[0][63:0], words[1][63:0], words[2][63:0], DIAG_HEADER, 24'h0, diag_status_q, 32'h0};
    end else begin
      checked = {words[0][63:0], words[1][63:0], words[2][63:0], words[3][63:0]};
    end
  end

  metaframe_crc32 u_crc (
    .clk(clk),
    .rst(rst),
    .advance(block_valid),
    .restart(first_block),
    .data(checked),
    .check(crc_check)
  );

  lane_scrambler u_scrambler (
    .clk(clk),
    .rst(rst),
    .lane_id(lane_id_q),
    .advance(block_valid),
    .half_block(first_block),
    .keystream(keystream),
    .state(scrambler_state)
  );

  // the sync and scrambler state words go out in clear
  always_comb begin
    if (first_block) begin
      payload = {plain[0], plain[1], {plain[2], plain[3]} ^ keystream[255:128]};
    end else begin
      payload = {plain[0], plain[1], plain[2], plain[3]} ^ keystream;
    end
  end

endmodule
