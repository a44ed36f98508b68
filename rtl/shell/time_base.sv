// Free-running time count, PPS latch and the Gray-code copy of the count on clk_rx.
module time_base (
  input  logic        clk,            // clk_lane
  input  logic        rst,
  input  logic        pps_in,         // asynchronous pin
  output logic [47:0] time_count,
  output logic [47:0] pps_time,
  output logic [31:0] pps_edges,
  output logic        pps_seen,       // one cycle per latched edge

  input  logic        clk_rx,
  output logic [47:0] time_count_rx
);

  // TIME COUNT
  // The Gray register is loaded from the next count so that it always holds
  // the code of the count in the same cycle.
  logic [47:0] count_next;
  logic [47:0] gray;

  assign count_next = time_count + 48'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      time_count <= '0;
      gray       <= '0;
    end else begin
      time_count <= count_next;
      gray       <= count_next ^ (count_next >> 1);
    end

  // PPS
  (* async_reg = "true" *) logic pps_meta;
  logic pps_sync;
  logic pps_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pps_meta  <= 1'b0;
      pps_sync  <= 1'b0;
      pps_last  <= 1'b0;
      pps_seen  <= 1'b0;
      pps_time  <= '0;
      pps_edges <= '0;
    end else begin
      pps_meta <= pps_in;
      pps_sync <= pps_meta;
      pps_last <= pps_sync;
      pps_seen <= pps_sync && !pps_last;
      if (pps_seen) begin
        pps_time  <= time_count;
        pps_edges <= pps_edges + 1'b1;
      end
    end

  // RECEIVE COPY
  // Every bit of the Gray register changes at most once per count, so a sample
  // taken while it changes reads either the old or the new count.
  (* async_reg = "true" *) logic [47:0] gray_meta;
  (* async_reg = "true" *) logic [47:0] gray_rx;

  // The decoded count is registered so that the role sees a flop at the
  // shell boundary, and no slice pairs a shell LUT with a role flop.
  logic [47:0] decoded_rx;

  always_comb
    for (int i = 0; i < 48; i++) decoded_rx[i] = ^(gray_rx >> i);

  always_ff @(posedge clk_rx) begin
    gray_meta     <= gray;
    gray_rx       <= gray_meta;
    time_count_rx <= decoded_rx;
  end

endmodule
