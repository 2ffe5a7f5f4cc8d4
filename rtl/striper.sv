module striper #(
  parameter int DEPTH = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            st_pull [4],
  output logic [200:0]          st_word [4],
  output logic [1:0]            st_count [4],
  input  logic                  fire,
  input  logic [$clog2(DEPTH-3)-1:0] base,
  input  logic [1:0]            keep,
  input  logic [65:0]           rows [16],
  output logic [1:0]            shown,
  output logic [1:0]            wanted,
  output logic                  event_pull_mismatch
);

  logic [1:0]  pull [4];
  logic [1:0]  pull_next;
  logic [65:0] queue [DEPTH][4];
  logic [65:0] queue_next [DEPTH][4];

  logic [3:0]  moved [DEPTH][4];
  logic [3:0]  placed [DEPTH][4];
  logic        landed [DEPTH][4];

  function automatic int limit(input int row);
    return row < DEPTH ? row : DEPTH - 1;
  endfunction

  // pull from every lane, lane 0 decides
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        pull[i] <= 2'd0;
        st_count[i] <= 2'd0;
      end
      pull_next <= 2'd0;
      event_pull_mismatch <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pull[i] <= st_pull[i];
        st_count[i] <= pull_next;
      end
      pull_next <= pull[0];
      event_pull_mismatch <= pull[1] != pull[0] || pull[2] != pull[0] || pull[3] != pull[0];
    end
  end

  assign shown = st_count[0];
  assign wanted = pull_next;

  // Rows 0 to 2 of the queue are the lane output registers. The rows shown
  // to the lanes leave and new rows land after the rest, except in the lanes
  // where an unfinished row already holds words.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      for (int lane = 0; lane < 4; lane++) begin
        landed[j][lane] = fire && 32'(base) <= j && j - 32'(base) < 4 && (j > 32'(base) || lane >= 32'(keep));
        for (int n = 0; n < 4; n++)
          moved[j][lane][n] = !landed[j][lane] && 32'(shown) == n;
        for (int r = 0; r < 4; r++)
          placed[j][lane][r] = landed[j][lane] && j - 32'(base) == r;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_next[j][lane] = '0;
        for (int n = 0; n < 4; n++) begin
          if (j + n < DEPTH)
            queue_next[j][lane] = queue_next[j][lane] | ({66{moved[j][lane][n]}} & queue[limit(j + n)][lane]);
        end
        for (int r = 0; r < 4; r++)
          queue_next[j][lane] = queue_next[j][lane] | ({66{placed[j][lane][r]}} & rows[4*r + lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      for (int lane = 0; lane < 4; lane++)
        queue[j][lane] <= queue_next[j][lane];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign st_word[i] = {1'b0, queue[2][i], 1'b0, queue[1][i], 1'b0, queue[0][i]};
  end

endmodule
