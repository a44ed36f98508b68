// Receive events crossing from clk_rx to clk_lane, with lost events reported in band.
module stats_events #(
  parameter int DEPTH_LOG2 = 5,
  parameter int STREAMS    = 160,
  parameter int CLIENTS    = 20
) (
  input  logic                clk_rx,
  input  logic                rst_rx,
  input  logic                rx_event_valid,
  input  lane_pkg::rx_event_t rx_event,
  input  logic                rx_event_lost,

  input  logic                clk_lane,
  input  logic                rst_lane,
  output logic                event_valid,
  output lane_pkg::rx_event_t event_data,
  output logic [8:0]          event_row,     // stream s, or 256 + client c
  output logic                event_drop,
  input  logic                event_ready,
  output logic                overflow       // one-cycle pulse
);

  typedef struct packed {
    logic                lost;       // events were lost before this entry
    logic                has_event;
    lane_pkg::rx_event_t data;
  } entry_t;

  // RECEIVE SIDE
  // The lost flag has no reset, so a receive reset does not discard it. It
  // waits for a free entry, alone or with the next event.
  logic   pending;
  logic   lost;
  logic   write_ready;
  entry_t write_entry;

  initial pending = 1'b0;

  always_ff @(posedge clk_rx)
    if (write_ready) pending <= 1'b0;
    else if (rx_event_valid || rx_event_lost) pending <= 1'b1;

  assign lost        = pending || rx_event_lost;
  assign write_entry = {lost, rx_event_valid, rx_event};

  // CROSSING
  logic   read_valid;
  logic   read_ready;
  entry_t read_entry;

  cdc_fifo #(.WIDTH($bits(entry_t)), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .write_clk  (clk_rx),
    .write_rst  (rst_rx),
    .write_valid(rx_event_valid || lost),
    .write_data (write_entry),
    .write_ready,
    .read_clk   (clk_lane),
    .read_rst   (rst_lane),
    .read_valid,
    .read_data  (read_entry),
    .read_ready
  );

  // LANE SIDE
  // Entries without an event are dropped here, the others wait in a skid
  // buffer so that the store's issue decision does not reach into the FIFO.
  // The row is decoded on the way in, to keep it off the issue path too.
  logic       skid_ready;
  logic [8:0] row;
  logic       drop;

  assign read_ready = !read_entry.has_event || skid_ready;
  assign overflow   = read_valid && read_ready && read_entry.lost;

  always_comb begin
    row  = 9'(read_entry.data.id);
    drop = 1'b0;
    if (read_entry.data.kind == lane_pkg::EVENT_CLIENT && 32'(read_entry.data.id) < CLIENTS)
      row = 9'(256 + 32'(read_entry.data.id));
    else if (read_entry.data.kind != lane_pkg::EVENT_PACKET || 32'(read_entry.data.id) >= STREAMS)
      drop = 1'b1;
  end

  stats_skid #(.WIDTH(10 + $bits(lane_pkg::rx_event_t))) skid (
    .clk      (clk_lane),
    .rst      (rst_lane),
    .in_valid (read_valid && read_entry.has_event),
    .in_data  ({drop, row, read_entry.data}),
    .in_ready (skid_ready),
    .out_valid(event_valid),
    .out_data ({event_drop, event_row, event_data}),
    .out_ready(event_ready)
  );

endmodule
