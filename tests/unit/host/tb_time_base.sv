// PPS latch latency and the Gray-code copy of the time count under drifting receive clocks.
module tb_time_base;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // CLOCKS
  // The receive half period is changed between runs to drift +-200 ppm.
  logic clk = 1'b0;
  logic clk_rx = 1'b0;
  realtime rx_half = 6.4ns;

  always #6.4ns clk = !clk;

  initial $timeformat(-9, 3, " ns", 12);

  initial begin
    #3.1ns;
    forever #(rx_half) clk_rx = !clk_rx;
  end

  // DEVICE
  logic        rst = 1'b1;
  logic        pps_in = 1'b0;
  logic [47:0] time_count, pps_time, time_count_rx;
  logic [31:0] pps_edges;
  logic        pps_seen;

  time_base dut (.*);

  // GRAY CROSSING
  // Just after a clk_rx edge the copy holds the count sampled two receive
  // cycles earlier, so it is two or three counts behind. In simulation no sample
  // is metastable, and the fourth count of the specification's bound is never
  // used. At a random point in the receive cycle it may be up to four behind.
  logic [47:0] last_rx = '0;
  int          rx_samples = 0;
  int          lag_seen [5] = '{0, 0, 0, 0, 0};
  bit          crossing_on = 1'b0;

  always @(posedge clk_rx) begin
    longint lag;
    #0.5ns;
    if (crossing_on) begin
      lag = longint'(time_count) - longint'(time_count_rx);
      check(lag >= 2 && lag <= 3, $sformatf("time_count_rx %0d behind just after a clk_rx edge", lag));
      check(time_count_rx >= last_rx && time_count_rx - last_rx <= 2,
            $sformatf("time_count_rx stepped from %0d to %0d", last_rx, time_count_rx));
      if (lag >= 0 && lag <= 4) lag_seen[lag]++;
      rx_samples++;
      #(($urandom % 12000) * 1ps);
      lag = longint'(time_count) - longint'(time_count_rx);
      check(lag >= 2 && lag <= 4, $sformatf("time_count_rx %0d behind inside a clk_rx cycle", lag));
    end
    last_rx = time_count_rx;
  end

  // The crossing register must change in exactly one bit per count.
  logic [47:0] gray_last;

  always @(posedge clk) begin
    #1ns;
    if (!rst) begin
      check(dut.gray == (time_count ^ (time_count >> 1)), "crossing register holds the Gray code of the count");
      check($countones(dut.gray ^ gray_last) == 1, "crossing register changed in more than one bit");
    end
    gray_last = dut.gray;
  end

  // PPS
  int pps_seen_count = 0;

  always @(posedge clk) if (pps_seen) pps_seen_count++;

  task automatic pps_pulse();
    logic [47:0] count_at_pin;
    int          edges_before;
    edges_before = int'(pps_edges);
    @(posedge clk);
    #((1 + $urandom % 12000) * 1ps);
    count_at_pin = time_count;
    pps_in = 1'b1;
    repeat (6) @(posedge clk);
    #1ns;
    check(pps_time == count_at_pin + 48'd3,
          $sformatf("PPS_TIME %0d, expected count at the pin %0d plus 3", pps_time, count_at_pin));
    check(int'(pps_edges) == edges_before + 1, "PPS_EDGES counts the edge");
    repeat ($urandom % 20) @(posedge clk);
    #2ns pps_in = 1'b0;
    repeat (4 + $urandom % 20) @(posedge clk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (3) @(posedge clk);
    #2ns rst = 1'b0;

    // PPS edges
    for (int i = 0; i < 200; i++) pps_pulse();
    check(pps_seen_count == 200, $sformatf("pps_seen pulsed %0d times for 200 edges", pps_seen_count));

    // Receive clock at nominal, then 200 ppm fast and 200 ppm slow
    crossing_on = 1'b1;
    foreach (rx_half_list[i]) begin
      rx_half = rx_half_list[i];
      repeat (12000) @(posedge clk_rx);
    end
    check(lag_seen[2] > 100 && lag_seen[3] > 100, "both lags seen while drifting");

    $display("%s: %0d checks, %0d failed (%0d receive samples, lag 2: %0d, lag 3: %0d)",
             failures == 0 ? "PASS" : "FAIL", checks, failures, rx_samples, lag_seen[2], lag_seen[3]);
    if (failures != 0) $fatal(1);
    $finish;
  end

  realtime rx_half_list [3] = '{6.4ns, 6.4ns * (1.0 - 200e-6), 6.4ns * (1.0 + 200e-6)};

  initial begin
    #5ms;
    $display("FAIL: time limit");
    $fatal(1);
  end

endmodule
