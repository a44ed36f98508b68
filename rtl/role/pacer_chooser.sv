// Earliest-deadline choice among the streams of one client.
module pacer_chooser #(
  parameter int PER_CLIENT = 8
) (
  input  logic                       clk_lane,
  input  logic                       rst,

  input  logic [PER_CLIENT-1:0]      holding,
  input  logic [PER_CLIENT-1:0][15:0] deadline,
  input  logic                       take,

  output logic                       choice_valid,
  output logic [2:0]                 choice_stream
);

  localparam int LEVELS = $clog2(PER_CLIENT);

  if (PER_CLIENT < 2 || PER_CLIENT > 8 || (1 << LEVELS) != PER_CLIENT) begin : g_size_check
    $error("PER_CLIENT must be 2, 4 or 8");
  end

  // TOURNAMENT
  // A key is {no credit, deadline}, so a stream without credit loses every
  // comparison and the smaller key wins. Equal keys go to the lower index.
  logic [16:0] key   [LEVELS+1][PER_CLIENT];
  logic [2:0]  index [LEVELS+1][PER_CLIENT];

  for (genvar s = 0; s < PER_CLIENT; s++) begin : g_leaf
    assign key[0][s]   = {~holding[s], deadline[s]};
    assign index[0][s] = 3'(s);
  end

  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_level
    for (genvar node = 0; node < (PER_CLIENT >> (level + 1)); node++) begin : g_node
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
  logic [1:0] holdoff;
  logic       blocked;

  assign pick_upper = key[LEVELS-1][1] < key[LEVELS-1][0];
  assign blocked    = take || holdoff != 2'd0;

  always_ff @(posedge clk_lane)
    if (rst)
      holdoff <= '0;
    else if (take)
      holdoff <= 2'(LEVELS);
    else if (holdoff != 2'd0)
      holdoff <= holdoff - 2'd1;

  always_ff @(posedge clk_lane)
    if (rst) begin
      choice_valid  <= 1'b0;
      choice_stream <= '0;
    end else begin
      choice_valid  <= ~(pick_upper ? key[LEVELS-1][1][16] : key[LEVELS-1][0][16]) & ~blocked;
      choice_stream <= pick_upper ? index[LEVELS-1][1] : index[LEVELS-1][0];
    end

endmodule
