// Earliest-deadline choice among the streams of one client.
module pacer_chooser
  import lane_pkg::*;
#(
  parameter int PER_CLIENT = 8
) (
  input  logic                        clk_lane,
  input  logic                        rst,

  input  logic [PER_CLIENT-1:0]       holding,
  input  logic [PER_CLIENT-1:0][15:0] deadline,
  input  logic                        take,

  output logic                        choice_valid,
  output logic [INDEX_BITS-1:0]       choice_stream
);

  localparam int LEVELS       = $clog2(PER_CLIENT);
  localparam int LEAVES       = 1 << LEVELS;
  localparam int HOLDOFF_BITS = $clog2(LEVELS + 1);

  if (PER_CLIENT < 2 || PER_CLIENT > 9) begin : g_size_check
    $error("PER_CLIENT must be 2 to 9");
  end

  // TOURNAMENT
  // A key is {no credit, deadline}, so a stream without credit loses every
  // comparison and the smaller key wins. Equal keys go to the lower index.
  // Leaves past the last stream hold the largest key, so they never win and
  // synthesis removes their comparisons.
  logic [16:0]           key   [LEVELS+1][LEAVES];
  logic [INDEX_BITS-1:0] index [LEVELS+1][LEAVES];

  for (genvar s = 0; s < LEAVES; s++) begin : g_leaf
    if (s < PER_CLIENT) begin : g_stream
      assign key[0][s] = {~holding[s], deadline[s]};
    end else begin : g_empty
      assign key[0][s] = '1;
    end
    assign index[0][s] = INDEX_BITS'(s);
  end

  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> (level + 1)); node++) begin : g_node
      logic pick_upper;

      assign pick_upper = key[level][2*node+1] < key[level][2*node];

      always_ff @(posedge clk_lane)
        if (rst)
          key[level+1][node] <= '1;
        else
          key[level+1][node] <= pick_upper ? key[level][2*node+1] : key[level][2*node];

      always_ff @(posedge clk_lane)
        index[level+1][node] <= pick_upper ? index[level][2*node+1] : index[level][2*node];
    end
  end

  // FINAL STAGE
  // Take is the landing cycle, two after the builder raised it. Loads from
  // then until the decremented count has passed every level are blocked,
  // so a stale choice is never offered.
  logic       pick_upper;
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic       blocked;

  assign pick_upper = key[LEVELS-1][1] < key[LEVELS-1][0];
  assign blocked    = take || holdoff != '0;

  always_ff @(posedge clk_lane)
    if (rst)
      holdoff <= '0;
    else if (take)
      holdoff <= HOLDOFF_BITS'(LEVELS);
    else if (holdoff != '0)
      holdoff <= holdoff - 1'b1;

  always_ff @(posedge clk_lane)
    if (rst) begin
      choice_valid  <= 1'b0;
      choice_stream <= '0;
    end else begin
      choice_valid  <= ~(pick_upper ? key[LEVELS-1][1][16] : key[LEVELS-1][0][16]) & ~blocked;
      choice_stream <= pick_upper ? index[LEVELS-1][1] : index[LEVELS-1][0];
    end

endmodule
