// Self-checking testbench of the receive side: calendar, register window, checkers and event merge.
`timescale 1ns / 1ps

module tb_rx;
  import lane_pkg::*;

  parameter int VARIANT     = 0;
  parameter int DATA_CYCLES = 200;

  localparam int SLOTS      = slots_of(VARIANT);
  localparam int HALF       = SLOTS / 2;
  localparam int STREAMS    = streams_of(VARIANT);
  localparam int TEMPLATE   = template_bytes_of(VARIANT);
  localparam int FRAME      = DATA_CYCLES + 1;
  localparam int PAIR_BITS  = $clog2(SLOTS / 2);
  localparam int PIPELINE   = 5;  // rx_blocks to the checker's time sample, phase 0
  localparam logic [15:0] CAL_B_BASE = 16'((32'h0100 + 4 * SLOTS + 32'hFF) & 32'hFF00);

  // CLOCKS AND RESETS
  logic clk_rx   = 1'b0;
  logic clk_lane = 1'b0;
  logic rst_rx   = 1'b1;
  logic rst_lane = 1'b1;

  always #6.4 clk_rx = !clk_rx;
  always #6.40064 clk_lane = !clk_lane;  // 100 ppm slower

  // DUT
  logic [131:0]       rx_blocks = '0;
  logic               rx_valid  = 1'b0;
  logic [47:0]        time_count_rx = 48'h0000_0100_0000;
  logic [PAIR_BITS:0] calendar_address;
  logic [1:0][6:0]    calendar_entry;
  logic [1:0]         client_valid;
  logic [1:0][6:0]    client_id;
  logic [1:0][65:0]   client_block;
  logic [1:0]         client_report;
  logic               resync;
  logic               oh_rx_valid;
  logic [63:0]        oh_rx_fields;
  logic               rx_frame_locked;
  logic               block_phase;
  logic [5:0]         frame_index;
  logic               calendar_in_use;
  logic               calendar_known;
  logic               switch_armed;
  logic               oh_crc_error;
  logic               lock_lost;
  logic [1:0]         packet_valid;
  rx_event_t [1:0]    packet_event;
  logic [1:0]         report_valid;
  rx_event_t [1:0]    report_event;
  logic               rx_event_valid;
  rx_event_t          rx_event;
  logic               event_overflow;

  logic               reg_req   = 1'b0;
  logic               reg_write = 1'b0;
  logic [15:0]        reg_addr  = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               reg_err;

  rx_calendar #(.VARIANT(VARIANT), .DATA_CYCLES(DATA_CYCLES)) calendar (.*);

  rx_calendar_regs #(.VARIANT(VARIANT)) registers (.*);

  rx_checkers #(.VARIANT(VARIANT)) checkers (.*);

  rx_event_merge #(.VARIANT(VARIANT)) merge (.*);

  // RESULT KEEPING
  int errors = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // CRC REFERENCES, WRITTEN FROM THE SPECIFICATION TEXT
  function automatic logic [15:0] spec_crc16_bits(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    crc = {crc[14:0], 1'b0};
    if (feedback) crc = crc ^ 16'h1021;
    return crc;
  endfunction

  function automatic logic [31:0] ethernet_crc(input byte unsigned data[$], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // BLOCKS
  function automatic logic [65:0] control(input logic [63:0] payload);
    return {payload, 2'b01};
  endfunction

  function automatic logic [65:0] idle_block();
    return control(64'h1E);
  endfunction

  // TRANSMIT SIDE MODEL
  typedef struct packed {
    logic [65:0] block;
    int          packet;  // packet record, or -1
    bit          first;   // the start block of that packet
  } queued_t;

  typedef struct {
    bit          cut;
    int          stream;
    logic [31:0] sequence_number;
    logic [47:0] timestamp;
    logic [47:0] start_time;
    bit          fcs_ok;
    bit          may_lose;
    bit          sent;
  } packet_t;

  // Fixed ring buffers, since arrays of queues lost entries in this simulator.
  localparam int QUEUE = 4096;
  localparam int EXPECTED = 1024;

  queued_t     client_queue [SLOTS][QUEUE];
  int          queue_head [SLOTS];
  int          queue_tail [SLOTS];
  packet_t     packets [65536];
  int          packet_count = 0;
  int          expected_stream [STREAMS][EXPECTED];
  int          expected_head [STREAMS];
  int          expected_tail [STREAMS];
  logic [31:0] next_sequence [STREAMS];
  int          expected_header [SLOTS];
  int          expected_order [SLOTS];
  int          expected_foreign [SLOTS];
  int          expected_fcs [SLOTS];
  int          seen_header [SLOTS];
  int          seen_order [SLOTS];
  int          seen_foreign [SLOTS];
  int          seen_fcs [SLOTS];
  int          seen_packets = 0;
  int          seen_reports = 0;

  int          tx_calendar [2][SLOTS];
  bit          tx_in_use = 1'b0;
  int          tx_frame_index = 0;
  int          tx_cycle = 0;         // 0 is the overhead cycle
  bit          tx_phase = 1'b0;
  logic [65:0] tx_held = {56'h0, 8'h1E, 2'b01};  // position 1 held back in phase 1
  bit          tx_announce = 1'b0;   // SP in this multiframe's overheads
  bit          tx_switch_pending = 1'b0;
  bit          tx_silent_switch = 1'b0;
  int          tx_break_count = 0;     // replace this many next overheads
  int          tx_bad_crc_frames = 0;  // corrupt the CRC of this many next overheads
  bit          tx_bad_crc_at_switch = 1'b0;
  bit          tx_switch_at_break = 1'b0;  // other calendar from the frame of the last missing overhead
  bit          disrupted = 1'b1;       // blocks the receiver may not see, until lock
  int          frames_sent = 0;
  logic [63:0] last_oh0;
  bit          last_oh0_good;

  // Order rules of the receive checks, applied to each client's blocks as sent.
  bit          model_in_packet [SLOTS];
  bit          model_synced [SLOTS];
  int          model_packet [SLOTS];
  int          started_last_cycle[$];  // start blocks whose pair is completed by the next cycle

  bit          traffic [SLOTS];
  int          traffic_idles = 1;
  int          traffic_min_length = 64;
  int          traffic_max_length = 160;

  function automatic int queue_size(input int client);
    return queue_tail[client] - queue_head[client];
  endfunction

  function automatic void queue_push(input int client, input queued_t entry);
    client_queue[client][queue_tail[client] % QUEUE] = entry;
    queue_tail[client]++;
  endfunction

  function automatic queued_t queue_pop(input int client);
    queue_head[client]++;
    return client_queue[client][(queue_head[client] - 1) % QUEUE];
  endfunction

  // Entry i of a client's queue, counted from the front
  function automatic int queue_index(input int client, input int i);
    return (queue_head[client] + i) % QUEUE;
  endfunction

  function automatic void build_packet(input int client, input int length, input int kind);
    stream_packet(client, stream_of(VARIANT, client, $urandom_range(streams_in_client(VARIANT, client) - 1)),
                  length, kind);
  endfunction

  // A signature naming a stream past the last makes the frame foreign.
  function automatic void stream_packet(input int client, input int stream, input int length, input int kind);
    // kind 0: good, 1: bad FCS, 2: bad signature check, 3: bad pattern,
    // 4: good signature in a frame too short to carry one
    byte unsigned bytes[$];
    logic [31:0]  sequence_number;
    int           header;
    logic [47:0]  timestamp;
    logic [15:0]  check;
    logic [31:0]  fcs;
    packet_t      record;
    int           id;
    int           start;

    sequence_number = stream < STREAMS ? next_sequence[stream] : 32'(stream);
    header    = $urandom_range((length - 22 < TEMPLATE) ? length - 22 : TEMPLATE);
    if (kind == 4) header = 0;
    timestamp = time_count_rx - 48'($urandom_range(100000));

    for (int i = 0; i < length - 22 - (kind == 4 ? 1 : 0); i++)
      bytes.push_back(i < header ? byte'((stream * 37 + i * 5) & 8'hFF) : byte'(i & 8'hFF));
    start = bytes.size();
    bytes.push_back(kind == 3 ? 8'hD0 : 8'hD1);
    bytes.push_back(8'hBB);
    bytes.push_back(8'h1E);
    bytes.push_back(8'h66);
    bytes.push_back(byte'(stream >> 8));
    bytes.push_back(byte'(stream));
    for (int b = 3; b >= 0; b--) bytes.push_back(sequence_number[8*b +: 8]);
    for (int b = 5; b >= 0; b--) bytes.push_back(timestamp[8*b +: 8]);
    check = 16'hFFFF;
    for (int i = start + 4; i < start + 16; i++)
      for (int b = 0; b < 8; b++) check = spec_crc16_bits(check, bytes[i][b]);
    if (kind == 2) check = check ^ 16'h0100;
    bytes.push_back(check[15:8]);
    bytes.push_back(check[7:0]);
    length = bytes.size() + 4;
    fcs = ethernet_crc(bytes, length - 4);
    if (kind == 1) fcs = fcs ^ 32'h1;
    for (int b = 0; b < 4; b++) bytes.push_back(fcs[8*b +: 8]);

    id = -1;
    if (kind <= 1 && stream < STREAMS) begin
      record = '{cut: 1'b0, stream: stream, sequence_number: sequence_number,
                 timestamp: timestamp, start_time: '0, fcs_ok: kind == 0, may_lose: 1'b0,
                 sent: 1'b0};
      if (packet_count == $size(packets)) fail("packet table full");
      id = packet_count;
      packets[id] = record;
      packet_count++;
      expected_stream[stream][expected_tail[stream] % EXPECTED] = id;
      expected_tail[stream]++;
    end else begin
      expected_foreign[client]++;
    end
    if (kind == 1) expected_fcs[client]++;
    if (stream < STREAMS) next_sequence[stream]++;
    queue_frame(client, bytes, id, traffic_idles);
  endfunction

  function automatic void queue_frame(input int client, input byte unsigned bytes[$], input int id,
                                      input int idles);
    int          full;
    logic [63:0] payload;
    queued_t     entry;

    entry = '{block: control(PREAMBLE_BYTES), packet: id, first: 1'b1};
    queue_push(client, entry);
    full = bytes.size() / 8;
    for (int w = 0; w < full; w++) begin
      for (int b = 0; b < 8; b++) payload[8*b +: 8] = bytes[8*w + b];
      entry = '{block: {payload, 2'b10}, packet: id, first: 1'b0};
      queue_push(client, entry);
    end
    payload = '0;
    payload[7:0] = terminate_type(3'(bytes.size() % 8));
    for (int b = 0; b < bytes.size() % 8; b++) payload[8*(b + 1) +: 8] = bytes[8*full + b];
    entry = '{block: control(payload), packet: id, first: 1'b0};
    queue_push(client, entry);
    for (int i = 0; i < idles; i++) begin
      entry = '{block: idle_block(), packet: -1, first: 1'b0};
      queue_push(client, entry);
    end
  endfunction

  // A frame with a valid FCS and no signature, such as a router's own ARP or LLDP.
  function automatic void foreign_frame(input int client, input int length, input bit good_fcs);
    byte unsigned bytes[$];
    logic [31:0]  fcs;
    for (int i = 0; i < length - 4; i++) bytes.push_back(byte'((i * 29 + 7) & 8'hFF));
    fcs = ethernet_crc(bytes, length - 4);
    if (!good_fcs) fcs = ~fcs;
    for (int b = 0; b < 4; b++) bytes.push_back(fcs[8*b +: 8]);
    expected_foreign[client]++;
    if (!good_fcs) expected_fcs[client]++;
    queue_frame(client, bytes, -1, 1);
  endfunction

  function automatic void queue_block(input int client, input logic [65:0] block);
    queued_t entry;
    entry = '{block: block, packet: -1, first: 1'b0};
    queue_push(client, entry);
  endfunction

  function automatic logic [65:0] next_block(input int client, input logic [47:0] now);
    queued_t entry;
    if (client == 127) return idle_block();
    if (queue_size(client) == 0) begin
      entry = '{block: idle_block(), packet: -1, first: 1'b0};
      model_block(client, entry);
      return entry.block;
    end
    entry = queue_pop(client);
    if (entry.packet >= 0) begin
      if (entry.first) begin
        packets[entry.packet].start_time = now;
        packets[entry.packet].sent       = 1'b1;
        if (tx_phase) started_last_cycle.push_back(entry.packet);
      end
      if (disrupted) packets[entry.packet].may_lose = 1'b1;
    end
    model_block(client, entry);
    return entry.block;
  endfunction

  function automatic void model_block(input int client, input queued_t entry);
    logic [1:0] header;
    logic [7:0] block_type;
    bit         terminate;
    header     = entry.block[1:0];
    block_type = entry.block[9:2];
    terminate  = header == 2'b01 && block_type inside {8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2,
                                                       8'hE1, 8'hFF};
    if (disrupted) begin
      model_in_packet[client] = 1'b0;
      model_synced[client]    = 1'b0;
      return;
    end
    if (header != 2'b01 && header != 2'b10) begin
      expected_header[client]++;
      if (model_in_packet[client]) cut_packet(client);
    end else if (header == 2'b10) begin
      if (!model_in_packet[client] && model_synced[client]) expected_order[client]++;
    end else if (block_type == TYPE_START) begin
      if (model_in_packet[client]) cut_packet(client);
      model_in_packet[client] = 1'b1;
      model_synced[client]    = 1'b1;
      model_packet[client]    = entry.packet;
    end else if (terminate) begin
      if (model_in_packet[client]) model_in_packet[client] = 1'b0;
      else if (model_synced[client]) expected_order[client]++;
    end else begin
      if (model_in_packet[client]) cut_packet(client);
      else if (block_type != TYPE_IDLE) expected_order[client]++;
      if (block_type == TYPE_IDLE) model_synced[client] = 1'b1;
    end
  endfunction

  // A packet ended by a fault is an order error and never reaches the statistics.
  function automatic void cut_packet(input int client);
    int id;
    expected_order[client]++;
    model_in_packet[client] = 1'b0;
    id = model_packet[client];
    if (id >= 0) packets[id].cut = 1'b1;
  endfunction

  function automatic logic [65:0] entry_field(input int calendar, input int slot);
    return (slot < SLOTS && tx_calendar[calendar][slot] != 127) ? 66'(tx_calendar[calendar][slot])
                                                                 : 66'h7F;
  endfunction

  function automatic logic [131:0] overhead_cycle();
    logic [63:0] oh0;
    logic [63:0] oh1;
    logic [15:0] crc;
    oh0 = '0;
    oh0[7:0]   = TYPE_OVERHEAD;
    oh0[15:8]  = OH0_MARKER;
    oh0[21:16] = 6'(tx_frame_index);
    oh0[22]    = tx_in_use;
    oh0[24]    = tx_announce;
    oh0[25]    = !tx_in_use;
    oh0[33:26] = 8'h5A;
    oh0[44]    = tx_announce;
    oh0[45]    = !tx_in_use;
    oh1 = '0;
    oh1[7:0]   = TYPE_OVERHEAD;
    oh1[15:8]  = OH1_MARKER;
    oh1[23:16] = 8'(entry_field(0, 2 * tx_frame_index));
    oh1[31:24] = 8'(entry_field(0, 2 * tx_frame_index + 1));
    oh1[39:32] = 8'(entry_field(1, 2 * tx_frame_index));
    oh1[47:40] = 8'(entry_field(1, 2 * tx_frame_index + 1));
    crc = 16'hFFFF;
    for (int j = 8; j < 64; j++) crc = spec_crc16_bits(crc, oh0[j]);
    for (int j = 8; j < 48; j++) crc = spec_crc16_bits(crc, oh1[j]);
    oh1[63:48] = crc;
    last_oh0_good = 1'b1;
    if (tx_bad_crc_frames > 0 || (tx_bad_crc_at_switch && switching_now)) begin
      oh1[48] = !oh1[48];
      last_oh0_good = 1'b0;
      if (tx_bad_crc_frames > 0) tx_bad_crc_frames--;
      else tx_bad_crc_at_switch = 1'b0;
    end
    last_oh0 = oh0;
    if (tx_break_count > 0) begin
      tx_break_count--;
      last_oh0_good = 1'b0;
      return {idle_block(), control(64'h00)};
    end
    return {control(oh1), control(oh0)};
  endfunction

  bit switching_now = 1'b0;

  // One logical cycle of the line, then the block phase.
  task automatic drive_cycle();
    logic [131:0] logical;
    logic [47:0]  now;
    now = time_count_rx + 1'b1;
    for (int c = 0; c < SLOTS; c++)
      if (traffic[c] && queue_size(c) < 4)
        build_packet(c, $urandom_range(traffic_max_length, traffic_min_length), 0);
    // In phase 1 a pair is complete only when its position 1 block is sent.
    while (started_last_cycle.size() > 0) packets[started_last_cycle.pop_front()].start_time = now;
    if (tx_cycle == 0) begin
      switching_now = 1'b0;
      if (tx_frame_index == 0) begin
        if (tx_switch_pending) begin
          tx_in_use         = !tx_in_use;
          tx_switch_pending = 1'b0;
          tx_announce       = 1'b0;
          switching_now     = 1'b1;
        end else if (tx_announce) begin
          tx_switch_pending = 1'b1;
        end
        if (tx_silent_switch) begin
          tx_in_use        = !tx_in_use;
          tx_silent_switch = 1'b0;
        end
      end
      if (tx_switch_at_break && tx_break_count == 1) begin
        tx_in_use          = !tx_in_use;
        tx_switch_at_break = 1'b0;
      end
      logical = overhead_cycle();
      frames_sent++;
    end else begin
      int i;
      i = tx_cycle - 1;
      logical[65:0]   = next_block(tx_calendar[tx_in_use][(2 * i) % SLOTS], now);
      logical[131:66] = next_block(tx_calendar[tx_in_use][(2 * i + 1) % SLOTS], now);
    end

    if (tx_phase) begin
      rx_blocks <= {logical[65:0], tx_held};
      tx_held = logical[131:66];
    end else begin
      rx_blocks <= logical;
    end
    rx_valid <= 1'b1;

    tx_cycle++;
    if (tx_cycle == FRAME) begin
      tx_cycle = 0;
      tx_frame_index = (tx_frame_index + 1) % MULTIFRAME;
    end
  endtask

  bit line_on = 1'b0;
  int stall_every = 0;  // drop rx_valid one cycle in this many

  always @(posedge clk_rx) begin
    time_count_rx <= time_count_rx + 1'b1;
    if (line_on && !(stall_every != 0 && $urandom_range(stall_every - 1) == 0)) drive_cycle();
    else rx_valid <= 1'b0;
  end

  // EVENT MONITOR
  int  overhead_pulses = 0;
  int  overhead_mismatches = 0;
  int  lock_drops = 0;
  int  peak_backlog = 0;
  bit  was_locked = 1'b0;

  bit verbose = 1'b0;

  always @(posedge clk_rx) begin
    if (event_overflow) fail("event merge dropped an event");
    if (verbose && rx_event_valid)
      $display("%0t event kind %0d id %0d a %h b %h fcs_ok %0d", $realtime, rx_event.kind,
               rx_event.id, rx_event.a, rx_event.b, rx_event.fcs_ok);

    if (int'(merge.queue[0].used) > peak_backlog) peak_backlog = int'(merge.queue[0].used);
    if (was_locked && !rx_frame_locked) lock_drops++;
    was_locked = rx_frame_locked;

    if (oh_rx_valid) begin
      overhead_pulses++;
      if (oh_rx_fields != last_oh0 || !last_oh0_good) overhead_mismatches++;
    end

    if (rx_event_valid && rx_event.kind == EVENT_PACKET) begin
      int      stream;
      int      id;
      packet_t record;
      logic [47:0] expected_latency;
      seen_packets++;
      stream = int'(rx_event.id);
      id = -1;
      if (stream >= STREAMS) fail($sformatf("packet event for stream %0d past the last", stream));
      else while (expected_head[stream] != expected_tail[stream]) begin
        id = expected_stream[stream][expected_head[stream] % EXPECTED];
        expected_head[stream]++;
        if (!packets[id].cut && (packets[id].sequence_number == rx_event.a || !packets[id].may_lose))
          break;
        id = -1;
      end
      if (id < 0) begin
        fail($sformatf("packet event for stream %0d sequence %0d not expected", stream, rx_event.a));
      end else begin
        record = packets[id];
        expected_latency = record.start_time + 48'(PIPELINE) - record.timestamp;
        if (record.sequence_number != rx_event.a)
          fail($sformatf("stream %0d sequence %0d, expected %0d", stream, rx_event.a,
                         record.sequence_number));
        else if (rx_event.b != expected_latency[31:0])
          fail($sformatf("stream %0d sequence %0d latency %0d, expected %0d", stream, rx_event.a,
                         rx_event.b, expected_latency));
        else if (rx_event.fcs_ok != record.fcs_ok)
          fail($sformatf("stream %0d sequence %0d fcs_ok %0d", stream, rx_event.a, rx_event.fcs_ok));
      end
    end

    if (rx_event_valid && rx_event.kind == EVENT_CLIENT) begin
      int client;
      client = int'(rx_event.id);
      seen_reports++;
      if (client >= SLOTS) fail($sformatf("report for client %0d", client));
      else begin
        seen_header[client]  += int'(rx_event.a[31:16]);
        seen_order[client]   += int'(rx_event.a[15:0]);
        seen_foreign[client] += int'(rx_event.b[31:16]);
        seen_fcs[client]     += int'(rx_event.b[15:0]);
      end
    end
  end

  // RELOCK WINDOW
  // Open from the gain of the lock until the first good overhead is taken.
  bit relock_watch  = 1'b0;
  bit relock_window = 1'b0;
  bit relock_locked = 1'b0;
  int relock_gains  = 0;
  int relock_cycles = 0;
  int relock_blocks = 0;  // client_valid cycles inside the window
  int relock_crc    = 0;

  always @(posedge clk_rx) begin
    if (relock_watch && rx_frame_locked && !relock_locked) begin
      relock_window = 1'b1;
      relock_gains++;
    end
    if (relock_window) begin
      relock_cycles++;
      if (client_valid != '0) relock_blocks++;
      if (oh_crc_error) relock_crc++;
      if (oh_rx_valid) relock_window = 1'b0;
    end
    relock_locked = rx_frame_locked;
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge clk_lane);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk_lane);
    reg_req <= 1'b0;
    waited = 0;
    while (!reg_ack && waited < 64) begin
      @(posedge clk_lane);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", address));
      error = 1'b1;
      read_data = 'x;
      return;
    end
    read_data = reg_rdata;
    error = reg_err;
    @(posedge clk_lane);
    if (reg_ack) fail("second acknowledge");
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input bit expect_error);
    logic [31:0] unused;
    bit          error;
    access(1'b1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("write %h: error %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read %h answered error", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                     value, mask));
  endtask

  // TEST STEPS
  task automatic frames(input int count);
    repeat (count * FRAME) @(posedge clk_rx);
  endtask

  task automatic wait_lock(input int limit_frames, input bit named = 1'b0);
    int cycles;
    cycles = 0;
    while (!rx_frame_locked && cycles < limit_frames * FRAME) begin
      @(posedge clk_rx);
      cycles++;
    end
    if (!rx_frame_locked) fail("no frame lock");

    // A lock gained on overheads with a bad CRC passes no block until a good
    // overhead has named the calendar.
    while (named && !oh_rx_valid && cycles < limit_frames * FRAME) begin
      @(posedge clk_rx);
      cycles++;
    end
    if (named && !oh_rx_valid) fail("no good overhead after the lock");

    // Both ends see each client's idle before anything is checked.
    frames(1);
    disrupted = 1'b0;
    frames(1);
  endtask

  task automatic wait_frame_start();
    while (tx_cycle != 1) @(posedge clk_rx);
  endtask

  task automatic set_calendars();
    // A: client c in slot c, slot 3 empty and client 3 in the last slot.
    // B: everything one slot later, so every client changes position and
    // the client of A's last slot comes back two cycles later in slot 0.
    for (int s = 0; s < SLOTS; s++) tx_calendar[0][s] = s;
    tx_calendar[0][3] = 127;
    tx_calendar[0][SLOTS - 1] = 3;
    tx_calendar[0][SLOTS - 2] = 127;
    for (int s = 0; s < SLOTS; s++) tx_calendar[1][s] = tx_calendar[0][(s + SLOTS - 1) % SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      write_register(16'h0100 + 16'(4 * s), 32'(tx_calendar[0][s] & 8'h7F), 1'b0);
      write_register(CAL_B_BASE + 16'(4 * s), 32'(tx_calendar[1][s] & 8'h7F), 1'b0);
    end
  endtask

  // Calendar A leaves one client without a slot, and it gets no blocks.
  function automatic bit has_slot(input int client);
    for (int s = 0; s < SLOTS; s++) if (tx_calendar[0][s] == client) return 1'b1;
    return 1'b0;
  endfunction

  task automatic all_traffic(input bit on);
    for (int c = 0; c < SLOTS; c++) traffic[c] = on && has_slot(c);
  endtask

  task automatic drain();
    bit busy;
    all_traffic(1'b0);
    busy = 1'b1;
    while (busy) begin
      @(posedge clk_rx);
      busy = 1'b0;
      for (int c = 0; c < SLOTS; c++) if (queue_size(c) != 0) busy = 1'b1;
    end
    frames(3);
  endtask

  task automatic final_checks();
    if (seen_packets == 0) fail("no packet events at all");
    for (int s = 0; s < STREAMS; s++)
      for (int i = expected_head[s]; i != expected_tail[s]; i++) begin
        int id;
        id = expected_stream[s][i % EXPECTED];
        if (!packets[id].may_lose && !packets[id].cut)
          fail($sformatf("stream %0d sequence %0d never arrived", s, packets[id].sequence_number));
      end
    for (int c = 0; c < SLOTS; c++) begin
      if (seen_header[c] != expected_header[c])
        fail($sformatf("client %0d header errors %0d, expected %0d", c, seen_header[c], expected_header[c]));
      if (seen_order[c] != expected_order[c])
        fail($sformatf("client %0d order errors %0d, expected %0d", c, seen_order[c], expected_order[c]));
      if (seen_foreign[c] != expected_foreign[c])
        fail($sformatf("client %0d foreign frames %0d, expected %0d", c, seen_foreign[c], expected_foreign[c]));
      if (seen_fcs[c] != expected_fcs[c])
        fail($sformatf("client %0d FCS errors %0d, expected %0d", c, seen_fcs[c], expected_fcs[c]));
    end
    if (overhead_mismatches != 0) fail($sformatf("%0d overhead fields differ", overhead_mismatches));
  endtask

  task automatic start_line(input bit phase);
    tx_phase = phase;
    line_on = 1'b1;
  endtask

  // Calendar in use seen by the demapper during the data cycles of the next frame.
  task automatic expect_in_use(input bit value, input string what);
    wait_frame_start();
    repeat (10) @(posedge clk_rx);
    if (calendar_in_use != value) fail($sformatf("%s: receive calendar %0d", what, calendar_in_use));
  endtask

  // TESTS
  task automatic test_lock(input bit phase);
    int pulses_before;
    set_calendars();
    all_traffic(1'b1);
    start_line(phase);
    wait_lock(3);
    frames(2);
    expect_register(16'h0000, 32'h0000_0007, {29'h0, 1'b0, phase, 1'b1}, "locked, phase, calendar A");
    write_register(16'h0100, 32'h7F, 1'b1);
    write_register(CAL_B_BASE, 32'h00, 1'b0);
    wait_frame_start();
    pulses_before = overhead_pulses;
    frames(5);
    if (overhead_pulses - pulses_before != 5)
      fail($sformatf("%0d overhead pulses in 5 frames", overhead_pulses - pulses_before));
    drain();
    expect_register(16'h0004, 32'hFFFF_FFFF, 32'h0, "no CRC errors");
    expect_register(16'h0008, 32'hFFFF_FFFF, 32'h0, "no lock losses");
  endtask

  task automatic test_relock();
    int drops;
    set_calendars();
    all_traffic(1'b1);
    start_line(1'b0);
    wait_lock(3);
    frames(2);
    // Two missing overheads are ridden through.
    drops = lock_drops;
    tx_break_count = 2;
    frames(4);
    if (lock_drops != drops) fail("lock lost after two missing overheads");
    expect_register(16'h0008, 32'hFFFF_FFFF, 32'h0, "no lock loss yet");
    // Three are not.
    wait_frame_start();
    disrupted = 1'b1;
    tx_break_count = 3;
    frames(3);
    repeat (20) @(posedge clk_rx);
    if (rx_frame_locked) fail("still locked after three missing overheads");
    expect_register(16'h0008, 32'hFFFF_FFFF, 32'h1, "one lock loss");
    wait_lock(4);
    frames(4);
    drain();
  endtask

  // Three missing overheads lose the lock, and the far end comes back on
  // calendar B with a bad CRC in every overhead until four frames after the
  // lock is gained again. No block may reach a client before the first good
  // overhead has named B.
  task automatic test_relock_calendar();
    int cycles;
    set_calendars();
    all_traffic(1'b1);
    start_line(1'b0);
    wait_lock(3);
    frames(2);
    expect_in_use(1'b0, "calendar A before the outage");
    write_register(16'h0004, 32'h0, 1'b0);
    relock_watch = 1'b1;
    wait_frame_start();
    disrupted          = 1'b1;
    tx_break_count     = 3;
    tx_switch_at_break = 1'b1;
    tx_bad_crc_frames  = 3 + 6;

    cycles = 0;
    while (!relock_window && cycles < 8 * FRAME) begin
      @(posedge clk_rx);
      cycles++;
    end
    if (!relock_window) fail("lock not gained again");
    // The second overhead after the missing ones gains the lock.
    if (tx_bad_crc_frames != 4) fail($sformatf("lock gained with %0d bad overheads to come", tx_bad_crc_frames));
    cycles = 0;
    while (relock_window && cycles < 8 * FRAME) begin
      @(posedge clk_rx);
      cycles++;
    end
    if (relock_window) fail("no good overhead taken after the relock");
    $display("relock window %0d cycles, %0d bad overheads counted in it, %0d cycles with a client block",
             relock_cycles, relock_crc, relock_blocks);
    if (relock_gains != 1) fail($sformatf("lock gained %0d times", relock_gains));
    if (relock_blocks != 0) fail($sformatf("client_valid in %0d cycles before a good overhead named the calendar",
                                           relock_blocks));
    if (relock_crc != 5) fail($sformatf("%0d bad overheads while locked, expected 5", relock_crc));
    if (relock_cycles < 5 * FRAME) fail($sformatf("relock window of %0d cycles", relock_cycles));
    frames(1);
    disrupted = 1'b0;
    expect_in_use(1'b1, "calendar B from the first good overhead");
    expect_register(16'h0004, 32'hFFFF_FFFF, 32'h5, "CRC errors of the relock");
    expect_register(16'h0008, 32'hFFFF_FFFF, 32'h1, "one lock loss");
    frames(4);
    drain();
  endtask

  task automatic announce_switch();
    // The far end announces from the next frame with index 0.
    while (!(tx_frame_index == MULTIFRAME - 1 && tx_cycle == 5)) @(posedge clk_rx);
    tx_announce = 1'b1;
  endtask

  task automatic test_switch(input bit bad_crc);
    set_calendars();
    all_traffic(1'b1);
    start_line(1'b1);
    wait_lock(3);
    frames(2);
    if (bad_crc) tx_bad_crc_at_switch = 1'b1;
    announce_switch();
    while (tx_frame_index != 2) @(posedge clk_rx);
    if (!switch_armed) fail("switch not armed by the announcement");
    expect_register(16'h0000, 32'h0000_000C, 32'h0000_0008, "armed, calendar A");
    traffic[3] = 1'b0;
    while (!(tx_frame_index == MULTIFRAME - 1 && tx_cycle == 20)) @(posedge clk_rx);
    if (calendar_in_use != 1'b0) fail("switched before the multiframe boundary");
    // Client 3 ends a runt in its second-last block before the switch, so its
    // last block takes the foreign verdict and its flags are written in the
    // cycle in which its first block after the switch looks them up.
    while (tx_cycle != DATA_CYCLES - 9 * SLOTS / 4) @(posedge clk_rx);
    foreign_frame(3, 20, 1'b1);
    traffic[3] = 1'b1;
    expect_in_use(1'b1, "first frame of the next multiframe");
    frames(3);
    expect_register(16'h0000, 32'h0000_000C, 32'h0000_0004, "calendar B in use");
    write_register(CAL_B_BASE, 32'h7F, 1'b1);
    write_register(16'h0100, 32'h7F, 1'b0);
    write_register(16'h0100, 32'(tx_calendar[0][0]), 1'b0);
    drain();
    expect_register(16'h0004, 32'hFFFF_FFFF, 32'(bad_crc), "CRC errors");
  endtask

  task automatic test_fallback();
    set_calendars();
    all_traffic(1'b1);
    start_line(1'b0);
    wait_lock(3);
    frames(2);
    // Switch without any announcement. The first frame with the new calendar
    // is misrouted by rule, so it carries no traffic and the calendar is
    // checked directly.
    all_traffic(1'b0);
    while (!(tx_frame_index == MULTIFRAME - 1 && tx_cycle == 5)) @(posedge clk_rx);
    for (int c = 0; c < SLOTS; c++) while (queue_size(c) != 0) @(posedge clk_rx);
    tx_silent_switch = 1'b1;
    expect_in_use(1'b0, "frame after the first overhead naming B");
    while (tx_frame_index != 1) @(posedge clk_rx);
    all_traffic(1'b1);
    expect_in_use(1'b1, "frame after the second overhead naming B");
    frames(3);
    drain();
  endtask

  task automatic test_foreign();
    set_calendars();
    start_line(1'b0);
    wait_lock(3);
    for (int c = 0; c < SLOTS; c++) if (has_slot(c)) begin
      if (c % 3 == 0) foreign_frame(c, 60, 1'b1);        // ARP with padding
      if (c % 3 == 1) foreign_frame(c, 118, 1'b1);       // LLDP-sized
      if (c % 3 == 2) foreign_frame(c, 20, 1'b1);        // runt
      foreign_frame(c, 25, 1'b1);                        // one byte short of a signature
      build_packet(c, 64, 2);
      build_packet(c, 90, 3);
      build_packet(c, 26, 0);                            // shortest valid signature
      build_packet(c, 26, 4);                            // the same one byte short
      foreign_frame(c, 64, 1'b0);
    end
    // The last stream is valid, and the next one and its number with a high
    // byte set are foreign. They go to the last stream's client, or in B,
    // where that client has no slot, to the nearest one below.
    begin
      int client;
      client = client_of_stream(VARIANT, STREAMS - 1);
      while (!has_slot(client)) client--;
      stream_packet(client, STREAMS - 1, 64, 0);
      stream_packet(client, STREAMS, 64, 0);
      stream_packet(client, 256 + STREAMS - 1, 64, 0);
      stream_packet(client, STREAMS - 1, 80, 0);
    end
    drain();
  endtask

  task automatic test_fcs();
    set_calendars();
    start_line(1'b1);
    wait_lock(3);
    for (int c = 0; c < SLOTS; c++) if (has_slot(c))
      for (int length = 64; length < 72; length++) begin
        build_packet(c, length, 0);
        build_packet(c, length + 1000, 1);
      end
    drain();
  endtask

  task automatic test_header();
    int drops;
    set_calendars();
    start_line(1'b0);
    wait_lock(3);
    drops = lock_drops;
    for (int c = 0; c < SLOTS; c++) if (has_slot(c)) begin
      int first;
      build_packet(c, 100, 0);
      first = queue_size(c);
      build_packet(c, 100, 0);
      client_queue[c][queue_index(c, first + 3)].block[1:0] = 2'b00;  // inside a packet
      queue_block(c, {64'h1E, 2'b11});                  // between packets
      build_packet(c, 100, 0);
    end
    drain();
    if (lock_drops != drops) fail("lock lost on header errors");
    expect_register(16'h0008, 32'hFFFF_FFFF, 32'h0, "no lock losses");
  endtask

  task automatic test_order();
    set_calendars();
    start_line(1'b0);
    wait_lock(3);
    for (int c = 0; c < SLOTS; c++) if (has_slot(c)) begin
      queue_block(c, {64'h0123_4567_89AB_CDEF, 2'b10});  // data outside a packet
      queue_block(c, control(64'h87));                   // terminate outside a packet
      queue_block(c, control(64'h00));                   // unknown control type
      build_packet(c, 80, 0);
      build_packet(c, 80, 0);
      client_queue[c][queue_index(c, queue_size(c) - 6)].block = idle_block();  // idle inside
      build_packet(c, 80, 0);
      queue_tail[c] -= 2;                                // its terminate and idle: a start inside
      build_packet(c, 80, 0);
    end
    drain();
  endtask

  task automatic test_burst();
    // Shortest frames back to back on every client, with input stalls.
    set_calendars();
    start_line(1'b1);
    wait_lock(3);
    traffic_idles = 0;
    traffic_min_length = 26;
    traffic_max_length = 26;
    all_traffic(1'b1);
    frames(4);
    stall_every = 7;
    frames(2);
    stall_every = 0;
    drain();
  endtask

  task automatic test_rx_reset();
    logic [31:0] value;
    set_calendars();
    all_traffic(1'b1);
    start_line(1'b0);
    wait_lock(3);
    frames(2);
    disrupted = 1'b1;
    tx_break_count = 3;
    frames(4);
    wait_lock(4);
    frames(2);
    tx_bad_crc_frames = 1;
    frames(2);
    disrupted = 1'b1;
    repeat (FRAME / 3) @(posedge clk_rx);
    rst_rx <= 1'b1;
    repeat (20) @(posedge clk_rx);
    expect_register(16'h0000, 32'h0000_0001, 32'h0, "not locked in receive reset");
    @(posedge clk_rx);
    rst_rx <= 1'b0;
    // Accesses right after the reset ends
    @(posedge clk_lane);
    expect_register(16'h0004, 32'hFFFF_FFFF, 32'h1, "CRC errors kept");
    write_register(16'h0100, 32'h7F, 1'b1);
    read_register(CAL_B_BASE + 16'h4, value);
    if (value != 32'(tx_calendar[1][1] & 8'h7F)) fail("calendar B lost in receive reset");
    wait_lock(4);
    frames(4);
    drain();
    expect_register(16'h0000, 32'h0000_0001, 32'h1, "locked again");
    expect_register(16'h0008, 32'hFFFF_FFFF, 32'h1, "a reset is no lock loss");

    // RX_STATUS reads not locked during a receive reset wherever the reset
    // falls in the status handshake, which repeats within a few lane cycles.
    all_traffic(1'b1);
    for (int offset = 0; offset < 4; offset++) begin
      wait_lock(4);
      frames(1);
      expect_register(16'h0000, 32'h0000_0001, 32'h1, "locked before the receive reset");
      disrupted = 1'b1;
      repeat (FRAME / 3 + offset) @(posedge clk_rx);
      rst_rx <= 1'b1;
      repeat (20) @(posedge clk_rx);
      expect_register(16'h0000, 32'h0000_0001, 32'h0,
                      $sformatf("not locked in receive reset at offset %0d", offset));
      @(posedge clk_rx);
      rst_rx <= 1'b0;
    end
    wait_lock(4);
    frames(2);
    drain();
  endtask

  task automatic test_lane_reset();
    set_calendars();
    all_traffic(1'b1);
    start_line(1'b0);
    wait_lock(3);
    frames(2);
    disrupted = 1'b1;
    repeat (FRAME / 3) @(posedge clk_rx);
    @(posedge clk_lane);
    rst_lane <= 1'b1;
    rst_rx   <= 1'b1;
    // No request is taken in reset.
    @(posedge clk_lane);
    reg_req <= 1'b1;
    reg_addr <= 16'h0000;
    reg_write <= 1'b0;
    @(posedge clk_lane);
    reg_req <= 1'b0;
    repeat (70) begin
      @(posedge clk_lane);
      if (reg_ack) fail("acknowledge in lane reset");
    end
    // A request in the first cycle after the reset ends is answered.
    rst_lane  <= 1'b0;
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= 16'h0000;
    @(posedge clk_lane);
    reg_req <= 1'b0;
    repeat (64) begin
      if (reg_ack) break;
      @(posedge clk_lane);
    end
    if (!reg_ack || reg_err || reg_rdata[0]) fail("status read in the first cycle after lane reset");
    @(posedge clk_rx);
    rst_rx <= 1'b0;
    // Before the first lock both calendars can be written.
    write_register(16'h0100, 32'(tx_calendar[0][0]), 1'b0);
    wait_lock(4);
    frames(4);
    drain();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    set_calendars();
    write_register(16'h0000, 32'h1, 1'b1);
    write_register(16'h000C, 32'h1, 1'b1);
    write_register(16'h0102, 32'h1, 1'b1);
    write_register(16'h0100 + 16'(4 * SLOTS), 32'h1, 1'b1);
    write_register(CAL_B_BASE + 16'(4 * SLOTS), 32'h1, 1'b1);
    write_register(16'h0800, 32'h1, 1'b1);
    read_register(16'h0100 + 16'(4 * (SLOTS - 1)), value);
    if (value != 32'(tx_calendar[0][SLOTS - 1])) fail("calendar A read back");
    read_register(CAL_B_BASE, value);
    if (value != 32'(tx_calendar[1][0])) fail("calendar B read back");
    all_traffic(1'b1);
    start_line(1'b0);
    tx_bad_crc_frames = 3;
    wait_lock(6, 1'b1);
    frames(4);
    // The confirming overhead and the next one are counted, the first is not.
    expect_register(16'h0004, 32'hFFFF_FFFF, 32'h2, "CRC errors after lock");
    write_register(16'h0004, 32'h0, 1'b0);
    expect_register(16'h0004, 32'hFFFF_FFFF, 32'h0, "CRC errors cleared");
    begin
      int sent;
      sent = tx_frame_index;
      read_register(16'h0000, value);
      if (int'(value[15:8]) != sent && int'(value[15:8]) != (sent + MULTIFRAME - 1) % MULTIFRAME)
        fail($sformatf("frame index %0d, sent %0d", value[15:8], sent));
    end
    drain();
  endtask

  initial begin
    if (!$value$plusargs("TEST=%s", test_name)) test_name = "lock0";
    verbose = $test$plusargs("VERBOSE");
    for (int s = 0; s < STREAMS; s++) next_sequence[s] = 32'(s * 1000);
    for (int c = 0; c < SLOTS; c++) begin
      expected_header[c] = 0; expected_order[c] = 0; expected_foreign[c] = 0; expected_fcs[c] = 0;
      seen_header[c] = 0; seen_order[c] = 0; seen_foreign[c] = 0; seen_fcs[c] = 0;
      traffic[c] = 1'b0;
      model_in_packet[c] = 1'b0;
      model_synced[c] = 1'b0;
      model_packet[c] = -1;
      queue_head[c] = 0;
      queue_tail[c] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      expected_head[s] = 0;
      expected_tail[s] = 0;
    end

    begin
      byte unsigned check_bytes[$];
      for (int i = 0; i < 9; i++) check_bytes.push_back(byte'(8'h31 + i));
      if (ethernet_crc(check_bytes, 9) != 32'hCBF4_3926) fail("testbench CRC-32");
    end

    repeat (5) @(posedge clk_lane);
    rst_lane <= 1'b0;
    @(posedge clk_rx);
    rst_rx <= 1'b0;
    repeat (5) @(posedge clk_lane);

    case (test_name)
      "lock0":      test_lock(1'b0);
      "lock1":      test_lock(1'b1);
      "relock":     test_relock();
      "relock_calendar": test_relock_calendar();
      "switch":     test_switch(1'b0);
      "switch_crc": test_switch(1'b1);
      "fallback":   test_fallback();
      "foreign":    test_foreign();
      "fcs":        test_fcs();
      "header":     test_header();
      "order":      test_order();
      "burst":      test_burst();
      "rx_reset":   test_rx_reset();
      "lane_reset": test_lane_reset();
      "registers":  test_registers();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("%s variant %s: %0d packet events, %0d client reports, peak packet queue %0d",
             test_name, VARIANT == 0 ? "A" : "B", seen_packets, seen_reports, peak_backlog);
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL %s (time limit)", test_name);
    $finish;
  end

endmodule
