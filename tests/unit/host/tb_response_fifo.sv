// Response FIFO with the staged write side, filled to the top under both resets.
module tb_response_fifo;

  localparam int DEPTH_LOG2 = 4;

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
  logic clk_lane = 1'b0;
  logic usb_clk = 1'b0;

  always #6.4ns clk_lane = !clk_lane;

  initial begin
    #3.1ns;
    forever #8.3333ns usb_clk = !usb_clk;
  end

  initial $timeformat(-9, 3, " ns", 12);

  // DUT
  logic        rst_bus = 1'b1;
  logic        rst_host = 1'b1;
  logic        write_valid = 1'b0;
  logic [39:0] write_data = '0;
  logic        write_ready;
  logic        read_valid;
  logic [39:0] read_data;
  logic        read_ready = 1'b0;

  cdc_fifo #(.WIDTH(40), .DEPTH_LOG2(DEPTH_LOG2), .WRITE_STAGED(1'b1)) dut (
    .write_clk (clk_lane),
    .write_rst (rst_bus),
    .write_valid,
    .write_data,
    .write_ready,
    .read_clk  (usb_clk),
    .read_rst  (rst_host),
    .read_valid,
    .read_data,
    .read_ready
  );

  // OVERFLOW MONITOR
  // Entries not yet loaded into the output register, counted with the real
  // read pointer rather than the synchronized copy.
  int peak = 0;
  int level;

  always @(posedge clk_lane) begin
    level = int'(5'(dut.write_pointer - dut.read_pointer));
    if (!dut.write_stop && !dut.read_stop && write_valid && write_ready) begin
      check(level < 2 ** DEPTH_LOG2, $sformatf("write taken with %0d entries held", level));
      if (level + 1 > peak) peak = level + 1;
    end
  end

  // TRAFFIC
  // Written words count up from a per-epoch base, so the reader can tell a
  // lost or repeated word from the drop that a reset allows.
  int   sent = 0;
  int   received = 0;
  bit   writing = 1'b0;
  int   read_percent = 100;
  logic [39:0] expected = '0;
  bit   settling = 1'b1;   // around a reset, words may be dropped
  int   mark;

  always @(posedge clk_lane) begin
    if (write_valid && write_ready) begin
      sent++;
      write_data <= write_data + 1'b1;
    end
    write_valid <= writing && ($urandom % 100) < 90;
  end

  always @(posedge usb_clk) begin
    if (read_valid && read_ready) begin
      received++;
      if (!settling && read_data != expected) begin
        check(1'b0, $sformatf("read %h, expected %h", read_data, expected));
      end
      expected <= read_data + 1'b1;
    end
    read_ready <= ($urandom % 100) < read_percent;
  end

  task automatic run_lane(input int cycles);
    repeat (cycles) @(posedge clk_lane);
  endtask

  task automatic drain();
    writing = 1'b0;
    run_lane(200);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    run_lane(4);
    rst_bus  = 1'b0;
    rst_host = 1'b0;
    run_lane(40);
    check(write_ready, "write side open after both resets");
    settling = 1'b0;

    // Reader stalled until the writer stops
    writing      = 1'b1;
    read_percent = 0;
    run_lane(200);
    check(!write_ready, "write_ready low with the reader stalled");
    check(peak == 2 ** DEPTH_LOG2, $sformatf("peak %0d entries with the reader stalled", peak));

    // Slow and fast readers, writer at the top for long stretches
    read_percent = 20;
    run_lane(4000);
    read_percent = 70;
    run_lane(4000);
    read_percent = 100;
    run_lane(2000);
    drain();
    check(sent == received && sent > 1000, $sformatf("%0d written, %0d read", sent, received));

    // Write side reset in mid-traffic
    writing      = 1'b1;
    read_percent = 30;
    run_lane(300);
    settling = 1'b1;
    @(negedge clk_lane) rst_bus = 1'b1;
    run_lane(3);
    @(negedge clk_lane) rst_bus = 1'b0;
    @(posedge clk_lane);
    check(!write_ready, "write_ready low in the first cycle after the write reset");
    run_lane(100);
    settling = 1'b0;
    mark = received;
    run_lane(2000);
    check(received - mark > 300, $sformatf("%0d read after the write reset", received - mark));
    drain();

    // Read side reset in mid-traffic
    writing = 1'b1;
    run_lane(300);
    settling = 1'b1;
    @(negedge usb_clk) rst_host = 1'b1;
    repeat (3) @(posedge usb_clk);
    @(negedge usb_clk) rst_host = 1'b0;
    run_lane(100);
    settling = 1'b0;
    mark = received;
    run_lane(2000);
    check(received - mark > 300, $sformatf("%0d read after the read reset", received - mark));
    drain();

    // Resets of either side at random points, some overlapping
    writing      = 1'b1;
    read_percent = 60;
    for (int round = 0; round < 40; round++) begin
      settling = 1'b1;
      fork
        if ($urandom % 3 != 1) begin
          repeat ($urandom % 7) @(posedge clk_lane);
          @(negedge clk_lane) rst_bus = 1'b1;
          repeat (1 + $urandom % 4) @(posedge clk_lane);
          @(negedge clk_lane) rst_bus = 1'b0;
        end
        if ($urandom % 3 != 0) begin
          repeat ($urandom % 7) @(posedge usb_clk);
          @(negedge usb_clk) rst_host = 1'b1;
          repeat (1 + $urandom % 4) @(posedge usb_clk);
          @(negedge usb_clk) rst_host = 1'b0;
        end
      join
      run_lane(100);
      settling = 1'b0;
      mark = received;
      run_lane(300 + $urandom % 200);
      check(received - mark > 100, $sformatf("%0d read after reset round %0d", received - mark, round));
    end
    drain();

    $display("%s: %0d checks, %0d failed (%0d written, %0d read, peak %0d)",
             failures == 0 ? "PASS" : "FAIL", checks, failures, sent, received, peak);
    $finish(failures != 0);
  end

endmodule
