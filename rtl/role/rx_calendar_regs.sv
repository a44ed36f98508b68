// Register window of the receive calendar, with the calendar memories and the receive status kept on the lane clock.
module rx_calendar_regs
  import lane_pkg::*;
#(
  parameter int VARIANT    = 0,
  localparam int SLOTS     = slots_of(VARIANT),
  localparam int PAIR_BITS = $clog2(SLOTS / 2)
) (
  input  logic                 clk_lane,
  input  logic                 rst_lane,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // only bits 6:0 are ever written
  input  logic [31:0]          reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_err,

  input  logic                 clk_rx,
  input  logic                 rst_rx,

  // CALENDAR READ PORT
  input  logic [PAIR_BITS:0]   calendar_address,
  output logic [1:0][6:0]      calendar_entry,

  // RECEIVE STATUS
  input  logic                 rx_frame_locked,
  input  logic                 block_phase,
  input  logic [5:0]           frame_index,
  input  logic                 calendar_in_use,
  input  logic                 calendar_known,
  input  logic                 switch_armed,
  input  logic                 oh_crc_error,
  input  logic                 lock_lost
);

  localparam int DEPTH = 2 ** (PAIR_BITS + 1);

  // UNIT RESETS
  logic lane_reset;
  logic receive_reset;

  (* keep *) always_ff @(posedge clk_lane or posedge rst_lane)
    if (rst_lane) lane_reset <= 1'b1;
    else lane_reset <= 1'b0;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) receive_reset <= 1'b1;
    else receive_reset <= 1'b0;

  // RESETS SEEN ACROSS
  // The status handshake and the event toggles are cleared only by the lane reset, on
  // both clocks, so a receive reset never changes a flop of the lane side between edges.
  logic lane_reset_rx;
  logic rx_reset_seen;

  sync_bit #(.RESET_VALUE(1'b1)) lane_reset_sync (
    .clk(clk_rx), .rst(lane_reset), .in(1'b0), .out(lane_reset_rx)
  );

  sync_bit #(.RESET_VALUE(1'b1)) rx_reset_sync (
    .clk(clk_lane), .rst(lane_reset), .in(receive_reset), .out(rx_reset_seen)
  );

  // STATUS SNAPSHOT
  typedef struct packed {
    logic       locked;
    logic       phase;
    logic [5:0] index;
    logic       in_use;
    logic       known;
    logic       armed;
  } status_t;

  status_t status_rx;
  status_t status_hold;
  logic    status_loaded;
  logic    status_request;
  logic    status_acknowledge;
  logic    status_acknowledge_rx;
  logic    status_request_lane;

  assign status_rx = {rx_frame_locked, block_phase, frame_index, calendar_in_use, calendar_known,
                      switch_armed};

  sync_bit acknowledge_sync (
    .clk(clk_rx), .rst(lane_reset_rx), .in(status_acknowledge), .out(status_acknowledge_rx)
  );

  // The hold loads one cycle and the request toggles the next, and neither happens
  // while the receive reset is asserted. A load cut by the reset's assertion is
  // therefore never offered, and the hold has no reset of its own that could change
  // it while the lane side takes it.
  always_ff @(posedge clk_rx or posedge lane_reset_rx)
    if (lane_reset_rx) begin
      status_loaded  <= 1'b0;
      status_request <= 1'b0;
    end else if (receive_reset) begin
      status_loaded <= 1'b0;
    end else if (status_loaded) begin
      status_loaded  <= 1'b0;
      status_request <= !status_request;
    end else if (status_acknowledge_rx == status_request) begin
      status_loaded <= 1'b1;
    end

  always_ff @(posedge clk_rx)
    if (!receive_reset && !status_loaded && status_acknowledge_rx == status_request)
      status_hold <= status_rx;

  sync_bit request_sync (
    .clk(clk_lane), .rst(lane_reset), .in(status_request), .out(status_request_lane)
  );

  logic       status_fresh;
  logic       locked;
  logic       phase;
  logic [5:0] index;
  logic       in_use;
  logic       in_use_known;  // a calendar has been taken from an overhead since the lane reset
  logic       armed;
  logic       outage;        // receive reset seen and no snapshot taken since

  always_ff @(posedge clk_lane or posedge lane_reset)
    if (lane_reset) status_acknowledge <= 1'b0;
    else status_acknowledge <= status_request_lane;

  assign status_fresh = status_request_lane != status_acknowledge;

  always_ff @(posedge clk_lane or posedge lane_reset)
    if (lane_reset) begin
      locked       <= 1'b0;
      armed        <= 1'b0;
      phase        <= 1'b0;
      index        <= '0;
      in_use       <= 1'b0;
      in_use_known <= 1'b0;
    end else if (status_fresh) begin
      locked <= status_hold.locked;
      armed  <= status_hold.armed;
      phase  <= status_hold.phase;
      index  <= status_hold.index;
      if (status_hold.known) begin
        in_use       <= status_hold.in_use;
        in_use_known <= 1'b1;
      end
    end

  // No snapshot is offered during a receive reset, so lock and armed are masked
  // until the first one after it.
  always_ff @(posedge clk_lane or posedge lane_reset)
    if (lane_reset) outage <= 1'b1;
    else if (rx_reset_seen) outage <= 1'b1;
    else if (status_fresh) outage <= 1'b0;

  // EVENT COUNTS
  logic crc_error_lane;
  logic lock_lost_lane;

  pulse_cross crc_error_cross (
    .source_clk(clk_rx), .source_rst(lane_reset_rx), .source_pulse(oh_crc_error),
    .target_clk(clk_lane), .target_rst(lane_reset), .target_pulse(crc_error_lane)
  );

  pulse_cross lock_lost_cross (
    .source_clk(clk_rx), .source_rst(lane_reset_rx), .source_pulse(lock_lost),
    .target_clk(clk_lane), .target_rst(lane_reset), .target_pulse(lock_lost_lane)
  );

  // REQUEST
  // The request flops have no reset. The request is qualified by lane_reset
  // one stage later, so one taken in the first cycle after the reset is served.
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [6:0]  request_data;

  always_ff @(posedge clk_lane) begin
    request       <= reg_req;
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_data  <= reg_wdata[6:0];
  end

  // REGISTER DECODE
  // RX_CAL_B starts on the first 256-byte page after RX_CAL_A, which is
  // 0x0200 with 20 slots and 0x0300 with 80.
  localparam logic [15:0] CALENDAR_A_BASE = 16'h0100;
  localparam logic [15:0] CALENDAR_B_BASE = 16'((32'h0100 + 4 * SLOTS + 32'hFF) & 32'hFF00);

  logic               in_calendar_a;
  logic               in_calendar_b;
  logic               decoded;
  logic               decoded_write;
  logic [6:0]         decoded_data;
  logic               is_status;
  logic               is_crc_errors;
  logic               is_lock_losses;
  logic               is_calendar;
  logic               calendar_select;  // 0 for RX_CAL_A, 1 for RX_CAL_B
  logic [PAIR_BITS:0] slot;

  assign in_calendar_a = request_addr >= CALENDAR_A_BASE && request_addr < CALENDAR_A_BASE + 16'(4 * SLOTS);
  assign in_calendar_b = request_addr >= CALENDAR_B_BASE && request_addr < CALENDAR_B_BASE + 16'(4 * SLOTS);

  always_ff @(posedge clk_lane or posedge lane_reset)
    if (lane_reset) decoded <= 1'b0;
    else decoded <= request;

  always_ff @(posedge clk_lane) begin
    decoded_write   <= request_write;
    decoded_data    <= request_data;
    is_status       <= request_addr == 16'h0000;
    is_crc_errors   <= request_addr == 16'h0004;
    is_lock_losses  <= request_addr == 16'h0008;
    is_calendar     <= (in_calendar_a || in_calendar_b) && request_addr[1:0] == 2'b00;
    calendar_select <= in_calendar_b;
    slot            <= (PAIR_BITS+1)'((request_addr - (in_calendar_b ? CALENDAR_B_BASE : CALENDAR_A_BASE)) >> 2);
  end

  logic               refuse;
  logic               calendar_write;
  logic [PAIR_BITS:0] memory_address;

  assign refuse         = !(is_status || is_crc_errors || is_lock_losses || is_calendar)
                          || (decoded_write && is_status)
                          || (decoded_write && is_calendar && in_use_known && calendar_select == in_use);
  assign calendar_write = decoded && decoded_write && is_calendar && !refuse;
  assign memory_address = {calendar_select, slot[PAIR_BITS:1]};

  // COUNTERS
  logic [31:0] crc_errors;
  logic [31:0] lock_losses;
  logic        clear_crc_errors;
  logic        clear_lock_losses;

  assign clear_crc_errors  = decoded && decoded_write && is_crc_errors;
  assign clear_lock_losses = decoded && decoded_write && is_lock_losses;

  // A clear in the cycle of an increment leaves a count of one. The carry out
  // of the increment marks the saturated count.
  function automatic logic [31:0] count_step(input logic [31:0] count, input logic clear, input logic increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    if (clear) return {31'd0, increment};
    return sum[32] ? count : sum[31:0];
  endfunction

  always_ff @(posedge clk_lane or posedge lane_reset)
    if (lane_reset) begin
      crc_errors  <= '0;
      lock_losses <= '0;
    end else begin
      crc_errors  <= count_step(crc_errors, clear_crc_errors, crc_error_lane);
      lock_losses <= count_step(lock_losses, clear_lock_losses, lock_lost_lane);
    end

  // CALENDAR MEMORIES
  // Written and read back on the lane clock, read by the demapper on the receive clock.
  // The receive side reads only the calendar in use, which the host cannot write.
  logic [1:0][6:0] lane_entry;

  for (genvar parity = 0; parity < 2; parity++) begin : calendar
    logic [6:0] memory [DEPTH];

    initial
      for (int a = 0; a < DEPTH; a++) memory[a] = NO_CLIENT;

    always_ff @(posedge clk_lane) begin
      if (calendar_write && slot[0] == 1'(parity)) memory[memory_address] <= decoded_data;
      lane_entry[parity] <= memory[memory_address];
    end

    always_ff @(posedge clk_rx)
      calendar_entry[parity] <= memory[calendar_address];
  end

  // RESPONSE
  logic       pending;
  logic       pending_err;
  logic [1:0] pending_kind;  // 0 status, 1 CRC errors, 2 lock losses, 3 calendar
  logic       pending_odd;

  always_ff @(posedge clk_lane or posedge lane_reset)
    if (lane_reset) begin
      pending <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      pending <= decoded;
      reg_ack <= pending;
      reg_err <= pending && pending_err;
    end

  always_ff @(posedge clk_lane) begin
    pending_err  <= refuse;
    pending_kind <= is_calendar ? 2'd3 : is_lock_losses ? 2'd2 : is_crc_errors ? 2'd1 : 2'd0;
    pending_odd  <= slot[0];

    unique case (pending_kind)
      2'd0: reg_rdata <= {16'h0, 2'b00, index, 4'h0, armed && !outage, in_use, phase, locked && !outage};
      2'd1: reg_rdata <= crc_errors;
      2'd2: reg_rdata <= lock_losses;
      default: reg_rdata <= {25'h0, lane_entry[pending_odd]};
    endcase
    if (!pending || pending_err) reg_rdata <= '0;
  end

endmodule
