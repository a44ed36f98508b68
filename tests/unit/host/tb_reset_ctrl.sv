// Reset assertion, release and ordering of every domain.
module tb_reset_ctrl;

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
  logic clk_rx = 1'b0;
  logic usb_clk = 1'b0;
  bit   rx_running = 1'b1;
  bit   usb_running = 1'b1;

  always #6.4ns clk_lane = !clk_lane;

  initial $timeformat(-9, 3, " ns", 12);

  initial begin
    #2.3ns;
    forever begin
      #6.4013ns;
      if (rx_running) clk_rx = !clk_rx;
    end
  end

  initial begin
    #1.7ns;
    forever begin
      #8.3333ns;
      if (usb_running) usb_clk = !usb_clk;
    end
  end

  // DEVICE
  logic lane_reset = 1'b1;
  logic lane_reset_request = 1'b0;
  logic rx_reset_request = 1'b0;
  logic rx_clock_lost = 1'b0;
  logic rx_reset = 1'b1;
  logic rx_pll_locked = 1'b0;
  logic rx_aligned = 1'b0;
  logic rst_shell, rst_lane, role_in_reset, link_role_reset, rx_restart, host_reset_lane, rst_rx_link, rst_rx, rst_host, lane_reset_host;

  reset_ctrl dut (.*);

  // SYNCHRONOUS RELEASE
  // Every release must fall on an edge of the reset's own clock.
  realtime lane_edge, rx_edge, usb_edge;

  always @(posedge clk_lane) lane_edge = $realtime;
  always @(posedge clk_rx) rx_edge = $realtime;
  always @(posedge usb_clk) usb_edge = $realtime;

  always @(negedge rst_lane) check($realtime == lane_edge, "rst_lane released off a clk_lane edge");
  always @(negedge rst_rx_link) check($realtime == rx_edge, "rst_rx_link released off a clk_rx edge");
  always @(negedge rst_rx) check($realtime == rx_edge, "rst_rx released off a clk_rx edge");
  always @(negedge rst_host) check($realtime == usb_edge, "rst_host released off a usb_clk edge");
  always @(negedge host_reset_lane) check($realtime == lane_edge, "host_reset_lane released off a clk_lane edge");
  always @(negedge lane_reset_host) check($realtime == usb_edge, "lane_reset_host released off a usb_clk edge");

  // ORDER
  // The receive domain is held whenever the lane is, checked at every edge of both clocks.
  always @(clk_lane or clk_rx) begin
    #0.1ns;
    if (rst_lane) check(rst_rx_link && rst_rx, "receive released while the lane is held");
  end

  // The bus master's view of the role follows rst_lane at once and leaves
  // reset exactly two clk_lane edges after it, with the role's last flops.
  int role_release_edges = -1;
  int role_releases = 0;

  always @(posedge clk_lane) begin
    #0.1ns;
    if (rst_lane) role_release_edges = 0;
    else if (role_release_edges >= 0 && role_in_reset) role_release_edges++;
    else if (role_release_edges >= 0) begin
      check(role_release_edges == 2, $sformatf("role_in_reset released %0d edges after rst_lane", role_release_edges));
      role_releases++;
      role_release_edges = -1;
    end
  end

  always @(posedge rst_lane) begin
    #0.1ns;
    check(role_in_reset, "role_in_reset asserted with rst_lane");
  end

  // The transmit link's copy equals rst_lane at every edge.
  always @(clk_lane or rst_shell) begin
    #0.1ns;
    check(link_role_reset == rst_lane, "link_role_reset differs from rst_lane");
  end

  // Pulse widths measured on clk_lane
  int lane_held = 0;
  int restart_held = 0;

  always @(posedge clk_lane) begin
    if (rst_lane && !rst_shell) lane_held++;
    if (rx_restart) restart_held++;
  end

  task automatic lane_cycles(input int number);
    repeat (number) @(posedge clk_lane);
    #1ns;
  endtask

  task automatic request(ref logic line);
    @(posedge clk_lane);
    #1ns line = 1'b1;
    @(posedge clk_lane);
    #1ns line = 1'b0;
  endtask

  initial begin
    realtime start;

    // Power-up
    lane_cycles(2);
    check(rst_shell && rst_lane && rst_rx_link && rst_rx, "all lane and receive resets held at power-up");
    check(rst_host, "host domain in power-on reset");
    lane_cycles(3);
    check(!rst_host && rst_shell, "host domain leaves power-on reset on its own clock");
    check(lane_reset_host, "bridge sees the lane side in reset");

    lane_reset = 1'b0;
    lane_cycles(1);
    check(!rst_shell, "shell reset follows the clocking reset");
    lane_cycles(1);
    check(!rst_lane, "lane reset released one cycle after the shell reset");
    check(rst_rx_link, "receive held while its PLL is unlocked");
    rx_pll_locked = 1'b1;
    rx_reset = 1'b0;
    lane_cycles(6);
    check(!rst_rx_link, "receive link released");
    check(rst_rx, "role receive side held until aligned");
    rx_aligned = 1'b1;
    lane_cycles(3);
    check(!rst_rx, "role receive side released when aligned");
    check(!lane_reset_host && !host_reset_lane, "cross-domain copies released");

    // RESET_CONTROL lane reset: exactly 16 cycles, receive held too
    lane_held = 0;
    restart_held = 0;
    request(lane_reset_request);
    lane_cycles(30);
    check(lane_held == 16, $sformatf("lane reset pulse %0d cycles", lane_held));
    check(restart_held == 16, $sformatf("receive restart pulse %0d cycles", restart_held));
    check(!rst_lane && !rst_rx_link && !rst_rx, "lane and receive released after the pulse");
    check(!rst_shell && !rst_host, "shell and host untouched by a lane reset");

    // RESET_CONTROL receive reset: the lane is untouched
    lane_held = 0;
    restart_held = 0;
    request(rx_reset_request);
    lane_cycles(1);
    check(rst_rx_link && rst_rx, "receive reset asserted");
    lane_cycles(30);
    check(lane_held == 0, "receive reset leaves the lane alone");
    check(restart_held == 16, "receive reset restarts the receive PLL");
    check(!rst_rx_link && !rst_rx, "receive released after the pulse");

    // Lost receive clock: held with no clk_rx edge, released when it returns
    rx_clock_lost = 1'b1;
    rx_running = 1'b0;
    lane_cycles(2);
    check(rst_rx_link && rst_rx, "receive held while its clock is lost");
    check(restart_held == 16, "a lost clock does not restart the receive PLL");
    lane_cycles(50);
    rx_running = 1'b1;
    rx_clock_lost = 1'b0;
    lane_cycles(2);
    check(rst_rx_link, "receive still held two lane cycles after the clock returns");
    lane_cycles(6);
    check(!rst_rx_link && !rst_rx, "receive released after its clock returns");

    // Lost receive PLL lock asserts the reset without any clock edge
    rx_running = 1'b0;
    #20ns rx_pll_locked = 1'b0;
    #1ns check(rst_rx_link && rst_rx, "lock loss asserts the receive reset at once");
    #100ns rx_running = 1'b1;
    rx_pll_locked = 1'b1;
    lane_cycles(8);
    check(!rst_rx_link && !rst_rx, "receive released after lock returns");

    // Lost alignment holds only the role's receive side
    rx_aligned = 1'b0;
    lane_cycles(3);
    check(rst_rx && !rst_rx_link, "alignment loss holds the role receive side only");
    rx_aligned = 1'b1;
    lane_cycles(3);
    check(!rst_rx, "released when aligned again");

    // Lost usb_clk resets the host side only
    usb_running = 1'b0;
    start = $realtime;
    wait (rst_host);
    check($realtime - start < 60 * 12.8ns, $sformatf("host reset after %0t without usb_clk", $realtime - start));
    lane_cycles(4);
    check(host_reset_lane, "lane side sees the host reset");
    check(!rst_lane && !rst_shell && !rst_rx, "host reset leaves the lane and receive alone");
    lane_cycles(20);
    usb_running = 1'b1;
    wait (!rst_host);
    lane_cycles(4);
    check(!host_reset_lane, "host reset seen to end on clk_lane");

    // Transmit PLL loss: everything on the lane side at once
    #3ns lane_reset = 1'b1;
    #1ns check(rst_shell && rst_lane && rst_rx_link && rst_rx, "lane and receive asserted together");
    lane_cycles(3);
    check(lane_reset_host, "bridge sees the lane side go down");
    check(!rst_host, "host side stays up");
    lane_reset = 1'b0;
    lane_cycles(10);
    check(!rst_lane && !rst_rx, "all released again");

    check(role_releases >= 2, $sformatf("role_in_reset release seen %0d times", role_releases));
    $display("%s: %0d checks, %0d failed", failures == 0 ? "PASS" : "FAIL", checks, failures);
    if (failures != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL: time limit");
    $fatal(1);
  end

endmodule
