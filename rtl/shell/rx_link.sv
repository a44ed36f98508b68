// Receive link control: training, link-frame sync, data mode and retraining.
module rx_link #(
  parameter int SETTLE_CYCLES     = 8,
  parameter int STEP_WAIT_CYCLES  = 16,
  parameter int DWELL_WORDS       = 32,
  parameter int TURNAROUND_CYCLES = 384
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [132:0]                  word_rx,
  input  logic [lane_pkg::PAIRS-1:0]    delay_limit,
  input  logic                          rx_pll_locked,    // asynchronous
  input  logic                          train_request,
  output logic [lane_pkg::PAIRS-1:0]    slip,
  output logic [lane_pkg::PAIRS-1:0]    delay_move,
  output logic [lane_pkg::PAIRS-1:0]    delay_load,
  output logic [131:0]                  rx_blocks,
  output logic                          rx_valid,
  output logic                          aligned,
  output logic                          rx_not_aligned,
  output logic                          link_sync,
  output logic [2:0]                    state,
  output logic [7:0]                    status_byte,
  output logic                          retrain_start,
  output logic [5:0]                    cause,
  output logic                          crc_error,
  output logic [lane_pkg::PAIRS*13-1:0] pair_status,    // per pair {word delay, slips, delay steps}
  output logic [7:0]                    run_min,
  output logic [4:0]                    run_min_pair
);

  import lane_pkg::*;

  localparam int SYNC_TIMEOUT = 256 * LINK_FRAME;

  // Cause bits, as in LINK_CAUSE
  localparam int SYNC_LOST  = 0;
  localparam int CRC_RUN    = 1;
  localparam int LOCK_LOST  = 3;
  localparam int HOST       = 4;
  localparam int NO_SYNC    = 5;

  typedef enum logic [1:0] {
    MODE_RESET,
    MODE_TRAIN,
    MODE_WAIT,
    MODE_DATA
  } mode_t;

  // INPUTS
  logic [132:0]     word;
  logic             locked;
  logic [PAIRS-1:0] at_limit;

  always_ff @(posedge clk) word <= word_rx;

  sync_bit lock_sync (.clk(clk), .rst(rst), .in(rx_pll_locked), .out(locked));

  sync_bit #(.WIDTH(PAIRS)) limit_sync (.clk(clk), .rst(rst), .in(delay_limit), .out(at_limit));

  // TRAINING
  mode_t                 mode;
  logic                  trained;
  logic                  train_failed;
  logic [1:0]            stage;
  logic [PAIRS*3-1:0]    word_delay;
  logic [PAIRS*3-1:0]    slips;
  logic [PAIRS*7-1:0]    delay_steps;

  rx_link_train #(
    .SETTLE_CYCLES     (SETTLE_CYCLES),
    .STEP_WAIT_CYCLES  (STEP_WAIT_CYCLES),
    .DWELL_WORDS       (DWELL_WORDS),
    .TURNAROUND_CYCLES (TURNAROUND_CYCLES)
  ) train (
    .clk             (clk),
    .rst             (rst),
    .run             (mode == MODE_TRAIN),
    .word            (word),
    .delay_limit     (at_limit),
    .slip            (slip),
    .delay_move      (delay_move),
    .delay_load      (delay_load),
    .stage           (stage),
    .done            (trained),
    .failed          (train_failed),
    .word_delay      (word_delay),
    .slips           (slips),
    .delay_steps     (delay_steps),
    .run_min         (run_min),
    .run_min_pair    (run_min_pair)
  );

  for (genvar k = 0; k < PAIRS; k++) begin : pair
    assign pair_status[13*k +: 13] = {word_delay[3*k +: 3], slips[3*k +: 3], delay_steps[7*k +: 7]};
  end

  // LINK FRAME
  logic in_sync;
  logic sync_lost;
  logic crc_run;
  logic frame_crc_error;
  logic [7:0] frame_status;

  rx_link_frame frame (
    .clk          (clk),
    .rst          (rst),
    .word         (word),
    .word_delay   (word_delay),
    .hunt         (mode == MODE_WAIT || mode == MODE_DATA),
    .in_sync      (in_sync),
    .sync_lost    (sync_lost),
    .crc_error    (frame_crc_error),
    .crc_run      (crc_run),
    .status_byte  (frame_status),
    .blocks       (rx_blocks),
    .blocks_valid (rx_valid)
  );

  // MODE
  logic [5:0]                      reasons;
  logic [5:0]                      pending;
  logic [$clog2(SYNC_TIMEOUT)-1:0] sync_timer;

  always_comb begin
    reasons            = '0;
    reasons[SYNC_LOST] = mode == MODE_DATA && sync_lost;
    reasons[CRC_RUN]   = mode == MODE_DATA && crc_run;
    reasons[LOCK_LOST] = mode != MODE_RESET && !locked;
    reasons[HOST]      = train_request;
    reasons[NO_SYNC]   = mode == MODE_WAIT && !in_sync && sync_timer == $bits(sync_timer)'(SYNC_TIMEOUT - 1);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode          <= MODE_RESET;
      pending       <= '0;
      sync_timer    <= '0;
      retrain_start <= 1'b0;
      cause         <= '0;
    end else begin
      retrain_start <= 1'b0;
      sync_timer    <= sync_timer + 1'b1;

      case (mode)
        MODE_RESET:
          if (locked) begin
            mode          <= MODE_TRAIN;
            retrain_start <= 1'b1;
            cause         <= pending | reasons;
            pending       <= '0;
          end else begin
            pending <= pending | reasons;
          end

        // A failed training starts again through state 0 with its cause
        MODE_TRAIN:
          if (trained) begin
            mode       <= MODE_WAIT;
            sync_timer <= '0;
          end else if (train_failed) begin
            mode    <= MODE_RESET;
            pending <= cause;
          end

        MODE_WAIT:
          if (in_sync) mode <= MODE_DATA;

        default: ;
      endcase

      if (mode != MODE_RESET && |reasons) begin
        mode    <= MODE_RESET;
        pending <= reasons;
      end
    end

  // STATUS
  // Every status output comes straight from a flop because each one is
  // sampled on clk_lane.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned        <= 1'b0;
      rx_not_aligned <= 1'b1;
      link_sync      <= 1'b0;
      state          <= 3'd0;
      status_byte    <= '0;
      crc_error      <= 1'b0;
    end else begin
      aligned        <= mode == MODE_WAIT || mode == MODE_DATA;
      rx_not_aligned <= !(mode == MODE_WAIT || mode == MODE_DATA);
      link_sync      <= in_sync;
      status_byte    <= frame_status;
      crc_error      <= frame_crc_error;
      case (mode)
        MODE_RESET: state <= 3'd0;
        MODE_TRAIN: state <= stage == 2'd0 ? 3'd2 : {1'b0, stage};
        MODE_WAIT:  state <= 3'd4;
        default:    state <= 3'd5;
      endcase
    end

endmodule
