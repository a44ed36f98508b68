// Role of one variant: pacers, calendars, builders, checkers and statistics behind the shell.
module lane_role
  import lane_pkg::*;
#(
  parameter int VARIANT     = 0,
  parameter int DATA_CYCLES = FRAME_DATA
) (
  input  logic         clk_lane,
  input  logic         rst_lane,
  input  logic [47:0]  time_count,
  input  logic         rx_aligned_lane,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [31:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  output logic [31:0]  build_word,
  output logic [131:0] tx_blocks,

  input  logic         clk_rx,
  input  logic         rst_rx,
  input  logic [47:0]  time_count_rx,
  input  logic [131:0] rx_blocks,
  input  logic         rx_valid
);

  localparam int CLIENTS    = slots_of(VARIANT);
  localparam int PER_CLIENT = per_client_of(VARIANT);

  localparam int WINDOW_CALENDAR    = 1;
  localparam int WINDOW_PACER       = 2;
  localparam int WINDOW_BUILDER     = 3;
  localparam int WINDOW_INJECTOR    = 5;
  localparam int WINDOW_RX_CALENDAR = 6;
  localparam int WINDOW_STATS       = 7;

  assign build_word = {8'd2, 8'(PER_CLIENT), 8'(CLIENTS), VARIANT == 0 ? 8'h0A : 8'h0B};

  // RESET TREE
  // Every unit instance takes its reset from a flop of its own on each of its
  // clocks, so no reset net spans the die. The units register it once more,
  // which puts the release of every role flop two cycles after rst_lane or
  // rst_rx falls. The shell's bus master waits out the same two cycles.
  localparam int LANE_REGS        = 0;
  localparam int LANE_OVERHEAD    = 1;
  localparam int LANE_CALENDAR    = 2;
  localparam int LANE_PACERS      = 3;
  localparam int LANE_BUILDERS    = 4;
  localparam int LANE_INJECTOR    = 5;
  localparam int LANE_RX_CALENDAR = 6;
  localparam int LANE_STATS       = 7;
  localparam int LANE_RESETS      = 8;

  localparam int RX_OVERHEAD      = 0;
  localparam int RX_CALENDAR      = 1;
  localparam int RX_CALENDAR_REGS = 2;
  localparam int RX_CHECKERS      = 3;
  localparam int RX_MERGE         = 4;
  localparam int RX_STATS         = 5;
  localparam int RX_RESETS        = 6;

  logic [LANE_RESETS-1:0] lane_reset;
  logic [RX_RESETS-1:0]   rx_reset;

  for (genvar i = 0; i < LANE_RESETS; i++) begin : lane_reset_copy
    (* keep *) always_ff @(posedge clk_lane or posedge rst_lane)
      if (rst_lane) lane_reset[i] <= 1'b1;
      else lane_reset[i] <= 1'b0;
  end

  for (genvar i = 0; i < RX_RESETS; i++) begin : rx_reset_copy
    (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
      if (rst_rx) rx_reset[i] <= 1'b1;
      else rx_reset[i] <= 1'b0;
  end

  // REGISTER WINDOWS
  logic [7:0]        unit_present;
  logic [7:0]        unit_req;
  logic [7:0]        unit_write;
  logic [7:0][15:0]  unit_addr;
  logic [7:0][31:0]  unit_wdata;
  logic [7:0]        unit_ack;
  logic [7:0][31:0]  unit_rdata;
  logic [7:0]        unit_err;

  always_comb begin
    unit_present = '0;
    unit_present[WINDOW_CALENDAR]    = 1'b1;
    unit_present[WINDOW_PACER]       = 1'b1;
    unit_present[WINDOW_BUILDER]     = 1'b1;
    unit_present[WINDOW_INJECTOR]    = 1'b1;
    unit_present[WINDOW_RX_CALENDAR] = 1'b1;
    unit_present[WINDOW_STATS]       = 1'b1;
  end

  role_regs #(.UNITS(8)) regs (
    .clk(clk_lane), .rst(lane_reset[LANE_REGS]),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_err,
    .unit_present, .unit_req, .unit_write, .unit_addr, .unit_wdata, .unit_ack, .unit_rdata, .unit_err
  );

  assign unit_ack[0]   = 1'b0;
  assign unit_rdata[0] = '0;
  assign unit_err[0]   = 1'b0;
  assign unit_ack[4]   = 1'b0;
  assign unit_rdata[4] = '0;
  assign unit_err[4]   = 1'b0;

  // RECEIVED OVERHEAD
  logic        oh_rx_valid;
  logic [63:0] oh_rx_fields;
  logic        rx_frame_locked;
  logic        oh_valid;
  logic [63:0] oh_fields;
  logic        rx_locked;

  oh_cross overhead_cross (
    .clk_rx, .rst_rx(rx_reset[RX_OVERHEAD]), .oh_rx_valid, .oh_rx_fields, .rx_frame_locked,
    .clk_lane, .rst_lane(lane_reset[LANE_OVERHEAD]), .oh_valid, .oh_fields, .rx_locked
  );

  // TRANSMIT CALENDAR
  logic            sched_overhead;
  logic            sched_data;
  logic [1:0][6:0] sched_client;
  logic [131:0]    oh_blocks;

  tx_calendar #(.VARIANT(VARIANT), .DATA_CYCLES(DATA_CYCLES)) transmit_calendar (
    .clk(clk_lane), .rst(lane_reset[LANE_CALENDAR]),
    .reg_req(unit_req[WINDOW_CALENDAR]), .reg_write(unit_write[WINDOW_CALENDAR]), .reg_addr(unit_addr[WINDOW_CALENDAR]),
    .reg_wdata(unit_wdata[WINDOW_CALENDAR]),
    .reg_ack(unit_ack[WINDOW_CALENDAR]), .reg_rdata(unit_rdata[WINDOW_CALENDAR]), .reg_err(unit_err[WINDOW_CALENDAR]),
    .oh_valid, .oh_fields, .rx_locked, .rx_aligned(rx_aligned_lane),
    .sched_overhead, .sched_data, .sched_client, .oh_blocks
  );

  // PACERS
  logic [CLIENTS-1:0]      choice_valid;
  logic [CLIENTS-1:0][INDEX_BITS-1:0] choice_stream;
  logic [1:0]              take_valid;
  logic [1:0][6:0]         take_client;
  logic [1:0][INDEX_BITS-1:0] take_stream;

  pacer_array #(.VARIANT(VARIANT)) pacers (
    .clk_lane, .rst(lane_reset[LANE_PACERS]),
    .reg_req(unit_req[WINDOW_PACER]), .reg_write(unit_write[WINDOW_PACER]), .reg_addr(unit_addr[WINDOW_PACER]),
    .reg_wdata(unit_wdata[WINDOW_PACER]),
    .reg_ack(unit_ack[WINDOW_PACER]), .reg_err(unit_err[WINDOW_PACER]), .reg_rdata(unit_rdata[WINDOW_PACER]),
    .time_count, .choice_valid, .choice_stream, .take_valid, .take_client, .take_stream
  );

  // PACKET BUILDERS
  logic [1:0]      tx_start_valid;
  logic [1:0][7:0] tx_start_stream;
  logic [1:0][6:0] tx_block_client;
  logic [131:0]    built_blocks;
  logic [1:0]      inject_kind;
  logic [6:0]      inject_client;
  logic            inject_done;

  tx_builders #(.VARIANT(VARIANT)) builders (
    .clk(clk_lane), .rst(lane_reset[LANE_BUILDERS]), .time_count,
    .reg_req(unit_req[WINDOW_BUILDER]), .reg_write(unit_write[WINDOW_BUILDER]), .reg_addr(unit_addr[WINDOW_BUILDER]),
    .reg_wdata(unit_wdata[WINDOW_BUILDER]),
    .reg_ack(unit_ack[WINDOW_BUILDER]), .reg_rdata(unit_rdata[WINDOW_BUILDER]), .reg_err(unit_err[WINDOW_BUILDER]),
    .sched_overhead, .sched_data, .sched_client, .oh_blocks,
    .choice_valid, .choice_stream, .take_valid, .take_client, .take_stream,
    .tx_start_valid, .tx_start_stream,
    .inject_kind, .inject_client, .inject_done,
    .tx_blocks(built_blocks), .tx_block_client
  );

  // ERROR INJECTOR
  error_injector injector (
    .clk(clk_lane), .rst(lane_reset[LANE_INJECTOR]),
    .reg_req(unit_req[WINDOW_INJECTOR]), .reg_write(unit_write[WINDOW_INJECTOR]), .reg_addr(unit_addr[WINDOW_INJECTOR]),
    .reg_wdata(unit_wdata[WINDOW_INJECTOR]),
    .reg_ack(unit_ack[WINDOW_INJECTOR]), .reg_rdata(unit_rdata[WINDOW_INJECTOR]), .reg_err(unit_err[WINDOW_INJECTOR]),
    .blocks_in(built_blocks), .block_client(tx_block_client), .blocks_out(tx_blocks),
    .inject_kind, .inject_client, .inject_done
  );

  // RECEIVE CALENDAR
  localparam int PAIR_BITS = $clog2(CLIENTS / 2);

  logic [PAIR_BITS:0]  calendar_address;
  logic [1:0][6:0]     calendar_entry;
  logic [1:0]          client_valid;
  logic [1:0][6:0]     client_id;
  logic [1:0][65:0]    client_block;
  logic [1:0]          client_report;
  logic                resync;
  logic                block_phase;
  logic [5:0]          frame_index;
  logic                calendar_in_use;
  logic                calendar_known;
  logic                switch_armed;
  logic                oh_crc_error;
  logic                lock_lost;

  rx_calendar #(.VARIANT(VARIANT), .DATA_CYCLES(DATA_CYCLES)) receive_calendar (
    .clk_rx, .rst_rx(rx_reset[RX_CALENDAR]), .rx_blocks, .rx_valid,
    .calendar_address, .calendar_entry,
    .client_valid, .client_id, .client_block, .client_report, .resync,
    .oh_rx_valid, .oh_rx_fields, .rx_frame_locked,
    .block_phase, .frame_index, .calendar_in_use, .calendar_known, .switch_armed, .oh_crc_error, .lock_lost
  );

  rx_calendar_regs #(.VARIANT(VARIANT)) receive_calendar_regs (
    .clk_lane, .rst_lane(lane_reset[LANE_RX_CALENDAR]),
    .reg_req(unit_req[WINDOW_RX_CALENDAR]), .reg_write(unit_write[WINDOW_RX_CALENDAR]),
    .reg_addr(unit_addr[WINDOW_RX_CALENDAR]), .reg_wdata(unit_wdata[WINDOW_RX_CALENDAR]),
    .reg_ack(unit_ack[WINDOW_RX_CALENDAR]), .reg_rdata(unit_rdata[WINDOW_RX_CALENDAR]),
    .reg_err(unit_err[WINDOW_RX_CALENDAR]),
    .clk_rx, .rst_rx(rx_reset[RX_CALENDAR_REGS]), .calendar_address, .calendar_entry,
    .rx_frame_locked, .block_phase, .frame_index, .calendar_in_use, .calendar_known, .switch_armed,
    .oh_crc_error, .lock_lost
  );

  // RECEIVE CHECKERS
  logic [1:0]           packet_valid;
  rx_event_t [1:0]      packet_event;
  logic [1:0]           report_valid;
  rx_event_t [1:0]      report_event;
  logic                 rx_event_valid;
  rx_event_t            rx_event;
  logic                 event_overflow;

  rx_checkers #(.VARIANT(VARIANT)) checkers (
    .clk_rx, .rst_rx(rx_reset[RX_CHECKERS]), .client_valid, .client_id, .client_block, .client_report, .resync, .time_count_rx,
    .packet_valid, .packet_event, .report_valid, .report_event
  );

  rx_event_merge #(.VARIANT(VARIANT)) event_merge (
    .clk_rx, .rst_rx(rx_reset[RX_MERGE]), .packet_valid, .packet_event, .report_valid, .report_event,
    .rx_event_valid, .rx_event, .event_overflow
  );

  // STATISTICS
  stats #(.VARIANT(VARIANT), .STREAMS(streams_of(VARIANT))) statistics (
    .clk_lane, .rst_lane(lane_reset[LANE_STATS]), .clk_rx, .rst_rx(rx_reset[RX_STATS]),
    .reg_req(unit_req[WINDOW_STATS]), .reg_write(unit_write[WINDOW_STATS]), .reg_addr(unit_addr[WINDOW_STATS]),
    .reg_wdata(unit_wdata[WINDOW_STATS]),
    .reg_ack(unit_ack[WINDOW_STATS]), .reg_rdata(unit_rdata[WINDOW_STATS]), .reg_err(unit_err[WINDOW_STATS]),
    .rx_event_valid, .rx_event, .rx_event_lost(event_overflow), .tx_start_valid, .tx_start_stream
  );

endmodule
