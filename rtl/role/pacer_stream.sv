// One paced stream: rate accumulator, held credits and deadline count.
module pacer_stream (
  input  logic        clk_lane,
  input  logic        rst,

  input  logic        run_next,       // RUN as it will be in the next cycle
  input  logic        run_restart,    // cycle before the first run cycle
  input  logic        load,           // commit lands in the next cycle
  input  logic [31:0] load_n,
  input  logic [31:0] load_m,         // N - D, low 32 bits
  input  logic [15:0] load_period,
  input  logic        load_enable,
  input  logic        load_active,    // enable and N != 0
  input  logic        refuse,
  input  logic        clear,
  input  logic        take,

  output logic        holding,
  output logic [15:0] deadline,
  output logic [19:0] status          // [19] rated, then the STATUS layout
);

  // RESET COPY
  // The eight streams of a group can be placed far apart, so each takes its
  // own copy of the unit reset instead of the group's.
  logic rst_stream;

  (* keep *) always_ff @(posedge clk_lane or posedge rst)
    if (rst) rst_stream <= 1'b1;
    else     rst_stream <= 1'b0;

  // ACCUMULATOR
  // The register holds acc - (D - N) as a 33-bit signed value, so the credit
  // test is its sign bit and no comparator sits in the loop. The choice of N
  // or N - D is folded into the adder cells, with the sign on their fastest
  // input (d).
  logic [31:0] rate_n;
  logic [31:0] rate_m;
  logic [32:0] acc;
  logic [32:0] acc_sum;
  logic        active;
  logic        running;               // RUN and active, registered
  logic        credit;

  always_ff @(posedge clk_lane)
    if (load) begin
      rate_n <= load_n;
      rate_m <= load_m;
    end

  always_ff @(posedge clk_lane)
    if (rst_stream)
      running <= 1'b0;
    else
      running <= run_next && (load ? load_active : active);

  assign credit = running & ~acc[32];

  pacer_carry #(.WIDTH(32), .INIT(16'h665A), .INVERT(1'b1)) u_acc_add (
    .a   (acc[31:0]),
    .b   (rate_n),
    .c   (rate_m),
    .d   ({32{acc[32]}}),
    .sum (acc_sum)
  );

  always_ff @(posedge clk_lane)
    if (rst_stream || load || run_restart)
      acc <= '0;
    else if (running)
      acc <= acc_sum;

  // DEADLINE
  // One chain either loads the period (b high) or decrements, and its carry
  // out is low only when a zero count would wrap, which stops the count.
  logic [15:0] period;
  logic [16:0] deadline_sum;

  always_ff @(posedge clk_lane)
    if (load)
      period <= load_period;

  pacer_carry #(.WIDTH(16), .INIT(16'hD122)) u_deadline_step (
    .a   (deadline),
    .b   ({16{credit}}),
    .c   (period),
    .d   ('1),
    .sum (deadline_sum)
  );

  always_ff @(posedge clk_lane)
    if (rst_stream)
      deadline <= '0;
    else if (credit || deadline_sum[16])
      deadline <= deadline_sum[15:0];

  // HELD CREDITS
  // The count sees the credit one cycle late, which keeps the accumulator
  // and RUN off its paths. One chain adds +1, -1 or 0, and its carry out
  // marks a credit arriving at 255.
  logic       credit_late;
  logic [7:0] count;
  logic [8:0] count_sum;
  logic [7:0] peak;
  logic       step_up;
  logic       lost;

  always_ff @(posedge clk_lane)
    if (rst_stream)
      credit_late <= 1'b0;
    else
      credit_late <= credit;

  pacer_carry #(.WIDTH(8), .INIT(16'h9AAA), .INIT_LOW(16'h96AA)) u_count_step (
    .a   (count),
    .b   ({8{credit_late}}),
    .c   ({8{take}}),
    .d   ('1),
    .sum (count_sum)
  );

  assign step_up = credit_late & ~take;
  assign lost    = step_up & count_sum[8];

  // Holding is kept as its own flop, so the take and choice paths start at
  // a register instead of a reduction of the count.
  always_ff @(posedge clk_lane)
    if (rst_stream) begin
      count   <= '0;
      holding <= 1'b0;
    end else if (!lost) begin
      count   <= count_sum[7:0];
      holding <= count_sum[7:0] != 8'd0;
    end

  // The peak never falls below the count, so it only has to follow the count
  // upward from equality. A clear restarts it at the count for the same
  // reason, and a clear during a lost credit sets it to the saturated count.
  always_ff @(posedge clk_lane)
    if (rst_stream)
      peak <= '0;
    else if (clear && lost)
      peak <= '1;
    else if (clear || (step_up && !lost && count == peak))
      peak <= count_sum[7:0];

  // FLAGS
  logic enabled;
  logic rated;
  logic refused;
  logic overflow;

  always_ff @(posedge clk_lane)
    if (rst_stream) begin
      enabled <= 1'b0;
      active  <= 1'b0;
      rated   <= 1'b0;
    end else if (load) begin
      enabled <= load_enable;
      active  <= load_active;
      rated   <= 1'b1;
    end

  // An event in the cycle of a clear sets its flag, so the clear loses.
  always_ff @(posedge clk_lane)
    if (rst_stream)
      refused <= 1'b0;
    else if (refuse)
      refused <= 1'b1;
    else if (clear)
      refused <= 1'b0;

  always_ff @(posedge clk_lane)
    if (rst_stream)
      overflow <= 1'b0;
    else if (lost)
      overflow <= 1'b1;
    else if (clear)
      overflow <= 1'b0;

  assign status = {rated, overflow, refused, enabled, peak, count};

endmodule
