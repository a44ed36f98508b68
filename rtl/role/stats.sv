// Per-stream and per-client statistics with the sequence check, behind register window 0x0007_0000.
module stats #(
  parameter int VARIANT = 0,
  parameter int STREAMS = 160
) (
  input  logic                clk_lane,
  input  logic                rst_lane,
  input  logic                clk_rx,
  input  logic                rst_rx,

  input  logic                rx_event_valid,
  input  lane_pkg::rx_event_t rx_event,
  input  logic                rx_event_lost,   // dropped before the statistics

  input  logic [1:0]          tx_start_valid,
  input  logic [1:0][7:0]     tx_start_stream,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_err
);

  localparam int CLIENTS     = lane_pkg::slots_of(VARIANT);
  localparam int START_DEPTH = 64;  // per position, twice the worst burst backlog

  // RESET COPIES
  // Each block leaves reset from a flop of its own, one cycle after rst_lane
  // or rst_rx falls. The copies are kept apart so that no single reset net
  // reaches across the whole unit.
  logic       rst_events;     // lane side of the event path
  logic       rst_starts;
  logic       rst_registers;
  logic [4:0] rst_store;
  logic       rst_receive;

  (* keep *) always_ff @(posedge clk_lane or posedge rst_lane)
    if (rst_lane) rst_events <= 1'b1; else rst_events <= 1'b0;

  (* keep *) always_ff @(posedge clk_lane or posedge rst_lane)
    if (rst_lane) rst_starts <= 1'b1; else rst_starts <= 1'b0;

  (* keep *) always_ff @(posedge clk_lane or posedge rst_lane)
    if (rst_lane) rst_registers <= 1'b1; else rst_registers <= 1'b0;

  for (genvar k = 0; k < 5; k++) begin : store_reset
    (* keep *) always_ff @(posedge clk_lane or posedge rst_lane)
      if (rst_lane) rst_store[k] <= 1'b1; else rst_store[k] <= 1'b0;
  end

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) rst_receive <= 1'b1; else rst_receive <= 1'b0;

  // RECEIVE EVENTS
  logic                event_valid;
  lane_pkg::rx_event_t event_data;
  logic [8:0]          event_row;
  logic                event_drop;
  logic                event_ready;
  logic                event_overflow;

  stats_events #(.STREAMS(STREAMS), .CLIENTS(CLIENTS)) events (
    .clk_rx,
    .rst_rx  (rst_receive),
    .rx_event_valid,
    .rx_event,
    .rx_event_lost,
    .clk_lane,
    .rst_lane(rst_events),
    .event_valid,
    .event_data,
    .event_row,
    .event_drop,
    .event_ready,
    .overflow(event_overflow)
  );

  // PACKET STARTS
  // One queue per transmit position, served in turn into a skid buffer.
  localparam int SW = $clog2(START_DEPTH);

  logic [1:0][SW:0] start_head;
  logic [1:0][SW:0] start_tail;
  logic [1:0]       start_waiting;
  logic [1:0]       start_full;
  logic [1:0][7:0]  start_next;
  logic [1:0]       start_pop;
  logic             start_lost;
  logic             start_turn;
  logic             start_side;
  logic             queue_valid;
  logic             queue_ready;
  logic             start_valid;
  logic [7:0]       start_stream;
  logic             start_drop;
  logic             start_ready;

  for (genvar p = 0; p < 2; p++) begin : start_queue
    logic [7:0] queue [START_DEPTH];

    always_ff @(posedge clk_lane)
      if (tx_start_valid[p] && !start_full[p]) queue[start_tail[p][SW-1:0]] <= tx_start_stream[p];

    assign start_next[p]    = queue[start_head[p][SW-1:0]];
    assign start_waiting[p] = start_head[p] != start_tail[p];
    assign start_full[p]    = start_head[p] == {~start_tail[p][SW], start_tail[p][SW-1:0]};

    always_ff @(posedge clk_lane or posedge rst_starts)
      if (rst_starts) begin
        start_head[p] <= '0;
        start_tail[p] <= '0;
      end else begin
        if (start_pop[p]) start_head[p] <= start_head[p] + 1'b1;
        if (tx_start_valid[p] && !start_full[p]) start_tail[p] <= start_tail[p] + 1'b1;
      end
  end

  assign start_side  = &start_waiting ? start_turn : start_waiting[1];
  assign queue_valid = |start_waiting;
  assign start_pop   = {2{queue_valid && queue_ready}} & {start_side, !start_side};
  assign start_lost  = |(tx_start_valid & start_full);

  always_ff @(posedge clk_lane or posedge rst_starts)
    if (rst_starts) start_turn <= 1'b0;
    else if (queue_valid && queue_ready) start_turn <= !start_side;

  stats_skid #(.WIDTH(9)) start_skid (
    .clk      (clk_lane),
    .rst      (rst_starts),
    .in_valid (queue_valid),
    .in_data  ({32'(start_next[start_side]) >= STREAMS, start_next[start_side]}),
    .in_ready (queue_ready),
    .out_valid(start_valid),
    .out_data ({start_drop, start_stream}),
    .out_ready(start_ready)
  );

  // COUNTER STORE
  logic             host_valid;
  logic             host_clear;
  logic [8:0]       host_row;
  logic             host_ready;
  logic             host_done;
  logic [7:0][63:0] host_counters;
  logic             flush_all;
  logic             clear_all;

  stats_store #(.STREAMS(STREAMS), .CLIENTS(CLIENTS)) store (
    .clk         (clk_lane),
    .rst         (rst_store),
    .host_valid,
    .host_clear,
    .host_row,
    .host_ready,
    .host_done,
    .host_counters,
    .event_valid,
    .event_data,
    .event_row,
    .event_drop,
    .event_ready,
    .start_valid,
    .start_stream,
    .start_drop,
    .start_ready,
    .flush_all,
    .clear_all
  );

  // REGISTERS
  stats_registers #(.STREAMS(STREAMS), .CLIENTS(CLIENTS)) registers (
    .clk     (clk_lane),
    .rst     (rst_registers),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .reg_err,
    .host_valid,
    .host_clear,
    .host_row,
    .host_ready,
    .host_done,
    .host_counters,
    .flush_all,
    .clear_all,
    .overflow(event_overflow || start_lost)
  );

endmodule
