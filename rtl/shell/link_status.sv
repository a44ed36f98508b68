// Link registers of the shell, with the receive link status carried to clk_lane.
module link_status (
  input  logic                          clk,               // clk_lane
  input  logic                          rst,               // lane reset
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // only LINK_CONTROL bit 0 is written
  input  logic [31:0]                   reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_err,
  input  logic                          tx_pll_locked,     // asynchronous
  input  logic                          rx_pll_locked,     // asynchronous
  input  logic                          rx_clock_lost,
  output logic                          rx_aligned_lane,
  input  logic                          clk_rx,
  input  logic                          rx_aligned,
  input  logic                          rx_link_sync,
  input  logic [2:0]                    rx_state,
  input  logic [7:0]                    rx_status_byte,
  input  logic                          rx_retrain_start,
  input  logic [5:0]                    rx_cause,
  input  logic                          rx_crc_error,
  input  logic [lane_pkg::PAIRS*13-1:0] rx_pair_status,
  input  logic [7:0]                    rx_run_min,
  input  logic [4:0]                    rx_run_min_pair,
  output logic                          train_request      // on clk_rx
);

  import lane_pkg::*;

  localparam logic [15:0] LINK_STATUS     = 16'h0010;
  localparam logic [15:0] LINK_RETRAINS   = 16'h0014;
  localparam logic [15:0] LINK_CRC_ERRORS = 16'h0018;
  localparam logic [15:0] LINK_CAUSE      = 16'h001C;
  localparam logic [15:0] LINK_CONTROL    = 16'h0020;
  localparam logic [15:0] LINK_RUN_MIN    = 16'h0024;
  localparam logic [15:0] PAIR_STATUS     = 16'h0040;

  localparam int CLOCK_LOST = 2;
  localparam int LOCK_LOST  = 3;

  // LEVELS
  logic                 tx_locked;
  logic                 rx_locked;
  logic                 aligned;
  logic                 link_sync;
  logic [2:0]           state;
  logic [7:0]           status_byte;
  logic [5:0]           cause_level;
  logic [PAIRS*13-1:0]  pair_status;
  logic [7:0]           run_min;
  logic [4:0]           run_min_pair;

  sync_bit tx_lock_sync (.clk(clk), .rst(rst), .in(tx_pll_locked), .out(tx_locked));
  sync_bit rx_lock_sync (.clk(clk), .rst(rst), .in(rx_pll_locked), .out(rx_locked));

  sync_bit #(.WIDTH(1 + 1 + 3 + 8 + 6 + PAIRS*13 + 8 + 5)) status_sync (
    .clk (clk),
    .rst (rst),
    .in  ({rx_aligned, rx_link_sync, rx_state, rx_status_byte, rx_cause, rx_pair_status, rx_run_min,
           rx_run_min_pair}),
    .out ({aligned, link_sync, state, status_byte, cause_level, pair_status, run_min, run_min_pair})
  );

  assign rx_aligned_lane = aligned;

  // EVENTS
  // Both sides of every pulse crossing take the lane reset only. A receive
  // reset alone would clear one toggle and leave the other, which gives a
  // false pulse. The receive-side flops hold still through the release
  // because their pulse input is low while rx_link is in its own reset.
  logic retrain_started;
  logic crc_failed;
  logic train_now;

  pulse_cross retrain_cross (
    .source_clk   (clk_rx),
    .source_rst   (rst),
    .source_pulse (rx_retrain_start),
    .target_clk   (clk),
    .target_rst   (rst),
    .target_pulse (retrain_started)
  );

  pulse_cross crc_cross (
    .source_clk   (clk_rx),
    .source_rst   (rst),
    .source_pulse (rx_crc_error),
    .target_clk   (clk),
    .target_rst   (rst),
    .target_pulse (crc_failed)
  );

  pulse_cross train_cross (
    .source_clk   (clk),
    .source_rst   (rst),
    .source_pulse (train_now),
    .target_clk   (clk_rx),
    .target_rst   (rst),
    .target_pulse (train_request)
  );

  // CAUSE
  // The cause is a level beside the pulse, so it is taken two cycles after the
  // pulse to let every bit settle. A training after a receive reset reports
  // cause 0, and the reset reason seen here is shown instead.
  logic [1:0] cause_delay;
  logic       clock_lost_last;
  logic       rx_locked_last;
  logic [5:0] reset_reasons;
  logic [5:0] cause;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cause_delay     <= '0;
      clock_lost_last <= 1'b1;
      rx_locked_last  <= 1'b0;
      reset_reasons   <= '0;
      cause           <= '0;
    end else begin
      cause_delay     <= {cause_delay[0], retrain_started};
      clock_lost_last <= rx_clock_lost;
      rx_locked_last  <= rx_locked;

      if (cause_delay[1]) begin
        cause         <= cause_level != '0 ? cause_level : reset_reasons;
        reset_reasons <= '0;
      end
      if (rx_clock_lost && !clock_lost_last) reset_reasons[CLOCK_LOST] <= 1'b1;
      if (!rx_locked && rx_locked_last) reset_reasons[LOCK_LOST] <= 1'b1;
    end

  // REQUEST STAGES
  // The port is registered as it arrives and decoded in a second stage, so
  // the wire from the bus master ends in a flop and every select is a flop.
  // The acknowledge comes three cycles after the request.
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic        request_train;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_train   <= 1'b0;
    end else begin
      request <= reg_req;
      if (reg_req) begin
        request_write   <= reg_write;
        request_address <= reg_addr;
        request_train   <= reg_wdata[0];
      end
    end

  logic        decoded;
  logic        decoded_write;
  logic        write_legal;
  logic        select_status;
  logic        select_retrains;
  logic        select_crc_errors;
  logic        select_cause;
  logic        select_run_min;
  logic        select_pair;
  logic [4:0]  pair_index;
  logic        clear_retrains;
  logic        clear_crc_errors;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decoded           <= 1'b0;
      decoded_write     <= 1'b0;
      write_legal       <= 1'b0;
      select_status     <= 1'b0;
      select_retrains   <= 1'b0;
      select_crc_errors <= 1'b0;
      select_cause      <= 1'b0;
      select_run_min    <= 1'b0;
      select_pair       <= 1'b0;
      pair_index        <= '0;
      clear_retrains    <= 1'b0;
      clear_crc_errors  <= 1'b0;
      train_now         <= 1'b0;
    end else begin
      decoded           <= request;
      decoded_write     <= request_write;
      write_legal       <= request_address == LINK_RETRAINS || request_address == LINK_CRC_ERRORS
                           || request_address == LINK_CONTROL;
      select_status     <= request_address == LINK_STATUS;
      select_retrains   <= request_address == LINK_RETRAINS;
      select_crc_errors <= request_address == LINK_CRC_ERRORS;
      select_cause      <= request_address == LINK_CAUSE;
      select_run_min    <= request_address == LINK_RUN_MIN;
      select_pair       <= request_address >= PAIR_STATUS && request_address < PAIR_STATUS + 16'(4 * PAIRS)
                           && request_address[1:0] == 2'b00;
      pair_index        <= 5'((request_address - PAIR_STATUS) >> 2);
      clear_retrains    <= request && request_write && request_address == LINK_RETRAINS;
      clear_crc_errors  <= request && request_write && request_address == LINK_CRC_ERRORS;
      train_now         <= request && request_write && request_address == LINK_CONTROL && request_train;
    end

  // COUNTERS
  // A clear and an event in the same cycle leave the count at 1.
  logic [31:0] retrains;
  logic [31:0] crc_errors;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      retrains   <= '0;
      crc_errors <= '0;
    end else begin
      if (clear_retrains) retrains <= 32'(retrain_started);
      else if (retrain_started && retrains != '1) retrains <= retrains + 1'b1;

      if (clear_crc_errors) crc_errors <= 32'(crc_failed);
      else if (crc_failed && crc_errors != '1) crc_errors <= crc_errors + 1'b1;
    end

  // REGISTER PORT
  logic [12:0] pair_word;

  assign pair_word = pair_status[13*pair_index +: 13];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= decoded;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (decoded) begin
        if (decoded_write)
          reg_err <= !write_legal;
        else if (select_pair)
          reg_rdata <= {17'b0, pair_word[12:10], 1'b0, pair_word[9:7], 1'b0, pair_word[6:0]};
        else if (select_status)
          reg_rdata <= {16'b0, status_byte, 1'b0, state, link_sync, aligned, rx_locked, tx_locked};
        else if (select_retrains)
          reg_rdata <= retrains;
        else if (select_crc_errors)
          reg_rdata <= crc_errors;
        else if (select_cause)
          reg_rdata <= {26'b0, cause};
        else if (select_run_min)
          reg_rdata <= {19'b0, run_min_pair, run_min};
        else
          reg_err <= 1'b1;
      end
    end

endmodule
