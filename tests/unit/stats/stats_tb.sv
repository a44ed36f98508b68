// Statistics against a model of the sequence check, read back through the register window.
`timescale 1ns / 1ps

module stats_tb;

  parameter int VARIANT = 0;
  parameter int STREAMS = 176;

  localparam int CLIENTS = lane_pkg::slots_of(VARIANT);

  real lane_period = 12.8;
  real rx_period   = 12.7974;
  int  seed        = 1;
  int  packets     = 20000;

  logic                clk_lane = 1'b0;
  logic                rst_lane = 1'b1;
  logic                clk_rx = 1'b0;
  logic                rst_rx = 1'b1;
  logic                rx_event_valid = 1'b0;
  lane_pkg::rx_event_t rx_event = '0;
  logic                rx_event_lost = 1'b0;
  logic [1:0]          tx_start_valid = '0;
  logic [1:0][7:0]     tx_start_stream = '0;
  logic                reg_req = 1'b0;
  logic                reg_write = 1'b0;
  logic [15:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                reg_err;

  stats #(.VARIANT(VARIANT), .STREAMS(STREAMS)) dut (.*);

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("rx_period=%f", rx_period));
    void'($urandom(seed));
    forever #(lane_period / 2) clk_lane = ~clk_lane;
  end

  initial begin
    #(rx_period * 0.3);
    forever #(rx_period / 2) clk_rx = ~clk_rx;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) $display("FAIL %0t: %s", $time, message);
  endtask

  // MODEL
  // The window is kept as a ring indexed by number, unlike the shift register
  // in the design. A slot is valid while its number is tracked.
  localparam int ROWS = 256 + 80;

  logic [63:0]     counter [ROWS][8];
  bit              started [256];
  int unsigned     expected [256];
  bit              slot_valid [256][64];
  int unsigned     slot_number [256][64];
  bit              slot_received [256][64];

  function automatic void model_clear_row(input int row);
    for (int k = 0; k < 8; k++) counter[row][k] = 0;
    if (row < 256) begin
      started[row] = 1'b0;
      for (int i = 0; i < 64; i++) slot_valid[row][i] = 1'b0;
    end
  endfunction

  function automatic void model_clear_all();
    for (int r = 0; r < ROWS; r++) model_clear_row(r);
  endfunction

  function automatic void model_flush(input int s);
    if (!started[s]) return;
    for (int i = 0; i < 64; i++) begin
      if (slot_valid[s][i] && !slot_received[s][i]) counter[s][2]++;
      slot_valid[s][i] = 1'b0;
    end
    slot_valid[s][(expected[s] - 1) % 64]    = 1'b1;
    slot_number[s][(expected[s] - 1) % 64]   = expected[s] - 1;
    slot_received[s][(expected[s] - 1) % 64] = 1'b1;
  endfunction

  function automatic void model_track(input int s, input int unsigned number, input bit received);
    int i;
    i = number % 64;
    if (slot_valid[s][i] && !slot_received[s][i]) counter[s][2]++;
    slot_valid[s][i]    = 1'b1;
    slot_number[s][i]   = number;
    slot_received[s][i] = received;
  endfunction

  function automatic void model_packet(input int s, input int unsigned number, input int unsigned latency, input bit ok);
    int unsigned difference;
    int unsigned gap;
    int          i;
    if (!ok) begin
      counter[s][5]++;
      return;
    end
    counter[s][1]++;
    counter[s][6] += latency;
    if (!started[s] || latency < counter[s][7][31:0]) counter[s][7][31:0] = latency;
    if (!started[s] || latency > counter[s][7][63:32]) counter[s][7][63:32] = latency;

    if (!started[s]) begin
      started[s] = 1'b1;
      expected[s] = number + 1;
      model_track(s, number, 1'b1);
      return;
    end

    difference = number - expected[s];
    if (difference < 32'h8000_0000) begin
      gap = difference + 1;
      if (gap > 64) begin
        for (int j = 0; j < 64; j++)
          if (slot_valid[s][j] && !slot_received[s][j]) counter[s][2]++;
        counter[s][2] += gap - 64;
        for (int j = 0; j < 64; j++) slot_valid[s][j] = 1'b0;
        for (int unsigned n = number - 63; n != number + 1; n++) model_track(s, n, n == number);
      end else begin
        for (int unsigned n = expected[s]; n != number + 1; n++) model_track(s, n, n == number);
      end
      expected[s] = number + 1;
    end else begin
      i = number % 64;
      if (slot_valid[s][i] && slot_number[s][i] == number) begin
        if (slot_received[s][i]) counter[s][4]++;
        else begin
          slot_received[s][i] = 1'b1;
          counter[s][3]++;
        end
      end else begin
        counter[s][3]++;
      end
    end
  endfunction

  function automatic void model_client(input int c, input int unsigned a, input int unsigned b);
    counter[256 + c][0] += b[31:16];
    counter[256 + c][1] += a[31:16];
    counter[256 + c][2] += a[15:0];
    counter[256 + c][3] += b[15:0];
  endfunction

  // The model follows the store in issue order, and a flush or clear all takes
  // effect after whatever was issued in the cycle it is written.
  logic [63:0]     snapshot [8];
  int              snapshot_row = -1;
  int              issued_events = 0;
  int              issued_starts = 0;
  int              collisions = 0;
  int              past_last_events = 0;  // packet events past the last stream, dropped
  int              past_last_starts = 0;
  int              clear_meetings = 0;  // updates issued with a clear all
  int              flush_meetings = 0;  // packets issued with a flush

  always @(posedge clk_lane) begin
    if (!rst_lane) begin
      if (dut.store.host_ready) begin
        if (dut.store.host_valid && dut.store.event_valid
            && dut.store.candidate.row == 9'(dut.store.event_data.id)) collisions++;
        if (dut.host_clear) model_clear_row(dut.host_row);
        else begin
          for (int k = 0; k < 8; k++) snapshot[k] = counter[dut.host_row][k];
          snapshot_row = dut.host_row;
        end
      end else if (dut.event_valid && dut.event_ready) begin
        issued_events++;
        if (!dut.event_drop && dut.clear_all) clear_meetings++;
        if (!dut.event_drop && !dut.event_row[8] && dut.flush_all) flush_meetings++;
        if (dut.event_data.kind == lane_pkg::EVENT_PACKET && dut.event_data.id >= STREAMS) begin
          if (dut.event_drop) past_last_events++;
          else fail($sformatf("packet event for stream %0d kept for row %0d", dut.event_data.id, dut.event_row));
        end
        if (dut.event_data.kind == lane_pkg::EVENT_PACKET && dut.event_data.id < STREAMS)
          model_packet(dut.event_data.id, dut.event_data.a, dut.event_data.b, dut.event_data.fcs_ok);
        else if (dut.event_data.kind == lane_pkg::EVENT_CLIENT && dut.event_data.id < CLIENTS)
          model_client(dut.event_data.id, dut.event_data.a, dut.event_data.b);
      end else if (dut.start_valid && dut.start_ready) begin
        issued_starts++;
        if (!dut.start_drop && dut.clear_all) clear_meetings++;
        if (dut.start_stream < STREAMS) counter[dut.start_stream][0]++;
        else if (dut.start_drop) past_last_starts++;
        else fail($sformatf("start of stream %0d kept", dut.start_stream));
      end
      if (dut.clear_all) model_clear_all();
      if (dut.flush_all) for (int s = 0; s < STREAMS; s++) model_flush(s);
    end
  end

  // ROW SPACING
  // An operation on a row issues no earlier than eight cycles after the
  // previous one on that row, when the row has been written back. The run
  // must also see updates issued at exactly that spacing.
  localparam int ROW_SPACING = 8;

  longint lane_cycle = 0;
  longint last_issue [512];
  int     issued_row;
  int     back_to_back = 0;

  always @(posedge clk_lane) begin
    lane_cycle++;
    issued_row = -1;
    if (rst_lane) begin
      for (int r = 0; r < 512; r++) last_issue[r] = -ROW_SPACING;
    end else if (dut.store.host_ready) begin
      issued_row = dut.host_row;
    end else if (dut.event_valid && dut.event_ready) begin
      if (!dut.event_drop) issued_row = dut.event_row;
    end else if (dut.start_valid && dut.start_ready) begin
      if (!dut.start_drop) issued_row = dut.start_stream;
    end
    if (issued_row >= 0) begin
      if (lane_cycle - last_issue[issued_row] < ROW_SPACING)
        fail($sformatf("row %0d issued %0d cycles after its previous operation", issued_row,
                       lane_cycle - last_issue[issued_row]));
      if (lane_cycle - last_issue[issued_row] == ROW_SPACING) back_to_back++;
      last_issue[issued_row] = lane_cycle;
    end
  end

  // REGISTER ACCESS
  int outstanding = 0;
  int longest_access = 0;

  always @(posedge clk_lane) begin
    if (reg_req) outstanding++;
    if (reg_ack) begin
      if (outstanding == 0) fail("acknowledge without a request");
      outstanding--;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic error);
    int waited;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk_lane);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_lane);
      waited++;
    end while (!reg_ack && waited < 64);
    if (!reg_ack) fail($sformatf("no acknowledge for 0x%04h", address));
    if ($isunknown(reg_err) || $isunknown(reg_rdata)) fail($sformatf("unknown answer for 0x%04h", address));
    if (waited > longest_access) longest_access = waited;
    result = reg_rdata;
    error  = reg_err;
  endtask

  function automatic logic [15:0] row_address(input int row, input int k, input bit high);
    if (row < 256) return 16'(64 * row + 8 * k + 4 * high);
    return 16'(32'h8000 + 32 * (row - 256) + 8 * k + 4 * high);
  endfunction

  // Latch a row and compare every word with the model at the moment of the latch.
  task automatic check_row(input int row);
    logic [31:0] data;
    logic        error;
    int          words;
    words = row < 256 ? 8 : 4;
    access(1'b0, row_address(row, 0, 0), '0, data, error);
    if (error || snapshot_row != row) begin
      fail($sformatf("row %0d did not latch", row));
      return;
    end
    for (int k = 0; k < words; k++)
      for (int high = 0; high < 2; high++) begin
        if (k != 0 || high != 0) access(1'b0, row_address(row, k, high), '0, data, error);
        if (error || data != (high ? snapshot[k][63:32] : snapshot[k][31:0]))
          fail($sformatf("row %0d counter %0d %s: read %0h%s, model %0h", row, k, high ? "high" : "low",
                         data, error ? " (error)" : "", high ? snapshot[k][63:32] : snapshot[k][31:0]));
      end
  endtask

  task automatic check_all();
    for (int s = 0; s < STREAMS; s++) check_row(s);
    for (int c = 0; c < CLIENTS; c++) check_row(256 + c);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic        error;
    access(1'b1, address, data, result, error);
    if (error) fail($sformatf("write to 0x%04h refused", address));
  endtask

  task automatic expect_status(input bit overflow);
    logic [31:0] data;
    logic        error;
    access(1'b0, 16'hF004, '0, data, error);
    if (error || data != 32'(overflow)) fail($sformatf("status %0h, expected %0h", data, overflow));
  endtask

  // RECEIVE TRAFFIC
  int unsigned next_number [256];
  int          rx_gap = 3;       // receive cycles between events
  int          rx_focus = -1;    // send to one stream only
  bit          rx_on = 1'b0;
  int          sent = 0;

  task automatic send(input lane_pkg::rx_event_t data);
    rx_event       <= data;
    rx_event_valid <= 1'b1;
    @(posedge clk_rx);
    rx_event_valid <= 1'b0;
    sent++;
    repeat (rx_gap - 1) @(posedge clk_rx);
  endtask

  task automatic send_packet(input int s, input int unsigned number, input bit ok);
    lane_pkg::rx_event_t data;
    data.kind   = lane_pkg::EVENT_PACKET;
    data.id     = 8'(s);
    data.a      = number;
    data.fcs_ok = ok;
    case ($urandom_range(9))
      0:       data.b = 32'hFFFF_FFFF - $urandom_range(1000);
      1:       data.b = $urandom;
      default: data.b = $urandom_range(5000, 100);
    endcase
    send(data);
  endtask

  // One step of a stream's traffic, chosen at random.
  task automatic traffic_step(input int s);
    int unsigned         n;
    int                  choice;
    lane_pkg::rx_event_t client_event;
    n = next_number[s];
    choice = $urandom_range(99);
    if (choice < 60) begin
      send_packet(s, n, 1'b1);
      next_number[s] = n + 1;
    end else if (choice < 68) begin
      next_number[s] = n + $urandom_range(5, 1);
      send_packet(s, next_number[s], 1'b1);
      next_number[s]++;
    end else if (choice < 72) begin
      next_number[s] = n + $urandom_range(300, 60);
      send_packet(s, next_number[s], 1'b1);
      next_number[s]++;
    end else if (choice < 73) begin
      next_number[s] = n + $urandom_range(32'h7FFF_0000, 32'h10000);
      send_packet(s, next_number[s], 1'b1);
      next_number[s]++;
    end else if (choice < 81) begin
      send_packet(s, n + 1, 1'b1);
      send_packet(s, n, 1'b1);
      next_number[s] = n + 2;
    end else if (choice < 87) begin
      send_packet(s, n - 1 - $urandom_range(8), 1'b1);
    end else if (choice < 91) begin
      send_packet(s, n - $urandom_range(400, 65), 1'b1);
    end else if (choice < 94) begin
      send_packet(s, n - $urandom_range(70, 60), 1'b1);
    end else if (choice < 97) begin
      send_packet(s, n, 1'b0);
      next_number[s] = n + 1;
    end else begin
      client_event.kind   = $urandom_range(9) == 0 ? 2'd3 : lane_pkg::EVENT_CLIENT;
      client_event.id     = 8'($urandom_range(CLIENTS + 3));
      client_event.a      = $urandom_range(3) == 0 ? $urandom : $urandom_range(3);
      client_event.b      = $urandom_range(3) == 0 ? $urandom : $urandom_range(3);
      client_event.fcs_ok = 1'b0;
      send(client_event);
    end
  endtask

  int rx_stream;
  bit rx_busy = 1'b0;

  always @(posedge clk_rx)
    if (rx_on) begin
      rx_busy = 1'b1;
      rx_stream = rx_focus >= 0 ? rx_focus : $urandom_range(STREAMS + 1);
      if (rx_stream >= STREAMS) send_packet(rx_stream, $urandom, 1'b1);
      else traffic_step(rx_stream);
      rx_busy = 1'b0;
    end

  // PACKET STARTS
  bit tx_on = 1'b0;
  int tx_offered = 0;
  int tx_burst = 0;    // cycles left with both positions starting
  int tx_single = -1;  // stream of one start while the sources are off

  always @(posedge clk_lane) begin
    tx_start_valid <= '0;
    if (tx_on) begin
      for (int p = 0; p < 2; p++)
        if (tx_burst > 0 || $urandom_range(10) == 0) begin
          tx_start_valid[p]  <= 1'b1;
          tx_start_stream[p] <= 8'($urandom_range(STREAMS));  // the last value is past the last stream
          tx_offered++;
        end
      if (tx_burst > 0) tx_burst--;
    end else if (tx_single >= 0) begin
      tx_start_valid[0]  <= 1'b1;
      tx_start_stream[0] <= 8'(tx_single);
      tx_offered++;
      tx_single = -1;
    end
  end

  // Stop both sources and wait until nothing is queued or in the pipeline.
  task automatic settle();
    rx_on = 1'b0;
    tx_on = 1'b0;
    repeat (20) @(posedge clk_rx);
    while (dut.events.read_valid || dut.event_valid || dut.queue_valid || dut.start_valid) @(posedge clk_lane);
    repeat (20) @(posedge clk_lane);
  endtask

  // Directed sequence on one cleared stream, then counters 1 to 4 read back.
  task automatic directed_sequence(input int s, input int count, input logic [4:0][31:0] numbers,
                                   input int good, input int late, input int duplicates);
    logic [31:0] data;
    logic        error;
    int          want;
    write_register(row_address(s, 0, 0), 0);
    for (int i = 0; i < count; i++) send_packet(s, 32'd1000 + numbers[i], 1'b1);
    settle();
    write_register(16'hF000, 32'h1);
    check_row(s);
    for (int k = 1; k <= 4; k++) begin
      want = k == 1 ? good : k == 3 ? late : k == 4 ? duplicates : 0;
      access(1'b0, row_address(s, k, 0), '0, data, error);
      if (error || data != 32'(want))
        fail($sformatf("stream %0d counter %0d: read %0d, expected %0d", s, k, data, want));
    end
  endtask

  // A flush or clear all written around an update of one stream. The offset
  // is the number of cycles by which the write trails the update (or leads,
  // when negative), and a sweep of offsets issues some update in the cycle
  // the write is answered, which must count before the flush or clear.
  task automatic meet_control(input int s, input bit clear, input int offset);
    write_register(row_address(s, 0, 0), 0);
    for (int i = 0; i < 4; i++) send_packet(s, 32'd1000 + i, 1'b1);
    settle();
    fork
      begin
        repeat (offset > 0 ? offset : 0) @(posedge clk_lane);
        write_register(16'hF000, clear ? 32'h2 : 32'h1);
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(posedge clk_lane);
        if (clear) @(negedge clk_lane) tx_single = s;
        else send_packet(s, 32'd1006, 1'b1);
      end
    join
    settle();
    check_row(s);
  endtask

  // A run that stalls fails instead of hanging.
  initial begin
    #((packets * 40 + 400000) * lane_period);
    fail("run did not finish");
    $display("FAIL stats variant %0d streams %0d: %0d errors", VARIANT, STREAMS, errors);
    $finish;
  end

  // SEQUENCE
  logic [31:0]         data;
  logic                error;
  lane_pkg::rx_event_t event_near;
  int                  open_wait;

  initial begin
    for (int s = 0; s < 256; s++) next_number[s] = $urandom;
    model_clear_all();

    // Lane reset, then an access in the first cycle after it ends. The unit
    // registers its reset once more, so that cycle is one after rst_lane falls.
    repeat (10) @(posedge clk_lane);
    @(negedge clk_rx) rst_rx = 1'b0;
    @(posedge clk_lane) rst_lane <= 1'b0;
    @(posedge clk_lane);
    access(1'b0, 16'hF004, '0, data, error);
    if (error || data != 0) fail("first access after the lane reset");
    repeat (100) @(posedge clk_lane);

    // Random traffic for every stream and client, with a flush part way.
    rx_on = 1'b1;
    tx_on = 1'b1;
    wait (sent >= packets / 2);
    write_register(16'hF000, 32'h1);
    wait (sent >= packets);
    tx_burst = 40;
    write_register(16'hF000, 32'h1);
    settle();
    if (issued_starts != tx_offered) fail($sformatf("%0d starts offered, %0d counted", tx_offered, issued_starts));
    if (issued_events != sent) fail($sformatf("%0d events sent, %0d taken", sent, issued_events));
    expect_status(1'b0);
    check_all();

    // A swap is one late packet with no loss, a repeat one duplicate.
    directed_sequence(20, 4, {32'd0, 32'd2, 32'd3, 32'd1, 32'd0}, 4, 1, 0);
    directed_sequence(21, 5, {32'd2, 32'd3, 32'd2, 32'd1, 32'd0}, 5, 0, 1);

    // The last 16 rows (streams 160 to 175 in A) count from a row clear, and
    // a row clear empties each of them.
    directed_sequence(STREAMS - 1, 4, {32'd0, 32'd2, 32'd3, 32'd1, 32'd0}, 4, 1, 0);
    directed_sequence(STREAMS - 16, 5, {32'd2, 32'd3, 32'd2, 32'd1, 32'd0}, 5, 0, 1);
    for (int s = STREAMS - 16; s < STREAMS; s++) begin
      check_row(s);
      if (snapshot[0] == 0 && snapshot[1] == 0) fail($sformatf("row %0d held no counts before its clear", s));
      write_register(row_address(s, 0, 0), 0);
    end
    settle();
    for (int s = STREAMS - 16; s < STREAMS; s++) check_row(s);

    // Updates that meet a flush or clear all.
    for (int offset = -8; offset <= 8; offset++) begin
      meet_control(30, 1'b1, offset);
      meet_control(31, 1'b0, offset);
    end
    if (clear_meetings == 0) fail("no update issued in the cycle of a clear all");
    if (flush_meetings == 0) fail("no packet issued in the cycle of a flush");

    // The latch holds its row while the row moves on, and refuses other rows.
    check_row(3);
    rx_focus = 3;
    rx_gap = 9;  // one stream alone cannot go faster than its row
    rx_on = 1'b1;
    repeat (200) @(posedge clk_lane);
    settle();
    for (int k = 1; k < 8; k++) begin
      access(1'b0, row_address(3, k, 1), '0, data, error);
      if (error || data != snapshot[k][63:32]) fail("latched word changed");
    end
    access(1'b0, row_address(4, 1, 0), '0, data, error);
    if (!error) fail("word of an unlatched row answered");
    access(1'b0, row_address(STREAMS, 0, 0), '0, data, error);
    if (!error) fail("stream beyond the last answered");
    access(1'b0, 16'h8000 + 16'(32 * CLIENTS), '0, data, error);
    if (!error) fail("client beyond the last answered");
    access(1'b0, 16'hF000, '0, data, error);
    if (!error) fail("control register read answered");
    access(1'b1, row_address(5, 2, 0), 32'h1, data, error);
    if (!error) fail("write to a counter word answered");

    // A 64-bit value read across a carry out of its low word.
    rx_focus = -1;
    write_register(row_address(7, 0, 0), 0);
    begin
      event_near.kind   = lane_pkg::EVENT_PACKET;
      event_near.id     = 8'd7;
      event_near.a      = 32'd100;
      event_near.b      = 32'hFFFF_FFF0;
      event_near.fcs_ok = 1'b1;
      @(posedge clk_rx) send(event_near);
      repeat (40) @(posedge clk_lane);
      check_row(7);
      if (snapshot[6] != 64'hFFFF_FFF0) fail($sformatf("latency sum %0h, not just below 2^32", snapshot[6]));
      event_near.a = 32'd101;
      event_near.b = 32'h20;
      @(posedge clk_rx) send(event_near);
      repeat (40) @(posedge clk_lane);
      access(1'b0, row_address(7, 6, 1), '0, data, error);
      if (error || data != 0) fail("high word of the latency sum tore across the carry");
      check_row(7);
      if (snapshot[6] != 64'h1_0000_0010) fail("latency sum after the carry");
    end

    // Clears that meet updates of their own row.
    rx_focus = 9;
    rx_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(12)) @(posedge clk_lane);
      write_register(row_address(9, 0, 0), 0);
    end
    rx_gap = 3;
    settle();
    check_row(9);
    if (collisions == 0) fail("no clear met an event in the same cycle");
    rx_focus = -1;

    // Flood one stream so the receive FIFO overflows.
    expect_status(1'b0);
    rx_focus = 11;
    rx_gap = 1;
    rx_on = 1'b1;
    repeat (400) @(posedge clk_rx);
    settle();
    rx_gap = 3;
    rx_focus = -1;
    if (issued_events >= sent) fail("flood lost nothing");
    expect_status(1'b1);
    write_register(16'hF004, 0);
    expect_status(1'b0);
    check_row(11);
    sent = issued_events;

    // An event dropped ahead of the statistics is reported the same way.
    @(negedge clk_rx) rx_event_lost = 1'b1;
    @(negedge clk_rx) rx_event_lost = 1'b0;
    settle();
    expect_status(1'b1);
    write_register(16'hF004, 0);
    expect_status(1'b0);

    // Receive reset in mid-traffic. Numbers move on as if packets were lost
    // in the outage, and must be counted lost, not restarted.
    rx_on = 1'b1;
    tx_on = 1'b1;
    repeat (500) @(posedge clk_rx);
    rx_on = 1'b0;
    wait (!rx_busy);
    @(negedge clk_rx) rst_rx = 1'b1;
    for (int s = 0; s < STREAMS; s++) next_number[s] += $urandom_range(20, 1);
    repeat (8) @(posedge clk_rx);
    @(negedge clk_rx) rst_rx = 1'b0;
    access(1'b0, 16'hF004, '0, data, error);
    if (error) fail("first access after the receive reset");
    open_wait = 0;
    while (!dut.events.write_ready) begin
      @(posedge clk_rx);
      open_wait++;
    end
    if (open_wait > 32) fail($sformatf("event port opened %0d receive cycles after the reset", open_wait));
    sent = issued_events;
    rx_on = 1'b1;
    repeat (2000) @(posedge clk_rx);
    settle();
    if (issued_events != sent) fail($sformatf("%0d events sent after the receive reset, %0d taken", sent, issued_events));
    expect_status(1'b0);
    check_all();

    // Clear all, then lane reset, each followed by traffic.
    write_register(16'hF000, 32'h2);
    rx_on = 1'b1;
    repeat (1000) @(posedge clk_rx);
    settle();
    check_all();
    @(negedge clk_lane) rst_lane = 1'b1;
    model_clear_all();
    snapshot_row = -1;
    repeat (5) @(posedge clk_lane);
    @(negedge clk_lane) rst_lane = 1'b0;
    @(posedge clk_lane);
    access(1'b0, row_address(0, 1, 0), '0, data, error);
    if (!error) fail("latch survived the lane reset");
    sent = issued_events;
    rx_on = 1'b1;
    tx_on = 1'b1;
    repeat (1000) @(posedge clk_rx);
    settle();
    check_all();

    if (longest_access > 21) fail($sformatf("an access took %0d cycles", longest_access));
    if (back_to_back == 0) fail("no operation issued right behind the previous one on its row");
    if (past_last_events == 0 || past_last_starts == 0)
      fail($sformatf("%0d packet events and %0d starts past the last stream", past_last_events, past_last_starts));
    $display({"events %0d, starts %0d, clear collisions %0d, back-to-back rows %0d, updates with a clear all %0d, ",
              "packets with a flush %0d, event port open %0d cycles after reset, longest access %0d cycles, ",
              "dropped past the last stream %0d events and %0d starts"},
             issued_events, issued_starts, collisions, back_to_back, clear_meetings, flush_meetings, open_wait,
             longest_access, past_last_events, past_last_starts);
    if (errors == 0) $display("PASS stats variant %0d streams %0d", VARIANT, STREAMS);
    else $display("FAIL stats variant %0d streams %0d: %0d errors", VARIANT, STREAMS, errors);
    $finish;
  end

endmodule
