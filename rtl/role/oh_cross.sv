// Carries each good received overhead and the frame-lock level from clk_rx to clk_lane.
module oh_cross (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        oh_rx_valid,
  input  logic [63:0] oh_rx_fields,
  input  logic        rx_frame_locked,

  input  logic        clk_lane,
  input  logic        rst_lane,
  output logic        oh_valid,
  output logic [63:0] oh_fields,
  output logic        rx_locked
);

  // UNIT RESETS
  logic receive_reset;
  logic lane_reset;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) receive_reset <= 1'b1;
    else receive_reset <= 1'b0;

  (* keep *) always_ff @(posedge clk_lane or posedge rst_lane)
    if (rst_lane) lane_reset <= 1'b1;
    else lane_reset <= 1'b0;

  // RECEIVE SIDE
  // The holding register has no reset, so a receive reset in the middle of a
  // transfer cannot change the fields while the lane side samples them. An
  // overhead that arrives during a transfer is dropped; they are a frame apart.
  logic [63:0] hold;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_rx;
  logic        idle_rx;

  assign idle_rx = !request && !acknowledge_rx;

  always_ff @(posedge clk_rx)
    if (oh_rx_valid && idle_rx) hold <= oh_rx_fields;

  always_ff @(posedge clk_rx or posedge receive_reset)
    if (receive_reset) request <= 1'b0;
    else if (oh_rx_valid && idle_rx) request <= 1'b1;
    else if (acknowledge_rx) request <= 1'b0;

  sync_bit acknowledge_sync (.clk(clk_rx), .rst(receive_reset), .in(acknowledge), .out(acknowledge_rx));

  // LANE SIDE
  // Fields are taken on the rising edge of the request only, so the falling
  // request after a receive reset delivers nothing.
  logic request_lane;

  sync_bit request_sync (.clk(clk_lane), .rst(lane_reset), .in(request), .out(request_lane));

  always_ff @(posedge clk_lane or posedge lane_reset)
    if (lane_reset) begin
      acknowledge <= 1'b0;
      oh_valid    <= 1'b0;
    end else begin
      acknowledge <= request_lane;
      oh_valid    <= request_lane && !acknowledge;
    end

  always_ff @(posedge clk_lane)
    if (request_lane && !acknowledge) oh_fields <= hold;

  // FRAME LOCK
  sync_bit lock_sync (.clk(clk_lane), .rst(lane_reset), .in(rx_frame_locked), .out(rx_locked));

endmodule
