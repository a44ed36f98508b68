// Self-checking testbench of the receive calendar registers under receive and lane resets.
`timescale 1ns / 1fs

module tb_rx_resets;
  import lane_pkg::*;

  parameter int VARIANT = 0;

  localparam int SLOTS     = slots_of(VARIANT);
  localparam int PAIR_BITS = $clog2(SLOTS / 2);
  localparam logic [15:0] CAL_A_BASE = 16'h0100;
  localparam logic [15:0] CAL_B_BASE = 16'((32'h0100 + 4 * SLOTS + 32'hFF) & 32'hFF00);

  localparam realtime LANE_PERIOD = 12.8;
  localparam int      HISTORY     = 8192;   // receive edges kept
  localparam int      WINDOW      = 64;     // lane cycles of copy states kept
  localparam int      MASK_CYCLES = 4;      // lane cycles from a receive reset to the mask
  localparam int      MAX_AGE     = 16;     // lane cycles, "about a dozen"
  localparam int      EVENT_LAG   = 12;     // lane cycles from an event to its count

  // RESULT KEEPING
  int    errors = 0;
  int    reports = 20;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= reports) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // CLOCKS
  logic    clk_lane = 1'b0;
  logic    clk_rx   = 1'b0;
  int      drift_ppm = 0;
  realtime rx_half = 6.4;
  realtime rx_start = 3.3;
  bit      rx_running = 1'b1;

  // Edges are counted in whole femtoseconds, so that a reset placed a whole number of
  // receive periods after a receive edge lands exactly on one.
  longint  rx_half_fs = 6_400_000;

  function automatic longint now_fs();
    return longint'($realtime * 1.0e6);
  endfunction

  initial begin : lane_clock
    longint next;
    real     wait_ns;
    next = 0;
    forever begin
      next += 6_400_000;
      wait_ns = (next - now_fs()) * 1.0e-6;
      #(wait_ns);
      clk_lane = !clk_lane;
    end
  end

  // The receive clock stops low, and its first edge after a stop comes half a period
  // after it is restarted.
  initial begin : rx_clock
    longint next;
    real     wait_ns;
    #(rx_start);
    next = now_fs();
    forever begin
      if (!rx_running && !clk_rx) begin
        wait (rx_running);
        next = now_fs();
      end
      next += rx_half_fs;
      wait_ns = (next - now_fs()) * 1.0e-6;
      #(wait_ns);
      clk_rx = !clk_rx;
    end
  end

  function automatic realtime rx_period();
    return 2.0 * rx_half;
  endfunction

  // DUT
  logic               rst_lane = 1'b1;
  logic               rst_rx   = 1'b1;
  logic               reg_req   = 1'b0;
  logic               reg_write = 1'b0;
  logic [15:0]        reg_addr  = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               reg_err;
  logic [PAIR_BITS:0] calendar_address = '0;
  logic [1:0][6:0]    calendar_entry;
  logic               rx_frame_locked = 1'b0;
  logic               block_phase     = 1'b0;
  logic [5:0]         frame_index     = '0;
  logic               calendar_in_use = 1'b0;
  logic               calendar_known  = 1'b0;
  logic               switch_armed    = 1'b0;
  logic               oh_crc_error    = 1'b0;
  logic               lock_lost       = 1'b0;

  rx_calendar_regs #(.VARIANT(VARIANT)) dut (.*);

  // RECEIVE STATUS
  typedef struct packed {
    logic       locked;
    logic       phase;
    logic [5:0] index;
    logic       in_use;
    logic       known;
    logic       armed;
  } status_t;

  function automatic string show(input status_t s);
    return $sformatf("{lock %0d phase %0d index %0d use %0d known %0d armed %0d}",
                     s.locked, s.phase, s.index, s.in_use, s.known, s.armed);
  endfunction

  function automatic status_t driven();
    return '{rx_frame_locked, block_phase, frame_index, calendar_in_use, calendar_known,
             switch_armed};
  endfunction

  // Pattern 0 is random. Patterns 1 and 2 pick one of two values that differ in lock,
  // phase, calendar in use and armed, with the index at 31 or 32 (63 or 0 in pattern 2,
  // which also flips known), so that a copy taken in parts from two receive cycles is
  // never a value that was held.
  int pattern = 0;

  function automatic status_t next_status();
    status_t s;
    case (pattern)
      1: s = $urandom_range(1) ? '{1'b0, 1'b1, 6'd32, 1'b1, 1'b1, 1'b1}
                               : '{1'b1, 1'b0, 6'd31, 1'b0, 1'b1, 1'b0};
      2: s = $urandom_range(1) ? '{1'b0, 1'b0, 6'd0,  1'b0, 1'b1, 1'b0}
                               : '{1'b1, 1'b1, 6'd63, 1'b1, 1'b0, 1'b1};
      default: s = status_t'(11'($urandom));
    endcase
    return s;
  endfunction

  // RECEIVE EDGE HISTORY
  status_t history [HISTORY];
  realtime history_time [HISTORY];
  bit      history_quiet [HISTORY];  // no receive reset at this edge or in the cycle before
  longint  rx_edges = 0;
  realtime rx_edge_time = -1.0;
  realtime rx_edge_previous = -1.0;
  bit      rst_rx_at_edge = 1'b1;
  realtime rst_rx_rise = 0.0;
  realtime rst_rx_fall = 0.0;
  realtime rst_lane_rise = 0.0;
  realtime rst_lane_fall = 0.0;

  // EVENTS
  // Kept in fixed arrays, 0 for OH_CRC_ERRORS and 1 for FRAME_LOCK_LOSSES, because a
  // count base passed to a function as inout kept a stale value in this simulator.
  localparam int EVENTS = 1024;

  realtime event_when [2][EVENTS];
  bit      event_sure [2][EVENTS];
  int      event_head [2] = '{0, 0};
  int      event_tail [2] = '{0, 0};
  int      count_base [2] = '{0, 0};

  function automatic void add_event(input int counter, input bit sure);
    event_when[counter][event_tail[counter] % EVENTS] = $realtime;
    event_sure[counter][event_tail[counter] % EVENTS] = sure;
    event_tail[counter]++;
  endfunction

  longint  crc_pulse_edge = -1;
  longint  lock_pulse_edge = -1;
  bit      pulses_on = 1'b1;
  longint  next_random_crc = 0;
  longint  next_random_lock = 0;
  int      crc_driven = 0;
  int      crc_uncertain = 0;

  int      on_rx_edge = 0;    // reset edges in the time slot of a clock edge
  int      on_lane_edge = 0;
  realtime reset_edge_time = -1.0;

  function automatic bit reset_driven_at(input realtime when);
    return when - reset_edge_time < 0.5e-6 && reset_edge_time - when < 0.5e-6;
  endfunction

  // An event is certain unless a receive reset asserted in its receive cycle, or a lane
  // reset is near.
  function automatic bit event_certain();
    if (rst_rx_at_edge || rst_rx) return 1'b0;
    if (rst_rx_rise > rx_edge_previous && rst_rx_rise <= $realtime) return 1'b0;
    if (rst_lane || dut.lane_reset) return 1'b0;
    if (rst_lane_fall > 0.0 && $realtime - rst_lane_fall < 4.0 * rx_period() + 2.0 * LANE_PERIOD)
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_rx) begin
    status_t s;
    int slot;
    rx_edge_previous = rx_edge_time;
    rx_edge_time = $realtime;
    rx_edges++;
    slot = int'(rx_edges % HISTORY);
    history[slot] = driven();
    history_time[slot] = $realtime;

    // A reset that fell on the very edge before may or may not have been seen there, so
    // this edge counts as quiet.
    history_quiet[slot] = (!rst_rx_at_edge || rst_rx_fall == rx_edge_previous) &&
                          rst_rx_rise < rx_edge_previous && !rst_rx;

    if (oh_crc_error) begin
      add_event(0, event_certain());
      crc_driven++;
      if (!event_certain()) crc_uncertain++;
    end
    if (lock_lost) add_event(1, event_certain());
    rst_rx_at_edge = rst_rx;
    if (reset_driven_at($realtime)) on_rx_edge++;

    s = next_status();
    rx_frame_locked <= s.locked;
    block_phase     <= s.phase;
    frame_index     <= s.index;
    calendar_in_use <= s.in_use;
    calendar_known  <= s.known;
    switch_armed    <= s.armed;

    if (pulses_on && rx_edges >= next_random_crc && $urandom_range(15) == 0) begin
      crc_pulse_edge = rx_edges;
      next_random_crc = rx_edges + 6 + $urandom_range(20);
    end
    if (pulses_on && rx_edges >= next_random_lock && $urandom_range(15) == 0) begin
      lock_pulse_edge = rx_edges;
      next_random_lock = rx_edges + 6 + $urandom_range(20);
    end
    oh_crc_error <= crc_pulse_edge == rx_edges;
    lock_lost    <= lock_pulse_edge == rx_edges;
  end

  // HOLD REGISTER
  status_t hold_now;
  realtime hold_change = 0.0;
  bit      hold_offerable = 1'b1;
  realtime request_toggle = 0.0;

  assign hold_now = '{dut.status_hold.locked, dut.status_hold.phase, dut.status_hold.index,
                      dut.status_hold.in_use, dut.status_hold.known, dut.status_hold.armed};

  // LANE COPY MODEL
  // The copy follows every take. Phase, index, lock and armed come from the hold taken, the
  // calendar in use only from a hold in which the receiver knows its calendar.
  status_t model = '0;
  longint  lane_cycle = 0;
  realtime lane_edge_time = -1.0;
  realtime lane_edge_previous = -1.0;
  bit      mask_may = 1'b0;   // lock and armed may read 0
  realtime mask_from = 1.0e18; // and must from here
  realtime snapshot_time = 0.0;
  bit      age_checked = 1'b0;
  int      takes = 0;

  status_t window_model [WINDOW];
  bit      window_may [WINDOW];
  bit      window_must [WINDOW];

  function automatic realtime newest_match(input status_t s, input realtime latest);
    for (longint e = rx_edges; e > rx_edges - HISTORY + 1 && e > 0; e--) begin
      int slot;
      slot = int'(e % HISTORY);
      if (history_time[slot] <= latest && history_quiet[slot] && history[slot] == s)
        return history_time[slot];
    end
    return -1.0;
  endfunction

  always @(posedge clk_lane) begin
    int slot;
    lane_edge_previous = lane_edge_time;
    lane_edge_time = $realtime;
    lane_cycle++;
    if (reset_driven_at($realtime)) on_lane_edge++;

    if (rst_lane || dut.lane_reset) begin
      model = '0;
      age_checked = 1'b0;
    end else if (dut.status_fresh) begin
      takes++;
      if (hold_change > lane_edge_previous)
        fail($sformatf("take of a hold that changed %0.3f ns before the lane edge",
                       $realtime - hold_change));
      if (!hold_offerable && !(request_toggle > rst_rx_fall && rst_rx_fall > hold_change))
        fail($sformatf("take of a hold that was loaded at a receive reset, %s", show(hold_now)));
      model.locked = hold_now.locked;
      model.phase  = hold_now.phase;
      model.index  = hold_now.index;
      model.armed  = hold_now.armed;
      if (hold_now.known) begin
        model.in_use = hold_now.in_use;
        model.known  = 1'b1;
      end
      snapshot_time = newest_match(hold_now, $realtime);
      if (mask_may && !rst_rx && request_toggle > rst_rx_fall && request_toggle > rst_rx_rise) begin
        mask_may = 1'b0;
        mask_from = 1.0e18;
      end
    end

    // Copy age outside resets
    if (!rst_rx && !rst_lane && rx_running && $realtime - rst_rx_fall > 40 * LANE_PERIOD &&
        $realtime - rst_lane_fall > 40 * LANE_PERIOD && $realtime - rst_rx_rise > 40 * LANE_PERIOD &&
        $realtime - snapshot_time > MAX_AGE * LANE_PERIOD && !age_checked) begin
      fail($sformatf("copy is %0.1f lane cycles old", ($realtime - snapshot_time) / LANE_PERIOD));
      age_checked = 1'b1;
    end

    slot = int'(lane_cycle % WINDOW);
    window_model[slot] = model;
    window_may[slot] = mask_may;
    window_must[slot] = mask_may && $realtime >= mask_from;
  end

  // Copies compared in mid-cycle
  always @(negedge clk_lane)
    if (!rst_lane && !dut.lane_reset) begin
      if (dut.phase != model.phase || dut.index != model.index || dut.in_use != model.in_use ||
          dut.in_use_known != model.known)
        fail($sformatf("lane copy phase %0d index %0d use %0d known %0d, expected %s",
                       dut.phase, dut.index, dut.in_use, dut.in_use_known, show(model)));
    end

  // CHANGE MONITOR
  // The flops of the handshake, the hold and the copies are sampled just after every clock
  // and reset edge, and each change must have a cause in that interval. A hold register
  // change needs a receive edge. It must load exactly the inputs at that edge, outside the
  // receive reset, except on the very edge where the receive reset asserts, where it may
  // load but must never be offered. The request changes only on a receive edge, and the
  // lane side flops only on a lane edge, or else in the lane reset.
  // The monitor wakes on an event of its own when a reset is driven, not on the reset.
  // The DUT's asynchronous reset flops missed a rising reset now and then in this
  // simulator when the reset was driven in the time slot in which the monitor woke from
  // its settling delay, so the reset drivers step around those slots.
  localparam realtime SETTLE = 1.0e-6;
  event    reset_driven;
  realtime monitor_wake = -1.0;

  typedef struct packed {
    logic       request_lane;
    logic       acknowledge;
    logic       locked;
    logic       phase;
    logic [5:0] index;
    logic       in_use;
    logic       known;
    logic       armed;
  } lane_flops_t;

  lane_flops_t lane_flops;
  assign lane_flops = '{dut.status_request_lane, dut.status_acknowledge, dut.locked, dut.phase,
                        dut.index, dut.in_use, dut.in_use_known, dut.armed};

  function automatic bit in_interval(input realtime when, input realtime from);
    return when >= from && when <= $realtime;
  endfunction

  initial begin : monitor
    realtime     previous;
    status_t     last_hold;
    logic        last_request;
    lane_flops_t last_lane;
    previous = 0.0;
    last_hold = hold_now;
    last_request = dut.status_request;
    last_lane = lane_flops;
    forever begin
      bit rx_cause;
      bit lane_cause;
      bit lane_reset_cause;
      @(posedge clk_lane or negedge clk_lane or posedge clk_rx or negedge clk_rx or reset_driven);
      monitor_wake = $realtime + SETTLE;
      #(SETTLE);
      rx_cause = in_interval(rx_edge_time, previous);
      lane_cause = in_interval(lane_edge_time, previous);
      lane_reset_cause = rst_lane || dut.lane_reset || in_interval(rst_lane_rise, previous) ||
                         in_interval(rst_lane_fall, previous);

      // Both reset flops are set without a clock
      if (port_on && rst_rx && !dut.receive_reset) fail("receive_reset not set while rst_rx is asserted");
      if (port_on && rst_lane && !dut.lane_reset) fail("lane_reset not set while rst_lane is asserted");

      if (hold_now != last_hold && rx_edges > 0) begin
        int slot;
        slot = int'(rx_edges % HISTORY);
        hold_change = rx_cause ? rx_edge_time : $realtime;
        hold_offerable = 1'b0;
        if (!rx_cause)
          fail($sformatf("hold changed to %s without a receive edge", show(hold_now)));
        else if (rst_rx_rise == rx_edge_time)
          hold_offerable = 1'b0;
        else if (!history_quiet[slot])
          fail($sformatf("hold loaded during the receive reset, %s", show(hold_now)));
        else if (hold_now != history[slot])
          fail($sformatf("hold loaded %s, inputs at that edge %s", show(hold_now),
                         show(history[slot])));
        else
          hold_offerable = 1'b1;
      end

      if (dut.status_request != last_request) begin
        request_toggle = rx_cause ? rx_edge_time : $realtime;
        if (!rx_cause && !lane_reset_cause) fail("request changed without a receive edge");
      end

      if (lane_flops != last_lane && !lane_cause && !lane_reset_cause) begin
        if (lane_flops.request_lane != last_lane.request_lane)
          fail($sformatf("request synchronizer changed %0.3f ns after a lane edge",
                         $realtime - lane_edge_time));
        if (lane_flops.acknowledge != last_lane.acknowledge)
          fail($sformatf("acknowledge changed %0.3f ns after a lane edge",
                         $realtime - lane_edge_time));
        if (lane_flops[9:0] != last_lane[9:0])
          fail($sformatf("lane copy changed %0.3f ns after a lane edge",
                         $realtime - lane_edge_time));
      end

      previous = $realtime;
      last_hold = hold_now;
      last_request = dut.status_request;
      last_lane = lane_flops;
    end
  end

  // REGISTER PORT
  // Accesses run back to back. Most read RX_STATUS, and every third is a count read or a
  // write to one of the calendars.
  int      status_reads = 0;
  int      guard_writes = 0;
  int      guard_errors = 0;
  int      count_reads = 0;
  int      settled_reads = 0;
  int      masked_reads = 0;
  bit      port_on = 1'b0;
  longint  floor_edge = 0;
  bit      after_lane_reset = 1'b1;

  function automatic logic [31:0] display(input status_t s, input bit masked);
    logic [31:0] value;
    value = '0;
    value[0] = s.locked && !masked;
    value[1] = s.phase;
    value[2] = s.in_use;
    value[3] = s.armed && !masked;
    value[13:8] = s.index;
    return value;
  endfunction

  // Status against the copy model in any cycle from the request to the answer
  function automatic void check_status(input logic [31:0] value, input longint first,
                                       input longint last);
    bit matched;
    bit masked;
    matched = 1'b0;
    masked = 1'b0;
    for (longint c = first; c <= last; c++) begin
      int slot;
      slot = int'(c % WINDOW);
      if (!window_must[slot] && value == display(window_model[slot], 1'b0)) matched = 1'b1;
      if (window_may[slot] && value == display(window_model[slot], 1'b1)) begin
        matched = 1'b1;
        masked = 1'b1;
      end
    end
    if (masked) masked_reads++;
    if (!matched)
      fail($sformatf("RX_STATUS %h, expected %h (mask %0d/%0d) in cycles %0d to %0d", value,
                     display(window_model[int'(last % WINDOW)], window_must[int'(last % WINDOW)]),
                     window_may[int'(last % WINDOW)], window_must[int'(last % WINDOW)],
                     first, last));
  endfunction

  // Status against the receive history alone: phase and index with lock and armed (or 0)
  // of one edge, no older than the previous read's, or the reset value after a lane reset.
  // A hold loaded before a lane reset may still be taken after it, so the lane reset does
  // not move the oldest edge allowed.
  function automatic void check_status_history(input logic [31:0] value);
    longint found;
    found = -1;
    if (after_lane_reset && value == 0) return;
    for (longint e = floor_edge; e <= rx_edges; e++) begin
      int slot;
      slot = int'(e % HISTORY);
      if (e <= 0 || e <= rx_edges - HISTORY + 1 || !history_quiet[slot]) continue;
      if (value[1] == history[slot].phase && value[13:8] == history[slot].index &&
          ((value[0] == history[slot].locked && value[3] == history[slot].armed) ||
           (!value[0] && !value[3]))) begin
        found = e;
        break;
      end
    end
    if (found >= 0) begin
      floor_edge = found;
      after_lane_reset = 1'b0;
    end else if (!(after_lane_reset && value == 0)) begin
      fail($sformatf("RX_STATUS %h is no receive snapshot since edge %0d", value, floor_edge));
    end
  endfunction

  function automatic void check_guard(input bit calendar, input bit error, input longint first,
                                      input longint last);
    bit matched;
    matched = 1'b0;
    for (longint c = first; c <= last; c++) begin
      status_t s;
      s = window_model[int'(c % WINDOW)];
      if (error == (s.known && s.in_use == calendar)) matched = 1'b1;
    end
    guard_writes++;
    if (error) guard_errors++;
    if (!matched)
      fail($sformatf("write to RX_CAL_%s answered error %0d, copy %s", calendar ? "B" : "A",
                     error, show(window_model[int'(last % WINDOW)])));
  endfunction

  // Counts between the events surely counted before the request and every event up to
  // the answer. A read after a quiet stretch settles the count.
  function automatic void check_count(input int counter, input int value, input realtime asked,
                                      input realtime answered);
    int lower;
    int upper;
    bit settled;
    lower = count_base[counter];
    upper = count_base[counter];
    settled = 1'b1;
    for (int i = event_head[counter]; i < event_tail[counter]; i++) begin
      realtime when;
      when = event_when[counter][i % EVENTS];
      if (event_sure[counter][i % EVENTS] && when < asked - EVENT_LAG * LANE_PERIOD) lower++;
      if (when <= answered) upper++;
      if (when >= asked - EVENT_LAG * LANE_PERIOD) settled = 1'b0;
    end
    count_reads++;
    if (settled) settled_reads++;
    if (value < lower || value > upper)
      fail($sformatf("%s reads %0d, expected %0d to %0d", counter ? "FRAME_LOCK_LOSSES" :
                     "OH_CRC_ERRORS", value, lower, upper));
    if (settled) begin
      count_base[counter] = value;
      event_head[counter] = event_tail[counter];
    end
  endfunction

  // Events older than the count lag are in the counts that the lane reset clears, and
  // newer ones may or may not be counted after it.
  function automatic void lane_reset_counts();
    for (int counter = 0; counter < 2; counter++) begin
      count_base[counter] = 0;
      while (event_head[counter] < event_tail[counter] &&
             event_when[counter][event_head[counter] % EVENTS] < $realtime - EVENT_LAG * LANE_PERIOD)
        event_head[counter]++;
      for (int i = event_head[counter]; i < event_tail[counter]; i++)
        event_sure[counter][i % EVENTS] = 1'b0;
    end
    after_lane_reset = 1'b1;
  endfunction

  initial begin : port
    int step;
    step = 0;
    forever begin
      logic [15:0] address;
      bit          write;
      longint      first;
      realtime     asked;
      int          waited;
      bit          lost;

      @(posedge clk_lane);
      if (!port_on || rst_lane || dut.lane_reset) continue;
      case (step % 12)
        2:  begin address = 16'h0004; write = 1'b0; end
        5:  begin address = 16'h0008; write = 1'b0; end
        8:  begin address = CAL_A_BASE; write = 1'b1; end
        11: begin address = CAL_B_BASE; write = 1'b1; end
        default: begin address = 16'h0000; write = 1'b0; end
      endcase
      step++;
      reg_req   <= 1'b1;
      reg_write <= write;
      reg_addr  <= address;
      reg_wdata <= 32'h7F;
      @(posedge clk_lane);
      reg_req <= 1'b0;
      first = lane_cycle;
      asked = $realtime;
      waited = 0;
      lost = 1'b0;
      while (!reg_ack && waited < 16) begin
        @(posedge clk_lane);
        waited++;
        if (rst_lane || dut.lane_reset) lost = 1'b1;
      end
      if (lost) begin
        while (reg_ack) @(posedge clk_lane);
        continue;
      end
      if (!reg_ack) begin
        fail($sformatf("no answer to %s %h", write ? "write" : "read", address));
        continue;
      end

      case (address)
        16'h0000: begin
          status_reads++;
          if (reg_err) fail("RX_STATUS read answered error");
          check_status(reg_rdata, first - 1, lane_cycle);
          check_status_history(reg_rdata);
        end
        16'h0004: begin
          if (reg_err) fail("OH_CRC_ERRORS read answered error");
          check_count(0, int'(reg_rdata), asked, $realtime);
        end
        16'h0008: begin
          if (reg_err) fail("FRAME_LOCK_LOSSES read answered error");
          check_count(1, int'(reg_rdata), asked, $realtime);
        end
        default: check_guard(address == CAL_B_BASE, reg_err, first - 1, lane_cycle);
      endcase
    end
  end

  // RESET SCHEDULING
  // The resets are driven only through these, which keep the bench's own record of them.
  function automatic bit monitor_slot();
    return $realtime - monitor_wake < 0.5 * SETTLE && monitor_wake - $realtime < 0.5 * SETTLE;
  endfunction

  // Counted here if the clock edge came first in the time slot, else at the edge
  function automatic void count_coincidence();
    if (!reset_driven_at($realtime)) begin
      if ($realtime - rx_edge_time < 0.5 * SETTLE) on_rx_edge++;
      if ($realtime - lane_edge_time < 0.5 * SETTLE) on_lane_edge++;
    end
    reset_edge_time = $realtime;
  endfunction

  task automatic drive_rx_reset(input bit value);
    if (value == rst_rx) return;
    if (monitor_slot()) #(2.0 * SETTLE);
    count_coincidence();
    rst_rx = value;
    -> reset_driven;
    if (value) begin
      rst_rx_rise = $realtime;
      mask_may = 1'b1;
      mask_from = $realtime + MASK_CYCLES * LANE_PERIOD;
    end else begin
      rst_rx_fall = $realtime;
    end
  endtask

  task automatic drive_lane_reset(input bit value);
    if (value == rst_lane) return;
    if (monitor_slot()) #(2.0 * SETTLE);
    count_coincidence();
    rst_lane = value;
    -> reset_driven;
    if (value) begin
      rst_lane_rise = $realtime;
      lane_reset_counts();
    end else begin
      rst_lane_fall = $realtime;
    end
  endtask

  realtime reference;

  // Waits for the receive side to toggle its request, outside resets
  task automatic wait_handshake();
    pulses_on = 1'b0;
    repeat (8) @(posedge clk_rx);
    @(dut.status_request);
    while (rst_rx || rst_lane) @(dut.status_request);
    reference = rx_edge_time;
  endtask

  task automatic at_time(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Puts one event of each kind in the receive cycle that contains the time given, or a
  // number of cycles before it.
  task automatic place_pulses(input realtime when, input int crc_before, input int lock_before);
    longint cycles;
    cycles = longint'($ceil((when - rx_edge_time) / rx_period()));
    if (crc_before >= 0 && cycles - 1 - crc_before > 0) crc_pulse_edge = rx_edges + cycles - 1 - crc_before;
    if (lock_before >= 0 && cycles - 1 - lock_before > 0) lock_pulse_edge = rx_edges + cycles - 1 - lock_before;
  endtask

  task automatic quiet_lane_cycles(input int count);
    repeat (count) @(posedge clk_lane);
  endtask

  task automatic point_rx_reset(input int step, input realtime offset, input bit short_reset);
    realtime when;
    wait_handshake();
    when = reference + 6.0 * rx_period() + offset;
    pulses_on = 1'b0;
    @(posedge clk_rx);
    place_pulses(when, step % 4, (step + 2) % 4);
    at_time(when);
    drive_rx_reset(1'b1);
    if (short_reset) begin
      @(posedge clk_rx);
      @(negedge clk_rx);
    end else begin
      repeat (2 + $urandom_range(10)) @(posedge clk_rx);
      #($urandom_range(1270) * 0.01);
    end
    drive_rx_reset(1'b0);
    repeat (3) @(posedge clk_rx);
    pulses_on = 1'b1;
    quiet_lane_cycles(40);
  endtask

  task automatic point_lane_reset(input realtime offset, input bit with_rx);
    realtime when;
    realtime rx_end;
    realtime lane_end;
    pulses_on = 1'b0;
    quiet_lane_cycles(EVENT_LAG);
    wait_handshake();
    when = reference + 6.0 * rx_period() + offset;
    at_time(when);
    drive_lane_reset(1'b1);
    if (with_rx) drive_rx_reset(1'b1);
    rx_end = $realtime + (2 + $urandom_range(10)) * rx_period() + $urandom_range(1270) * 0.01;
    lane_end = $realtime + (2 + $urandom_range(5)) * LANE_PERIOD + $urandom_range(1270) * 0.01;
    fork
      begin at_time(lane_end); drive_lane_reset(1'b0); end
      begin if (with_rx) begin at_time(rx_end); drive_rx_reset(1'b0); end end
    join
    repeat (4) @(posedge clk_rx);
    quiet_lane_cycles(4);
    pulses_on = 1'b1;
    quiet_lane_cycles(40);
  endtask

  // One reset held while the other ends at the time swept
  task automatic point_one_ends(input realtime offset, input bit lane_ends_first);
    realtime when;
    wait_handshake();
    pulses_on = 1'b0;
    quiet_lane_cycles(EVENT_LAG);
    #($urandom_range(1270) * 0.01);
    drive_rx_reset(1'b1);
    #($urandom_range(1270) * 0.01);
    drive_lane_reset(1'b1);
    repeat (3) @(posedge clk_lane);
    @(posedge clk_rx);
    when = rx_edge_time + offset;
    at_time(when);
    if (lane_ends_first) drive_lane_reset(1'b0);
    else drive_rx_reset(1'b0);
    quiet_lane_cycles(3 + $urandom_range(12));
    #($urandom_range(1270) * 0.01);
    drive_rx_reset(1'b0);
    drive_lane_reset(1'b0);
    repeat (4) @(posedge clk_rx);
    quiet_lane_cycles(4);
    pulses_on = 1'b1;
    quiet_lane_cycles(40);
  endtask

  // The receive clock stops at the time swept and the receive reset follows it
  task automatic point_rx_stop(input int step, input realtime offset);
    realtime when;
    wait_handshake();
    when = reference + 6.0 * rx_period() + offset;
    pulses_on = 1'b0;
    @(posedge clk_rx);
    place_pulses(when - rx_period(), 1 + step % 3, 1 + (step + 1) % 3);
    at_time(when);
    rx_running = 1'b0;
    #($urandom_range(3000) * 0.01);
    drive_rx_reset(1'b1);
    quiet_lane_cycles(10 + $urandom_range(30));
    if (step % 3 == 0) begin
      #($urandom_range(1270) * 0.01);
      drive_lane_reset(1'b1);
      quiet_lane_cycles(2 + $urandom_range(4));
      drive_lane_reset(1'b0);
      quiet_lane_cycles(5 + $urandom_range(10));
    end
    rx_running = 1'b1;
    repeat (2 + $urandom_range(6)) @(posedge clk_rx);
    #($urandom_range(1270) * 0.01);
    drive_rx_reset(1'b0);
    repeat (4) @(posedge clk_rx);
    pulses_on = 1'b1;
    quiet_lane_cycles(40);
  endtask

  // TEST
  int steps = 1024;
  int step_ps = 100;
  int seed = 1;

  initial begin
    if (!$value$plusargs("TEST=%s", test_name)) test_name = "rx_reset";
    void'($value$plusargs("DRIFT=%d", drift_ppm));
    void'($value$plusargs("STEPS=%d", steps));
    void'($value$plusargs("STEP_PS=%d", step_ps));
    void'($value$plusargs("SEED=%d", seed));
    void'($value$plusargs("REPORTS=%d", reports));
    void'($urandom(seed));
    rx_half_fs = longint'(6.4e6 * (1.0 + drift_ppm * 1.0e-6));
    rx_half = rx_half_fs * 1.0e-6;
    rx_start = 0.01 * $urandom_range(1279);

    repeat (5) @(posedge clk_lane);
    drive_lane_reset(1'b0);
    repeat (3) @(posedge clk_rx);
    drive_rx_reset(1'b0);
    mask_may = 1'b1;
    mask_from = 1.0e18;
    port_on = 1'b1;
    quiet_lane_cycles(60);

    for (int step = 0; step < steps; step++) begin
      realtime offset;
      offset = step * step_ps * 0.001;
      pattern = step % 3;
      case (test_name)
        "rx_reset":   point_rx_reset(step, offset, 1'b0);
        "rx_short":   point_rx_reset(step, offset, 1'b1);
        "lane_reset": point_lane_reset(offset, 1'b0);
        "both":       point_lane_reset(offset, 1'b1);
        "rx_ends":    point_one_ends(offset, 1'b0);
        "lane_ends":  point_one_ends(offset, 1'b1);
        "rx_stop":    point_rx_stop(step, offset);
        default: begin
          fail($sformatf("unknown test %s", test_name));
          break;
        end
      endcase
    end
    pattern = 0;
    pulses_on = 1'b0;
    quiet_lane_cycles(EVENT_LAG);
    begin
      int settled;
      settled = settled_reads;
      while (settled_reads < settled + 2) @(posedge clk_lane);
    end
    if (event_head[0] != event_tail[0] || event_head[1] != event_tail[1])
      fail("counts never settled");

    if (takes < steps) fail($sformatf("only %0d takes", takes));
    if (status_reads < 4 * steps) fail($sformatf("only %0d status reads", status_reads));
    $display("%s at %0d ppm: %0d points, %0d takes, %0d status reads (%0d masked), %0d guard writes (%0d refused), %0d count reads, %0d CRC events (%0d uncertain), %0d reset edges on a receive edge and %0d on a lane edge",
             test_name, drift_ppm, steps, takes, status_reads, masked_reads, guard_writes,
             guard_errors, count_reads, crc_driven, crc_uncertain, on_rx_edge, on_lane_edge);
    if (errors == 0) $display("PASS %s %0d", test_name, drift_ppm);
    else $display("FAIL %s %0d (%0d errors)", test_name, drift_ppm, errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL %s (time limit)", test_name);
    $finish;
  end

endmodule
