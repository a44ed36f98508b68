// Host bridge and register master against a model of the 245 FIFO chip.
module tb_bridge;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 30) $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // CLOCKS
  logic clk_lane = 1'b0;
  logic usb_clk = 1'b0;
  bit   usb_running = 1'b1;
  int   lane_cycle = 0;

  always #6.4ns clk_lane = !clk_lane;
  always @(posedge clk_lane) lane_cycle <= lane_cycle + 1;

  initial begin
    #2.9ns;
    forever begin
      #8.3333ns;
      if (usb_running) usb_clk = !usb_clk;
    end
  end

  // DEVICE
  logic        lane_reset = 1'b1;
  logic        rst_shell, rst_lane, rst_host, host_reset_lane, lane_reset_host;
  logic        lane_reset_request, rx_reset_request;
  logic [7:0]  usb_data_in, usb_data_out, usb_data_drive;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  logic        usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n, command_seen;
  logic        command_valid, command_ready, response_valid, response_ready;
  logic [77:0] command;
  logic [39:0] response, response_master;
  bit          tamper = 1'b0;

  // Tampering moves the tag of every lane response to another value.
  assign response = tamper ? {response_master[39], response_master[38:35] + 4'd8, response_master[34:0]}
                           : response_master;
  logic        role_req, role_write, role_ack, role_err;
  logic [31:0] role_addr, role_wdata, role_rdata;
  logic        link_req, link_write, link_ack, link_err;
  logic [15:0] link_addr;
  logic [31:0] link_wdata, link_rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_ctrl resets (
    .clk_lane, .lane_reset, .lane_reset_request, .rx_reset_request, .rx_clock_lost(1'b0),
    .rst_shell, .rst_lane, .rx_restart(), .host_reset_lane,
    .clk_rx(clk_lane), .rx_reset(1'b0), .rx_pll_locked(1'b1), .rx_aligned(1'b1),
    .rst_rx_link(), .rst_rx(),
    .usb_clk, .rst_host, .lane_reset_host
  );
  /* verilator lint_on PINCONNECTEMPTY */

  host_bridge bridge (
    .usb_clk, .rst_host, .lane_reset_host,
    .usb_data_in, .usb_data_out, .usb_data_drive,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_oe_n, .usb_wr_n, .usb_siwu_n, .command_seen,
    .clk_lane, .rst_bus(rst_shell),
    .command_valid, .command_ready, .command, .response_valid, .response_ready, .response
  );

  reg_master master (
    .clk(clk_lane), .rst(rst_shell), .lane_reset(rst_lane), .host_reset(host_reset_lane),
    .command_valid, .command_ready, .command, .response_valid, .response_ready, .response(response_master),
    .role_req, .role_write, .role_addr, .role_wdata, .role_ack, .role_rdata, .role_err,
    .link_req, .link_write, .link_addr, .link_wdata, .link_ack, .link_rdata, .link_err,
    .build_word(32'h0108_140A), .time_count(48'h0), .pps_time(48'h0), .pps_edges(32'h0),
    .lane_reset_request, .rx_reset_request
  );

  // ROLE MODEL
  // 0x0002_xxxx memory after 2 cycles, 0x0003_0000 unit error,
  // 0x0004_0000 never answers, 0x0005_0000 + 4d answers after d cycles.
  logic [31:0] role_memory [16384];
  int          role_remaining = 0;
  int          role_requests = 0;
  logic [31:0] role_address;
  logic        role_error_now;

  initial begin
    role_ack = 1'b0;
    role_err = 1'b0;
    role_rdata = '0;
    for (int i = 0; i < 16384; i++) role_memory[i] = 32'h5000_0000 + i;
  end

  always @(posedge clk_lane) begin
    role_ack <= 1'b0;
    role_err <= 1'b0;
    if (role_req) begin
      check(role_remaining == 0, "a second role request while one is outstanding");
      check(!rst_lane, "role request while the role is in reset");
      role_requests++;
      role_address = role_addr;
      role_error_now = role_addr[31:16] == 16'h0003;
      if (role_write && role_addr[31:16] == 16'h0002) role_memory[role_addr[15:2]] = role_wdata;
      case (role_addr[31:16])
        16'h0004: role_remaining = 0;
        16'h0005: role_remaining = int'(role_addr[15:2]);
        default:  role_remaining = 2;
      endcase
    end
    if (role_remaining == 1) begin
      role_ack   <= 1'b1;
      role_err   <= role_error_now;
      role_rdata <= role_memory[role_address[15:2]];
    end
    if (role_remaining > 0) role_remaining--;
    if (rst_lane) role_remaining = 0;
  end

  always @(posedge clk_lane) begin
    link_ack   <= link_req;
    link_err   <= link_req && link_addr != 16'h0010;
    link_rdata <= 32'h0000_0A07;
  end

  // 245 CHIP MODEL
  // The chip's outputs change 3 ns after its clock edge. TXE# and RXF# go high
  // at random to exercise refused writes and read gaps.
  byte unsigned to_fpga [$];
  byte unsigned from_fpga [$];
  int           full_percent = 10;
  int           gap_percent = 10;
  logic [7:0]   chip_data = 8'h00;
  logic         oe_n_before = 1'b1;
  int           bytes_read = 0;
  int           bytes_written = 0;
  realtime      last_read_time;
  realtime      first_write_time;

  assign usb_data_in = usb_data_drive[0] ? usb_data_out : chip_data;

  always @(posedge usb_clk) begin
    // Transfers at this edge
    if (!usb_rd_n && !usb_rxf_n) begin
      check(!usb_oe_n, "RD# low while OE# is high");
      check(!oe_n_before, "RD# low without OE# low in the cycle before");
      check(to_fpga.size() != 0, "read from an empty chip");
      void'(to_fpga.pop_front());
      bytes_read++;
      last_read_time = $realtime;
    end
    if (!usb_wr_n && !usb_txe_n) begin
      check(usb_data_drive == 8'hFF, "WR# low without driving the data pins");
      if (from_fpga.size() == 0) first_write_time = $realtime;
      from_fpga.push_back(usb_data_out);
      bytes_written++;
    end
    check(!(usb_data_drive != 8'h00 && !usb_oe_n), "FPGA drives the bus while OE# is low");
    check(usb_siwu_n, "SIWU# held high");
    if (rst_host) check(usb_rd_n && usb_oe_n && usb_wr_n && usb_data_drive == 8'h00, "bus active in host reset");
    oe_n_before = usb_oe_n;

    // Outputs after the clock-to-output time
    #3ns;
    usb_rxf_n = to_fpga.size() == 0 || ($urandom % 100) < gap_percent;
    usb_txe_n = ($urandom % 100) < full_percent;
    chip_data = !usb_oe_n && to_fpga.size() != 0 ? to_fpga[0] : 8'($urandom);
  end

  // HOST PROTOCOL
  function automatic byte unsigned crc8(input byte unsigned bytes [$], input int first, input int last);
    byte unsigned crc = 0;
    for (int i = first; i <= last; i++) begin
      crc = crc ^ bytes[i];
      for (int b = 0; b < 8; b++) crc = crc[7] ? byte'(crc << 1) ^ 8'h07 : byte'(crc << 1);
    end
    return crc;
  endfunction

  task automatic send_command(input byte unsigned opcode, input byte unsigned tag, input byte unsigned count,
                              input logic [31:0] address, input logic [31:0] data, input bit bad_crc = 1'b0);
    byte unsigned bytes [$];
    bytes = {8'hA5, opcode, tag, count, address[7:0], address[15:8], address[23:16], address[31:24]};
    if (opcode == 8'h01) bytes = {bytes, data[7:0], data[15:8], data[23:16], data[31:24]};
    bytes.push_back(crc8(bytes, 1, bytes.size() - 1) ^ (bad_crc ? 8'h01 : 8'h00));
    foreach (bytes[i]) to_fpga.push_back(bytes[i]);
  endtask

  // Waits for one response and checks its frame. Words are expected when status is 0.
  task automatic get_response(input byte unsigned opcode, input byte unsigned tag, input int words,
                              output byte unsigned status, output logic [31:0] data [$],
                              input realtime limit = 2ms);
    byte unsigned bytes [$];
    realtime      start = $realtime;
    data.delete();
    status = 8'hFF;
    while (from_fpga.size() < 4 && $realtime - start < limit) @(posedge clk_lane);
    if (from_fpga.size() < 4) begin
      check(1'b0, $sformatf("no response to opcode %0d tag %0d", opcode, tag));
      return;
    end
    for (int i = 0; i < 4; i++) bytes.push_back(from_fpga.pop_front());
    check(bytes[0] == 8'h5A, $sformatf("response starts with %h", bytes[0]));
    check(bytes[1] == opcode, $sformatf("opcode %0d echoed as %0d", opcode, bytes[1]));
    check(bytes[2] == tag, $sformatf("tag %0d echoed as %0d", tag, bytes[2]));
    status = bytes[3];
    if (status != 0) words = 0;
    while (from_fpga.size() < 4 * words + 1 && $realtime - start < limit) @(posedge clk_lane);
    if (from_fpga.size() < 4 * words + 1) begin
      check(1'b0, $sformatf("response to tag %0d cut short", tag));
      return;
    end
    for (int i = 0; i < 4 * words + 1; i++) bytes.push_back(from_fpga.pop_front());
    for (int w = 0; w < words; w++)
      data.push_back({bytes[7 + 4 * w], bytes[6 + 4 * w], bytes[5 + 4 * w], bytes[4 + 4 * w]});
    check(bytes[bytes.size() - 1] == crc8(bytes, 1, bytes.size() - 2), $sformatf("response CRC of tag %0d", tag));
  endtask

  byte unsigned next_tag = 8'd1;

  task automatic read_word(input logic [31:0] address, input byte unsigned expect_status,
                           input logic [31:0] expect_data, input string what);
    byte unsigned status;
    logic [31:0]  data [$];
    send_command(8'h02, next_tag, 8'd0, address, '0);
    get_response(8'h02, next_tag, 1, status, data);
    next_tag++;
    check(status == expect_status, $sformatf("%s: status %0d, expected %0d", what, status, expect_status));
    if (status == 0 && expect_status == 0)
      check(data[0] == expect_data, $sformatf("%s: read %h, expected %h", what, data[0], expect_data));
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] value, input byte unsigned expect_status,
                            input string what);
    byte unsigned status;
    logic [31:0]  data [$];
    send_command(8'h01, next_tag, 8'd0, address, value);
    get_response(8'h01, next_tag, 0, status, data);
    next_tag++;
    check(status == expect_status, $sformatf("%s: status %0d, expected %0d", what, status, expect_status));
  endtask

  task automatic expect_quiet(input string what);
    repeat (400) @(posedge clk_lane);
    check(from_fpga.size() == 0, $sformatf("%s: %0d stray response bytes", what, from_fpga.size()));
    from_fpga.delete();
  endtask

  // TESTS
  initial begin
    byte unsigned status;
    logic [31:0]  data [$];
    int           requests;
    int           seed;
    realtime      start;
    int           answered_reset;
    int           answered_done;
    bit           seen_done;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    // The bench's own CRC-8 against the documented check value
    begin
      byte unsigned digits [$];
      for (int i = 0; i < 9; i++) digits.push_back(8'h31 + i);
      check(crc8(digits, 0, 8) == 8'hF4, "CRC-8 check value of 123456789");
    end

    // Lane side down at power-up: answered 3 at once
    repeat (20) @(posedge clk_lane);
    read_word(32'h0000_0000, 3, '0, "command while the lane side is down");

    // First command waiting when the lane side comes up
    send_command(8'h02, next_tag, 8'd0, 32'h0000_0008, '0);
    #0.1ns lane_reset = 1'b0;
    get_response(8'h02, next_tag, 1, status, data);
    next_tag++;
    check(status == 0 || status == 3, "command across the lane release answered 0 or 3");

    // Shell and link registers, the first with the chip always ready to time the round trip
    full_percent = 0;
    gap_percent = 0;
    read_word(32'h0000_0000, 0, 32'h4446_4C45, "ID");
    $display("shell register read: %0t from the last command byte to the first response byte",
             first_write_time - last_read_time);
    full_percent = 10;
    gap_percent = 10;
    read_word(32'h0000_0004, 0, 32'h0108_140A, "BUILD");
    write_word(32'h0000_0008, 32'h1234_ABCD, 0, "SCRATCH write");
    read_word(32'h0000_0008, 0, 32'h1234_ABCD, "SCRATCH read");
    read_word(32'h0000_0010, 0, 32'h0000_0A07, "LINK_STATUS");
    read_word(32'h0000_000C, 0, 32'h0000_0002, "SHELL_REVISION");
    read_word(32'h0000_0118, 1, '0, "unused shell address");

    // Role accesses
    write_word(32'h0002_0040, 32'hFEED_0001, 0, "role write");
    read_word(32'h0002_0040, 0, 32'hFEED_0001, "role read");
    read_word(32'h0003_0000, 1, '0, "role unit error");

    // Burst reads
    for (int count = 0; count < 256; count += 85) begin
      send_command(8'h03, next_tag, 8'(count), 32'h0002_0100, '0);
      get_response(8'h03, next_tag, count + 1, status, data);
      next_tag++;
      check(status == 0 && data.size() == count + 1, $sformatf("burst of %0d words", count + 1));
      foreach (data[i])
        if (data[i] != role_memory[16'h0040 + i]) begin
          check(1'b0, $sformatf("burst word %0d: %h", i, data[i]));
          break;
        end
    end
    full_percent = 0;
    gap_percent = 0;
    start = $realtime;
    send_command(8'h03, next_tag, 8'd255, 32'h0002_0000, '0);
    get_response(8'h03, next_tag, 256, status, data);
    next_tag++;
    check(status == 0 && data.size() == 256, "burst of 256 words");
    $display("burst of 256 words answered in %0t", $realtime - start);
    full_percent = 10;
    gap_percent = 10;

    // A burst that runs into a failing unit returns its status and no data
    send_command(8'h03, next_tag, 8'd5, 32'h0002_FFF8, '0);
    get_response(8'h03, next_tag, 6, status, data);
    next_tag++;
    check(status == 1 && data.size() == 0, "burst ending in a unit error");
    expect_quiet("after a failed burst");

    // Bad commands: no bus access
    requests = role_requests;
    send_command(8'h02, next_tag, 8'd0, 32'h0002_0000, '0, 1'b1);
    get_response(8'h02, next_tag, 0, status, data);
    check(status == 4, "bad CRC answers 4");
    next_tag++;
    send_command(8'h07, next_tag, 8'd0, 32'h0002_0000, '0);
    get_response(8'h07, next_tag, 0, status, data);
    check(status == 4, "unknown opcode answers 4");
    next_tag++;
    check(role_requests == requests, "bad commands reach no unit");

    // Garbage before a command is skipped
    repeat (37) begin
      byte unsigned junk;
      do junk = 8'($urandom); while (junk == 8'hA5);
      to_fpga.push_back(junk);
    end
    read_word(32'h0002_0040, 0, 32'hFEED_0001, "read after garbage bytes");
    expect_quiet("after garbage");

    // A unit that never answers
    read_word(32'h0004_0000, 2, '0, "time-out");
    read_word(32'h0000_0000, 0, 32'h4446_4C45, "next command after a time-out");

    // Lane side reset in mid-command, after nine commands have moved both FIFO pointers
    for (int i = 0; i < 9; i++) read_word(32'h0000_0008, 0, 32'h1234_ABCD, "command before the lane reset");
    requests = role_requests;
    send_command(8'h01, next_tag, 8'd0, 32'h0005_0000 + 4 * 200, 32'h0);
    wait (role_requests == requests + 1);
    repeat (50) @(posedge clk_lane);
    #1ns lane_reset = 1'b1;
    get_response(8'h01, next_tag, 0, status, data);
    next_tag++;
    check(status == 3, "lane reset in mid-command answers 3");
    repeat (30) @(posedge clk_lane);
    read_word(32'h0002_0040, 3, '0, "command while the lane side is held");
    #1ns lane_reset = 1'b0;
    repeat (50) @(posedge clk_lane);
    read_word(32'h0002_0040, 0, 32'hFEED_0001, "command after the lane reset");
    check(role_requests == requests + 2, $sformatf("no command replayed: %0d role requests, expected %0d",
                                                   role_requests, requests + 2));
    expect_quiet("after the lane reset");

    // Commands sent back to back across a lane reset and its release
    answered_reset = 0;
    answered_done = 0;
    seen_done = 1'b0;
    #1ns lane_reset = 1'b1;
    fork
      begin
        repeat (200 + $urandom % 100) @(posedge clk_lane);
        #1ns lane_reset = 1'b0;
      end
    join_none
    for (int i = 0; i < 24; i++) begin
      send_command(8'h02, next_tag, 8'd0, 32'h0000_0008, '0);
      get_response(8'h02, next_tag, 1, status, data);
      next_tag++;
      if (status == 3) begin
        answered_reset++;
        check(!seen_done, "status 3 after the lane side was back");
      end else begin
        answered_done++;
        seen_done = 1'b1;
        check(status == 0 && data[0] == 32'h0, "SCRATCH reads its reset value after the lane release");
      end
    end
    check(answered_reset > 0 && answered_done > 0, $sformatf("both sides of the release seen (%0d, %0d)",
                                                             answered_reset, answered_done));
    expect_quiet("across the lane release");

    // RESET_CONTROL lane reset from the host: answered, then role held for 16 cycles
    write_word(32'h0000_0120, 32'h2, 0, "lane reset through RESET_CONTROL");
    read_word(32'h0002_0040, 0, 32'hFEED_0001, "role read after the lane reset pulse");

    // Host reset by a lost usb_clk, twice, so that the stale command and the
    // next one carry the same internal tag
    for (int round = 0; round < 2; round++) begin
      requests = role_requests;
      if (round == 1) begin
        send_command(8'h02, next_tag, 8'd0, 32'h0005_0000 + 4 * 250, '0);
        wait (role_requests == requests + 1);
      end
      repeat (5) @(posedge usb_clk);
      usb_running = 1'b0;
      repeat (60) @(posedge clk_lane);
      check(rst_host, "host reset while usb_clk is stopped");
      to_fpga.delete();
      from_fpga.delete();
      send_command(8'h02, next_tag, 8'd0, 32'h0000_0000, '0);
      usb_running = 1'b1;
      wait (!rst_host);
      get_response(8'h02, next_tag, 1, status, data);
      check(status == 0 && data.size() == 1 && data[0] == 32'h4446_4C45,
            "first command after a host reset gets its own answer");
      next_tag++;
      expect_quiet("after the host reset");
    end

    // Five commands sent at once are read while the first is under way and answered in order
    write_word(32'h0000_0008, 32'h0BAD_F00D, 0, "SCRATCH before the queued commands");
    for (int i = 0; i < 5; i++) send_command(8'h02, next_tag + i, 8'd0, 32'h0005_0000 + 4 * 40, '0);
    send_command(8'h03, next_tag + 5, 8'd3, 32'h0002_0040, '0);
    send_command(8'h02, next_tag + 6, 8'd0, 32'h0000_0008, '0);
    for (int i = 0; i < 5; i++) begin
      get_response(8'h02, next_tag + i, 1, status, data);
      check(status == 0 && data[0] == role_memory[40], $sformatf("queued read %0d", i));
    end
    get_response(8'h03, next_tag + 5, 4, status, data);
    check(status == 0 && data.size() == 4 && data[3] == role_memory[16'h0013], "queued burst");
    get_response(8'h02, next_tag + 6, 1, status, data);
    check(status == 0 && data[0] == 32'h0BAD_F00D, "queued SCRATCH read");
    next_tag += 7;
    expect_quiet("after the queued commands");

    // Entries with another tag are dropped, and the command stays open until the lane side goes down
    tamper = 1'b1;
    send_command(8'h02, next_tag, 8'd0, 32'h0000_0008, '0);
    repeat (300) @(posedge clk_lane);
    check(from_fpga.size() == 0, "entries with another tag are dropped");
    tamper = 1'b0;
    #1ns lane_reset = 1'b1;
    get_response(8'h02, next_tag, 1, status, data);
    check(status == 3, "command left open by dropped entries ends with status 3");
    next_tag++;
    repeat (30) @(posedge clk_lane);
    #1ns lane_reset = 1'b0;
    repeat (50) @(posedge clk_lane);
    read_word(32'h0000_0000, 0, 32'h4446_4C45, "command after the dropped entries");

    // Transmit FIFO full most of the time
    full_percent = 70;
    for (int i = 0; i < 4; i++) read_word(32'h0002_0040, 0, 32'hFEED_0001, "read with TXE# mostly high");
    full_percent = 10;
    expect_quiet("at the end");

    $display("%s: %0d checks, %0d failed (%0d bytes in, %0d bytes out)", failures == 0 ? "PASS" : "FAIL",
             checks, failures, bytes_read, bytes_written);
    if (failures != 0) $fatal(1);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time limit");
    $fatal(1);
  end

endmodule
