// Cycle-exact checks of the register bus master and the shell registers.
module tb_reg_master;

  // CLOCK AND BENCH STATE
  logic clk = 1'b0;
  always #6.4 clk = !clk;

  int cycle = 0;
  int failures = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // DEVICE
  logic        rst = 1'b1;
  logic        lane_reset = 1'b0;
  logic        host_reset = 1'b0;
  logic        command_valid = 1'b0;
  logic        command_ready;
  logic [77:0] command = '0;
  logic        response_valid;
  logic        response_ready = 1'b1;
  logic [39:0] response;
  logic        role_req, role_write, role_ack, role_err;
  logic [31:0] role_addr, role_wdata, role_rdata;
  logic        link_req, link_write, link_ack, link_err;
  logic [15:0] link_addr;
  logic [31:0] link_wdata, link_rdata;
  logic [47:0] time_count = 48'h0000_FFFF_FFF0;
  logic [47:0] pps_time = 48'h1234_5678_9ABC;
  logic [31:0] pps_edges = 32'd7;
  logic        lane_reset_request, rx_reset_request;

  reg_master dut (.*, .build_word(32'h0108_140A));

  always @(posedge clk) time_count <= time_count + 1'b1;

  // ROLE MODEL
  // Ack delay in cycles after the request, or 0 for never.
  int          role_delay = 2;
  bit          role_error = 1'b0;
  int          role_remaining = 0;
  int          role_requests = 0;
  int          role_request_cycle = 0;
  logic [31:0] role_last_address;
  logic [31:0] role_memory [1024];

  initial begin
    role_ack = 1'b0;
    role_err = 1'b0;
    role_rdata = '0;
  end

  always @(posedge clk) begin
    role_ack <= 1'b0;
    role_err <= 1'b0;
    if (role_req) begin
      check(role_remaining == 0, "a second role request while one is outstanding");
      check(!lane_reset, "role request while the lane is in reset");
      role_requests++;
      role_request_cycle = cycle;
      role_last_address = role_addr;
      if (role_write) role_memory[role_addr[11:2]] = role_wdata;
      role_remaining = role_delay;
    end
    if (role_remaining == 1) begin
      role_ack   <= 1'b1;
      role_err   <= role_error;
      role_rdata <= role_memory[role_last_address[11:2]];
    end
    if (role_remaining > 0) role_remaining--;
    if (lane_reset) role_remaining = 0;
  end

  // LINK MODEL
  logic [15:0] link_last_address;

  always @(posedge clk) begin
    link_ack   <= link_req;
    link_err   <= link_req && link_addr != 16'h0010;
    link_rdata <= {16'h5A5A, link_addr};
    if (link_req) link_last_address <= link_addr;
  end

  // RESPONSES
  logic [39:0] entries [$];
  int          entry_cycles [$];

  always @(posedge clk)
    if (response_valid && response_ready) begin
      entries.push_back(response);
      entry_cycles.push_back(cycle);
    end

  task automatic send(input logic [1:0] opcode, input logic [3:0] tag, input logic [7:0] count,
                      input logic [31:0] address, input logic [31:0] data);
    #1;
    command       = {opcode, tag, count, address, data};
    command_valid = 1'b1;
    do @(posedge clk); while (!command_ready);
    #1 command_valid = 1'b0;
  endtask

  task automatic wait_entries(input int number, input int limit = 2000);
    int waited = 0;
    while (entries.size() < number && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(entries.size() >= number, $sformatf("expected %0d response entries, got %0d", number, entries.size()));
  endtask

  // Runs one single access and returns its status and data.
  task automatic access(input logic [1:0] opcode, input logic [31:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] value);
    logic [39:0] entry;
    entries.delete();
    entry_cycles.delete();
    send(opcode, 4'd5, 8'd0, address, data);
    wait_entries(1);
    entry = entries.pop_front();
    value = '0;
    if (!entry[39]) begin
      value = entry[31:0];
      wait_entries(1);
      entry = entries.pop_front();
    end
    check(entry[39], "last entry closes the response");
    check(entry[38:35] == 4'd5, "tag is echoed");
    status = entry[34:32];
    repeat (2) @(posedge clk);
    check(entries.size() == 0, "no entry after the last one");
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [2:0] status, input logic [31:0] value,
                             input string what);
    logic [2:0]  got_status;
    logic [31:0] got_value;
    access(2'd2, address, '0, got_status, got_value);
    check(got_status == status, $sformatf("%s: status %0d, expected %0d", what, got_status, status));
    if (status == 3'd0)
      check(got_value == value, $sformatf("%s: read %h, expected %h", what, got_value, value));
  endtask

  task automatic expect_write(input logic [31:0] address, input logic [31:0] data, input logic [2:0] status,
                              input string what);
    logic [2:0]  got_status;
    logic [31:0] got_value;
    access(2'd1, address, data, got_status, got_value);
    check(got_status == status, $sformatf("%s: status %0d, expected %0d", what, got_status, status));
  endtask

  // RESET_CONTROL pulses
  int lane_requests = 0;
  int rx_requests = 0;

  always @(posedge clk) begin
    if (lane_reset_request) lane_requests++;
    if (rx_reset_request) rx_requests++;
  end

  // TESTS
  initial begin
    logic [2:0]  status;
    logic [31:0] value;
    int          start;
    int          high_word;

    // Command waiting at the first cycle after reset
    command       = {2'd2, 4'd1, 8'd0, 32'h0000_0000, 32'h0};
    command_valid = 1'b1;
    repeat (4) @(posedge clk);
    check(!command_ready, "no command taken in reset");
    #1 rst = 1'b0;
    @(posedge clk);
    check(command_ready, "command taken in the first cycle after reset");
    #1 command_valid = 1'b0;
    wait_entries(2);
    check(entries[0] == {1'b0, 4'd1, 3'd0, 32'h4446_4C45}, "ID read right after reset");
    check(entries[1][39] && entries[1][34:32] == 3'd0, "ID read ends with status 0");
    entries.delete();

    // Shell registers
    expect_read(32'h0000_0004, 3'd0, 32'h0108_140A, "BUILD");
    expect_write(32'h0000_0008, 32'hDEAD_BEEF, 3'd0, "SCRATCH write");
    expect_read(32'h0000_0008, 3'd0, 32'hDEAD_BEEF, "SCRATCH read");
    expect_write(32'h0000_0000, 32'h1, 3'd1, "ID is read only");
    expect_write(32'h0000_0114, 32'h1, 3'd1, "PPS_EDGES is read only");
    expect_read(32'h0000_000C, 3'd0, 32'h2, "SHELL_REVISION");
    expect_write(32'h0000_000C, 32'h5, 3'd1, "SHELL_REVISION is read only");
    expect_read(32'h0000_000C, 3'd0, 32'h2, "SHELL_REVISION after a write");
    expect_read(32'h0000_0118, 3'd1, '0, "unused shell address");
    expect_read(32'h0000_0122, 3'd1, '0, "misaligned address");
    expect_read(32'h0000_0200, 3'd1, '0, "shell address past the map");
    expect_write(32'h0000_0110, 32'h6543_2100, 3'd0, "PPS_SECONDS write");
    expect_read(32'h0000_0110, 3'd0, 32'h6543_2100, "PPS_SECONDS read");
    expect_read(32'h0000_0114, 3'd0, 32'd7, "PPS_EDGES");
    expect_read(32'h0000_0108, 3'd0, 32'h5678_9ABC, "PPS_TIME_LO");
    pps_time = 48'hFFFF_0000_0000;
    expect_read(32'h0000_010C, 3'd0, 32'h0000_1234, "PPS_TIME_HI keeps the latched word");

    // TIME_LO latches TIME_HI, and the count carries into the high word meanwhile
    #1 time_count = 48'h0001_FFFF_FFE8;
    access(2'd2, 32'h0000_0100, '0, status, value);
    high_word = int'(time_count[47:32]);
    repeat (40) @(posedge clk);
    check(int'(time_count[47:32]) != high_word, "the time count carried between the two reads");
    expect_read(32'h0000_0104, 3'd0, 32'(high_word), "TIME_HI returns the word latched by TIME_LO");

    // Link unit
    expect_read(32'h0000_0010, 3'd0, 32'h5A5A_0010, "LINK_STATUS forwarded");
    check(link_last_address == 16'h0010, "link offset");
    expect_read(32'h0000_0044, 3'd1, '0, "link error passed back");
    check(link_last_address == 16'h0044, "PAIR_STATUS offset");

    // RESET_CONTROL
    lane_requests = 0;
    rx_requests = 0;
    expect_write(32'h0000_0120, 32'h1, 3'd0, "receive reset");
    check(rx_requests == 1 && lane_requests == 0, "RESET_CONTROL bit 0 gives one receive request");
    expect_write(32'h0000_0120, 32'h2, 3'd0, "lane reset");
    check(rx_requests == 1 && lane_requests == 1, "RESET_CONTROL bit 1 gives one lane request");
    expect_read(32'h0000_0120, 3'd1, '0, "RESET_CONTROL is write only");
    check(rx_requests == 1 && lane_requests == 1, "a read of RESET_CONTROL requests no reset");

    // Role writes and reads
    role_delay = 3;
    expect_write(32'h0002_0010, 32'hCAFE_0001, 3'd0, "role write");
    expect_read(32'h0002_0010, 3'd0, 32'hCAFE_0001, "role read");
    role_error = 1'b1;
    expect_read(32'h0002_0010, 3'd1, '0, "role unit error");
    role_error = 1'b0;

    // Burst read, with backpressure on the response side
    for (int i = 0; i < 8; i++) role_memory[i] = 32'h1000 + i;
    entries.delete();
    fork
      repeat (60) begin
        @(posedge clk);
        #1 response_ready = ($urandom % 3) != 0;
      end
    join_none
    send(2'd3, 4'd9, 8'd7, 32'h0001_0000, '0);
    wait_entries(9);
    for (int i = 0; i < 8; i++)
      check(entries[i] == {1'b0, 4'd9, 3'd0, 32'h1000 + i}, $sformatf("burst word %0d", i));
    check(entries[8][39] && entries[8][34:32] == 3'd0, "burst ends with status 0");
    wait fork;
    response_ready = 1'b1;

    // Burst stopped by an error at its third word
    entries.delete();
    role_requests = 0;
    fork
      begin
        wait (role_requests == 3);
        role_error = 1'b1;
      end
    join_none
    send(2'd3, 4'd2, 8'd5, 32'h0001_0000, '0);
    wait_entries(3);
    repeat (20) @(posedge clk);
    role_error = 1'b0;
    check(entries.size() == 3, "failed burst returns two words and its status");
    check(entries[2] [39] && entries[2][34:32] == 3'd1, "failed burst ends with status 1");
    check(role_requests == 3, "burst stops at the failed access");

    // Time-out boundary: an ack 256 cycles after the request is taken
    role_delay = 256;
    expect_read(32'h0001_0000, 3'd0, 32'h1000, "ack after 256 cycles");
    role_delay = 257;
    entries.delete();
    entry_cycles.delete();
    role_requests = 0;
    send(2'd2, 4'd3, 8'd0, 32'h0001_0004, '0);
    wait_entries(1);
    check(entries[0][39] && entries[0][34:32] == 3'd2, "ack after 257 cycles is a time-out");
    check(entry_cycles[0] - role_request_cycle == 257 || entry_cycles[0] - role_request_cycle == 258,
          $sformatf("time-out entry %0d cycles after the request", entry_cycles[0] - role_request_cycle));

    // The late ack is dropped and the next command waits out the guard
    entries.delete();
    role_delay = 2;
    start = cycle;
    send(2'd2, 4'd4, 8'd0, 32'h0000_0000, '0);
    check(cycle - start >= 250, $sformatf("command after a time-out waits %0d cycles", cycle - start));
    wait_entries(2);
    check(entries[0] == {1'b0, 4'd4, 3'd0, 32'h4446_4C45}, "late ack is not taken as the next answer");

    // Unit that never answers
    role_delay = 0;
    expect_read(32'h0001_0000, 3'd2, '0, "unit that never acks");
    repeat (300) @(posedge clk);
    role_delay = 2;

    // Lane reset: role addresses answer 3, shell addresses still work
    lane_reset = 1'b1;
    role_requests = 0;
    expect_read(32'h0001_0000, 3'd3, '0, "role read in lane reset");
    expect_write(32'h0001_0000, 32'h1, 3'd3, "role write in lane reset");
    check(role_requests == 0, "no role request in lane reset");
    expect_read(32'h0000_0008, 3'd0, 32'hDEAD_BEEF, "shell register in lane reset");

    // Boundary of the lane reset: the last cycle in reset answers 3, the first after it forwards
    // The address is decoded in the cycle after the command is taken, and the
    // access is issued in the cycle after that.
    for (int phase = 0; phase < 2; phase++) begin
      entries.delete();
      role_requests = 0;
      lane_reset = 1'b1;
      send(2'd2, 4'd6, 8'd0, 32'h0001_0000, 32'h0);
      @(posedge clk);
      if (phase == 1) #1 lane_reset = 1'b0;
      @(posedge clk);
      #1 lane_reset = 1'b0;
      wait_entries(phase == 0 ? 1 : 2);
      if (phase == 0)
        check(entries[0][34:32] == 3'd3 && role_requests == 0, "access in the last cycle of lane reset answers 3");
      else
        check(entries[1][34:32] == 3'd0 && role_requests == 1, "access in the first cycle after lane reset is forwarded");
    end

    // Lane reset in the middle of a role access
    role_delay = 100;
    entries.delete();
    entry_cycles.delete();
    send(2'd2, 4'd7, 8'd0, 32'h0001_0000, '0);
    repeat (20) @(posedge clk);
    #1 lane_reset = 1'b1;
    start = cycle;
    wait_entries(1);
    check(entries[0][39] && entries[0][34:32] == 3'd3, "lane reset during a role access answers 3");
    check(entry_cycles[0] - start <= 3, "answered at once");
    repeat (150) @(posedge clk);
    check(entries.size() == 1, "nothing more after the reset answer");
    #1 lane_reset = 1'b0;
    role_delay = 2;

    // Host reset during an access: nothing is sent for that command
    role_delay = 60;
    entries.delete();
    send(2'd3, 4'd8, 8'd3, 32'h0001_0000, '0);
    repeat (10) @(posedge clk);
    #1 host_reset = 1'b1;
    repeat (3) @(posedge clk);
    #1 host_reset = 1'b0;
    repeat (400) @(posedge clk);
    check(entries.size() == 0, "no response for a command cut off by a host reset");
    role_delay = 2;
    expect_read(32'h0000_0000, 3'd0, 32'h4446_4C45, "next command after a host reset");

    $display("%s: %0d checks, %0d failed", failures == 0 ? "PASS" : "FAIL", checks, failures);
    if (failures != 0) $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time limit");
    $fatal(1);
  end

endmodule
