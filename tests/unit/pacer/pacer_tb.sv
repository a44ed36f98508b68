// Self-checking testbench for the stream pacer array.
`timescale 1ns / 1ps

module pacer_tb
  import lane_pkg::*;
#(
  parameter int VARIANT    = 0,
  parameter int RUN_CYCLES = 200000,
  parameter int TAKE_DELAY = 3        // cycles from sampling an offer to taking it
);

  localparam int CLIENTS     = slots_of(VARIANT);
  localparam int STREAMS     = streams_of(VARIANT);
  localparam int BASE        = base_per_client_of(VARIANT);
  localparam int MOST_LEVELS = $clog2(per_client_of(VARIANT));
  localparam int GROUPS      = BASE_STREAMS / 8;
  // Every credit that a client's streams can hold, taken once per 16
  // cycles, four times over
  localparam int DRAIN_LIMIT = 4 * 16 * 256 * per_client_of(VARIANT);
  localparam longint unsigned TIME_BASE = 64'h0000_0001_FFFF_F000;

  // STREAM MAP
  function automatic int client_of(int s);
    return client_of_stream(VARIANT, s);
  endfunction

  function automatic int index_of(int s);
    return index_of_stream(VARIANT, s);
  endfunction

  function automatic int stream_at(int c, int i);
    return stream_of(VARIANT, c, i);
  endfunction

  function automatic int members(int c);
    return streams_in_client(VARIANT, c);
  endfunction

  function automatic int levels_of(int c);
    return $clog2(streams_in_client(VARIANT, c));
  endfunction

  // CHECKS
  typedef enum int {
    C_FIRST_CREDIT, C_SCHEDULE, C_COUNT, C_COMMIT_RESTART, C_REFUSED, C_EDF_ORDER,
    C_EDF_TIES, C_TAKE_DROP, C_TAKE_NAMED, C_TAKE_ONCE, C_TAKE_ERROR, C_DRAIN, C_PEAK, C_OVERFLOW,
    C_PERIOD, C_REGISTERS, C_RESET, C_LOAD_COPIES, C_NINTH, C_EDF_NINE, C_MEMBERSHIP, C_SET_WINS,
    C_CHECKS
  } check_t;

  string  check_name [C_CHECKS] = '{
    "first_credit", "credit_schedule", "credit_count", "commit_restart", "refused_commit",
    "edf_order", "edf_ties", "take_drop", "take_named", "take_once", "take_error", "drain", "peak_credits",
    "overflow", "period", "registers", "reset", "load_copies", "ninth_stream", "edf_nine", "membership",
    "set_wins"
  };
  longint check_seen [C_CHECKS];
  longint check_bad  [C_CHECKS];
  longint check_need [C_CHECKS];

  task automatic fail(input check_t id, input string what);
    check_bad[id]++;
    if (check_bad[id] <= 5)
      $display("FAIL detail %s at cycle %0d: %s", check_name[id], cycle, what);
  endtask

  // The message is formatted only on failure to keep the per-cycle checks fast.
  `define CHECK(id, ok, message) \
    begin check_seen[id]++; if (!(ok)) fail(id, $sformatf message); end

  // CLOCK AND DUT
  logic        clk_lane = 1'b0;
  logic        rst = 1'b0;
  // Raised after time 0 so the unit's asynchronous reset copies see an edge.
  initial #1 rst = 1'b1;
  longint      cycle = 0;

  always #5 clk_lane = ~clk_lane;
  always @(posedge clk_lane) cycle <= cycle + 1;

  logic                    reg_req = 1'b0;
  logic                    reg_write = 1'b0;
  logic [15:0]             reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic                    reg_err;
  logic [31:0]             reg_rdata;
  logic [47:0]             time_count;
  logic [CLIENTS-1:0]      choice_valid;
  logic [CLIENTS-1:0][INDEX_BITS-1:0] choice_stream;
  logic [1:0]              take_valid = '0;
  logic [1:0][6:0]         take_client = '0;
  logic [1:0][INDEX_BITS-1:0] take_stream = '0;

  assign time_count = 48'(TIME_BASE + 64'(cycle));

  pacer_array #(.VARIANT(VARIANT)) dut (.*);

  // A stream of its own for the flag that the window cannot reach
  logic        lone_refuse = 1'b0;
  logic        lone_clear = 1'b0;
  logic        lone_holding;
  logic [15:0] lone_deadline;
  logic [19:0] lone_status;

  pacer_stream lone (
    .clk_lane,
    .rst,
    .run_next    (1'b0),
    .run_restart (1'b0),
    .load        (1'b0),
    .load_n      ('0),
    .load_m      ('0),
    .load_period ('0),
    .load_enable (1'b0),
    .load_active (1'b0),
    .refuse      (lone_refuse),
    .clear       (lone_clear),
    .take        (1'b0),
    .holding     (lone_holding),
    .deadline    (lone_deadline),
    .status      (lone_status)
  );

  // PROBES
  logic [STREAMS-1:0]       probe_credit;
  logic [STREAMS-1:0][7:0]  probe_count;
  logic [STREAMS-1:0][15:0] probe_deadline;

  for (genvar s = 0; s < STREAMS; s++) begin : g_probe
    assign probe_credit[s]   = dut.g_stream[s].u_stream.credit;
    assign probe_count[s]    = dut.g_stream[s].u_stream.count;
    assign probe_deadline[s] = dut.g_stream[s].u_stream.deadline;
  end

  // REFERENCE MODEL
  // The model follows the specification's arithmetic (acc + N >= D on a
  // 64-bit accumulator) and applies every register effect in the cycle of
  // reg_ack.
  localparam logic [15:0] A_SHADOW_N = 16'hF000, A_SHADOW_D = 16'hF004, A_COMMIT = 16'hF008,
                          A_RUN = 16'hF00C, A_START_LO = 16'hF010, A_START_HI = 16'hF014,
                          A_STOP_LO = 16'hF018, A_STOP_HI = 16'hF01C, A_GLOBAL = 16'hF020;

  longint unsigned m_n [STREAMS], m_d [STREAMS], m_acc [STREAMS];
  int     m_period [STREAMS], m_deadline [STREAMS], m_count [STREAMS], m_peak [STREAMS];
  bit     m_enabled [STREAMS], m_active [STREAMS], m_rated [STREAMS];
  bit     m_refused [STREAMS], m_overflow [STREAMS];
  bit     m_take_next [STREAMS], m_take_landed [STREAMS], m_take_landing [STREAMS], m_take_now [STREAMS];
  bit     m_credit_late [STREAMS];
  bit     m_lost_now [STREAMS];      // a credit was lost in the cycle just modelled
  bit     m_run;
  longint unsigned m_shadow_n, m_shadow_d;
  longint unsigned m_run_start_time, m_run_stop_time;
  longint m_run_start_cycle, m_run_stop_cycle;

  longint issued [STREAMS];           // credits seen on the probe
  longint taken [STREAMS];
  longint lost [STREAMS];
  longint segment_start [STREAMS];    // cycle the stream's current schedule began
  longint segment_credits [STREAMS];

  longint last_take [CLIENTS];
  longint last_reset;
  bit     hist_holding [8][STREAMS];
  int     hist_deadline [8][STREAMS];
  int     hist_status [8][STREAMS];

  function automatic int period_of(longint unsigned n, longint unsigned d);
    if (n == 0 || d / n > 65535) return 65535;
    return int'(d / n);
  endfunction

  function automatic int status_word(int s);
    return m_count[s] | (m_peak[s] << 8) | (int'(m_enabled[s]) << 16)
         | (int'(m_refused[s]) << 17) | (int'(m_overflow[s]) << 18);
  endfunction

  task automatic model_reset();
    for (int s = 0; s < STREAMS; s++) begin
      m_n[s] = 0; m_d[s] = 0; m_acc[s] = 0; m_period[s] = 0; m_deadline[s] = 0;
      m_count[s] = 0; m_peak[s] = 0; m_enabled[s] = 0; m_active[s] = 0; m_rated[s] = 0;
      m_refused[s] = 0; m_overflow[s] = 0; m_take_next[s] = 0; m_take_landed[s] = 0;
      m_take_landing[s] = 0; m_take_now[s] = 0;
      m_credit_late[s] = 0;
      m_lost_now[s] = 0;
    end
    m_run = 0; m_shadow_n = 0; m_shadow_d = 0;
    m_run_start_time = 0; m_run_stop_time = 0;
    for (int c = 0; c < CLIENTS; c++) last_take[c] = -1000;
  endtask

  // CURRENT REQUEST
  bit          cur_write;
  logic [15:0] cur_addr;
  logic [31:0] cur_wdata;
  longint      cur_issue;
  bit          outstanding;
  bit          first_run_check;

  // Expected answer of the current request, checked in the cycle of reg_ack.
  task automatic check_reply();
    int          s;
    bit          want_err;
    logic [31:0] want;
    bit          check_data;
    check_t      id;
    longint      latency;             // reg_req to reg_ack

    want_err   = 0;
    want       = 0;
    check_data = !cur_write;
    id         = C_REGISTERS;
    s          = int'(cur_addr[15:4]);
    latency    = 3;

    if (cur_addr < 16'hF000 && cur_addr[1:0] == 0) begin
      if (s >= STREAMS || (cur_write && cur_addr[3:2] != 0))
        want_err = 1;
      else if (cur_write) begin
        latency = 5;
        // A credit lost in the cycle of the clear keeps OVERFLOW set.
        m_peak[s] = m_count[s];
        m_refused[s] = 0;
        m_overflow[s] = m_lost_now[s];
      end else begin
        latency = cur_addr[3:2] == 1 ? 43 : 8;
        case (cur_addr[3:2])
          0: begin want = 32'(hist_status[(cycle + 4) % 8][s]); id = C_PEAK; end
          1: begin want = m_rated[s] ? 32'(m_period[s]) : 0; id = C_PERIOD; end
          2: want = m_rated[s] ? 32'(m_n[s]) : 0;
          3: want = m_rated[s] ? 32'(m_d[s]) : 0;
        endcase
      end
    end else
      case (cur_addr)
        A_SHADOW_N: if (cur_write) m_shadow_n = cur_wdata; else want = 32'(m_shadow_n);
        A_SHADOW_D: if (cur_write) m_shadow_d = cur_wdata; else want = 32'(m_shadow_d);
        A_COMMIT: begin
          s = int'(cur_wdata[7:0]);
          id = C_REFUSED;
          if (!cur_write || s >= STREAMS)
            want_err = 1;
          else if (m_shadow_d == 0 || m_shadow_n >= m_shadow_d) begin
            want_err = 1;
            latency = 5;
            m_refused[s] = 1;
          end else begin
            latency = 40;
            m_n[s] = m_shadow_n;
            m_d[s] = m_shadow_d;
            m_acc[s] = m_shadow_d - m_shadow_n;
            m_period[s] = period_of(m_shadow_n, m_shadow_d);
            m_enabled[s] = cur_wdata[8];
            m_active[s] = cur_wdata[8] && m_shadow_n != 0;
            m_rated[s] = 1;
            segment_start[s] = cycle;
            segment_credits[s] = 0;
            if (m_run && m_active[s])
              `CHECK(C_COMMIT_RESTART, probe_credit[s], ("stream %0d gave no credit as its commit landed", s))
          end
        end
        A_RUN:
          if (cur_write) begin
            latency = 5;
            if (cur_wdata[0] && !m_run) begin
              m_run = 1;
              m_run_start_cycle = cycle;
              m_run_start_time = TIME_BASE + 64'(cycle);
              for (int t = 0; t < STREAMS; t++) begin
                m_acc[t] = m_d[t] - m_n[t];
                segment_start[t] = cycle;
                segment_credits[t] = 0;
              end
              first_run_check = 1;
            end else if (!cur_wdata[0] && m_run) begin
              m_run = 0;
              m_run_stop_cycle = cycle;
              m_run_stop_time = TIME_BASE + 64'(cycle);
            end
          end else
            want = 32'(m_run);
        A_START_LO: if (cur_write) want_err = 1; else want = m_run_start_time[31:0];
        A_START_HI: if (cur_write) want_err = 1; else want = m_run_start_time[63:32];
        A_STOP_LO:  if (cur_write) want_err = 1; else want = m_run_stop_time[31:0];
        A_STOP_HI:  if (cur_write) want_err = 1; else want = m_run_stop_time[63:32];
        A_GLOBAL:   check_data = 0;
        default:    want_err = 1;
      endcase

    `CHECK(C_REGISTERS, cycle - cur_issue == latency,
           ("addr %h write %0d: answered after %0d cycles, expected %0d", cur_addr, cur_write, cycle - cur_issue, latency))
    `CHECK(id, reg_err == want_err, ("addr %h write %0d: err %0d, expected %0d", cur_addr, cur_write, reg_err, want_err))
    if (check_data && !want_err)
      `CHECK(id, reg_rdata == want, ("addr %h read %h, expected %h", cur_addr, reg_rdata, want))
  endtask

  // BUILDER MODEL
  // Like the packet builders, the model samples a client's offer and takes
  // it TAKE_DELAY cycles later, naming the sampled stream, so the offer may
  // have moved by then.
  bit  taker_on;
  int  stray_client;                  // client of a take that must not land, or -1
  int  stray_stream;
  int  rotate;
  bit  pend_valid  [8][2];            // takes waiting for their cycle, TAKE_DELAY up to 7
  int  pend_client [8][2];
  int  pend_stream [8][2];
  bit  land_valid  [2][2];            // takes raised one and two cycles ago
  int  land_client [2][2];
  int  land_stream [2][2];
  int  force_client;                  // client of a take outside the builder rules, or -1
  int  force_stream;

  task automatic drive_takes();
    int slot;
    int next;
    int positions;
    bit pending;

    take_valid = '0;
    slot = int'(cycle % 8);
    next = int'((cycle + TAKE_DELAY) % 8);
    if (rst) begin
      for (int k = 0; k < 8; k++)
        pend_valid[k] = '{0, 0};
      land_valid = '{'{0, 0}, '{0, 0}};
      return;
    end

    // The pacer registers a take and then its compare, so the offer and the
    // count are checked two cycles after it.
    for (int p = 0; p < 2; p++) begin
      if (land_valid[1][p]) begin
        int s;
        s = stream_at(land_client[1][p], land_stream[1][p]);
        `CHECK(C_TAKE_DROP, choice_valid[land_client[1][p]] && m_count[s] > 0, ("take of stream %0d with no credit or offer", s))
      end
      land_valid[1][p]  = land_valid[0][p];
      land_client[1][p] = land_client[0][p];
      land_stream[1][p] = land_stream[0][p];
      land_valid[0][p]  = 0;
    end

    if (force_client >= 0) begin
      int s;
      s = stream_at(force_client, force_stream);
      take_valid[0]     = 1'b1;
      take_client[0]    = 7'(force_client);
      take_stream[0]    = INDEX_BITS'(force_stream);
      taken[s]++;
      m_take_now[s]     = 1;
      land_valid[0][0]  = 1;
      land_client[0][0] = force_client;
      land_stream[0][0] = force_stream;
      last_take[force_client] = cycle;
      force_client      = -1;
      return;
    end

    pending = pend_valid[slot][0] || pend_valid[slot][1];
    if (stray_client >= 0 && !pending) begin
      take_valid[0]  = 1'b1;
      take_client[0] = 7'(stray_client);
      take_stream[0] = INDEX_BITS'(stray_stream);
      stray_client   = -1;
      return;
    end

    // New takes are chosen before this cycle's takes are raised, so a
    // TAKE_DELAY of 0 raises a take in the cycle of its sample.
    if (taker_on) begin
      positions = 0;
      rotate = (rotate + 7) % CLIENTS;
      for (int k = 0; k < CLIENTS && positions < 2; k++) begin
        int c;
        c = (rotate + k) % CLIENTS;
        if (choice_valid[c] && cycle + TAKE_DELAY - last_take[c] >= 16 && $urandom_range(3) != 0) begin
          pend_valid[next][positions]  = 1;
          pend_client[next][positions] = c;
          pend_stream[next][positions] = int'(choice_stream[c]);
          last_take[c] = cycle + TAKE_DELAY;
          positions++;
        end
      end
    end

    for (int p = 0; p < 2; p++)
      if (pend_valid[slot][p]) begin
        int c;
        int s;
        c = pend_client[slot][p];
        s = stream_at(c, pend_stream[slot][p]);
        take_valid[p]  = 1'b1;
        take_client[p] = 7'(c);
        take_stream[p] = INDEX_BITS'(pend_stream[slot][p]);
        pend_valid[slot][p] = 0;
        taken[s]++;
        m_take_now[s] = 1;
        land_valid[0][p]  = 1;
        land_client[0][p] = c;
        land_stream[0][p] = pend_stream[slot][p];
        if (int'(choice_stream[c]) != pend_stream[slot][p])
          `CHECK(C_TAKE_NAMED, 1, ("offer moved"))
      end
  endtask

  // PER-CYCLE CHECKS
  longint ack_count;
  longint edf_ties_seen;
  longint nine_won;                   // choices among nine won by the ninth stream
  longint nine_lost;
  bit     set_wins_kept [2];          // take error, overflow
  bit     set_wins_cleared [2];

  always @(negedge clk_lane) begin
    int slot;
    int past;

    slot = int'(cycle % 8);

    if (reg_ack) begin
      `CHECK(C_REGISTERS, outstanding, ("reg_ack without a request"))
      `CHECK(C_REGISTERS, cycle - cur_issue <= 64, ("reg_ack later than 64 cycles"))
      outstanding = 0;
      ack_count++;
      check_reply();
    end else
      `CHECK(C_REGISTERS, !reg_err, ("reg_err without reg_ack"))
    if (outstanding)
      `CHECK(C_REGISTERS, cycle - cur_issue <= 64, ("request not acknowledged in 64 cycles"))

    // Span and group copies against their sources when a group applies
    for (int g = 0; g < GROUPS; g++)
      if (dut.apply_group[g]) begin
        `CHECK(C_LOAD_COPIES, dut.load_n_group[g] == dut.shadow_n,
               ("group %0d N copy %h, shadow %h", g, dut.load_n_group[g], dut.shadow_n))
        `CHECK(C_LOAD_COPIES, dut.load_m_group[g] == dut.shadow_n - dut.shadow_d,
               ("group %0d N - D copy %h", g, dut.load_m_group[g]))
        `CHECK(C_LOAD_COPIES, dut.period_group[g] == dut.divide_period,
               ("group %0d period copy %0d, divider %0d", g, dut.period_group[g], dut.divide_period))
        `CHECK(C_LOAD_COPIES, dut.load_enable_group[g] == dut.req_wdata[8],
               ("group %0d enable copy %0d", g, dut.load_enable_group[g]))
        `CHECK(C_LOAD_COPIES, dut.load_active_group[g] == (dut.req_wdata[8] && dut.shadow_n != 0),
               ("group %0d active copy %0d", g, dut.load_active_group[g]))
      end

    // Schedule, deadline and held credits, every stream every cycle
    for (int s = 0; s < STREAMS; s++) begin
      bit credit;
      credit = m_run && m_active[s] && m_acc[s] + m_n[s] >= m_d[s];
      `CHECK(C_SCHEDULE, probe_credit[s] == credit, ("stream %0d credit %0d, expected %0d", s, probe_credit[s], credit))
      `CHECK(C_SCHEDULE, int'(probe_deadline[s]) == m_deadline[s], ("stream %0d deadline %0d, expected %0d", s, probe_deadline[s], m_deadline[s]))
      `CHECK(C_DRAIN, int'(probe_count[s]) == m_count[s], ("stream %0d holds %0d, expected %0d", s, probe_count[s], m_count[s]))
      if (first_run_check && m_active[s])
        `CHECK(C_FIRST_CREDIT, probe_credit[s], ("stream %0d silent in the first run cycle", s))
      if (probe_credit[s]) begin
        issued[s]++;
        segment_credits[s]++;
      end
    end
    first_run_check = 0;

    // Chooser against the earliest deadline of the model as many cycles
    // back as the client's tournament has levels
    for (int c = 0; c < CLIENTS; c++) begin
      bit want_valid;
      bit blocked;
      int best;
      int holders;
      int holders_at_best;
      int levels;
      levels = levels_of(c);
      past = int'((cycle - levels + 8) % 8);
      best = -1;
      holders = 0;
      holders_at_best = 0;
      for (int i = 0; i < members(c); i++) begin
        int s;
        s = stream_at(c, i);
        if (hist_holding[past][s]) begin
          holders++;
          if (best < 0 || hist_deadline[past][s] < hist_deadline[past][stream_at(c, best)]) begin
            best = i;
            holders_at_best = 1;
          end else if (hist_deadline[past][s] == hist_deadline[past][stream_at(c, best)])
            holders_at_best++;
        end
      end
      blocked = cycle > last_take[c] + 2 && cycle - last_take[c] <= levels + 3;
      want_valid = best >= 0 && cycle - levels > last_reset && !blocked;
      if (blocked)
        `CHECK(C_TAKE_DROP, !choice_valid[c], ("client %0d offered a choice too soon after a take", c))
      else
        `CHECK(C_EDF_ORDER, choice_valid[c] == want_valid, ("client %0d valid %0d, expected %0d", c, choice_valid[c], want_valid))
      if (want_valid && choice_valid[c]) begin
        `CHECK(C_EDF_ORDER, int'(choice_stream[c]) == best, ("client %0d chose %0d, expected %0d", c, choice_stream[c], best))
        if (holders_at_best > 1) begin
          edf_ties_seen++;
          `CHECK(C_EDF_TIES, int'(choice_stream[c]) == best, ("client %0d tie went to %0d, expected %0d", c, choice_stream[c], best))
        end
        // Choices of a nine-stream client while its ninth stream and
        // another hold credits, counted by winner
        if (members(c) > BASE && holders > 1 && hist_holding[past][stream_at(c, BASE)]) begin
          if (best == BASE) nine_won++; else nine_lost++;
          `CHECK(C_EDF_NINE, int'(choice_stream[c]) == best, ("client %0d chose %0d of nine, expected %0d", c, choice_stream[c], best))
        end
      end
    end

    drive_takes();

    // Next state of the model
    if (rst) begin
      model_reset();
      last_reset = cycle;
    end else
      for (int s = 0; s < STREAMS; s++) begin
        bit credit;
        bit down;
        credit = m_run && m_active[s] && m_acc[s] + m_n[s] >= m_d[s];
        if (m_run && m_active[s])
          m_acc[s] = credit ? m_acc[s] + m_n[s] - m_d[s] : m_acc[s] + m_n[s];
        m_deadline[s] = credit ? m_period[s] : (m_deadline[s] > 0 ? m_deadline[s] - 1 : 0);
        // Held credits see the credit one cycle late and the take three
        down = m_take_next[s];
        m_lost_now[s] = 0;
        if (m_credit_late[s] && !down) begin
          if (m_count[s] == 255) begin
            m_overflow[s] = 1;
            m_lost_now[s] = 1;
            lost[s]++;
          end else
            m_count[s]++;
        end else if (down && !m_credit_late[s])
          m_count[s]--;
        m_credit_late[s] = credit;
        if (m_count[s] > m_peak[s])
          m_peak[s] = m_count[s];
        m_take_next[s] = m_take_landed[s];
        m_take_landed[s] = m_take_landing[s];
        m_take_landing[s] = m_take_now[s];
        m_take_now[s] = 0;
      end

    slot = int'((cycle + 1) % 8);
    for (int s = 0; s < STREAMS; s++) begin
      hist_holding[slot][s]  = m_count[s] != 0;
      hist_deadline[slot][s] = m_deadline[s];
      hist_status[slot][s]   = status_word(s);
    end
  end

  // REGISTER ACCESS
  // The sequence drives inputs just after a rising edge and the model reads
  // them at the falling edge, so neither races the design.
  logic [31:0] rd;
  bit          er;

  task automatic step();
    @(posedge clk_lane);
    #1;
  endtask

  task automatic issue(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    cur_write   = write;
    cur_addr    = addr;
    cur_wdata   = wdata;
    cur_issue   = cycle;
    outstanding = 1;
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = addr;
    reg_wdata   = wdata;
    step();
    reg_req = 1'b0;
    // A dropped request is failed by the per-cycle check, not waited for.
    while (!reg_ack && cycle - cur_issue <= 66)
      step();
    rd = reg_rdata;
    er = reg_err;
    @(negedge clk_lane);
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    step();
    issue(write, addr, wdata);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    access(1, addr, wdata);
  endtask

  task automatic read_reg(input logic [15:0] addr);
    access(0, addr, 32'd0);
  endtask

  task automatic commit(input int s, input longint unsigned n, input longint unsigned d, input bit enable);
    write_reg(A_SHADOW_N, 32'(n));
    write_reg(A_SHADOW_D, 32'(d));
    write_reg(A_COMMIT, {23'd0, enable, 8'(s)});
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) step();
  endtask

  task automatic wait_drained(input int limit);
    int left;
    left = limit;
    while (left > 0) begin
      bit busy;
      busy = 0;
      for (int s = 0; s < STREAMS; s++)
        if (m_count[s] != 0) busy = 1;
      if (!busy) break;
      step();
      left--;
    end
  endtask

  // RATE TABLE
  longint unsigned rate_n [STREAMS], rate_d [STREAMS];

  task automatic choose_rates();
    longint unsigned special_n [8] = '{1, 4, 999, 32'hFFFF_FFFE, 32'h89AB_CDEF, 7168, 1, 0};
    longint unsigned special_d [8] = '{1000, 3125, 1000, 32'hFFFF_FFFF, 32'hFEDC_BA98, 5909057, 3, 5};
    for (int s = 0; s < STREAMS; s++) begin
      if (s < 8) begin
        rate_n[s] = special_n[s];
        rate_d[s] = special_d[s];
      end else begin
        // Load each client near one take per 16 cycles so credits queue.
        rate_d[s] = 64'($urandom_range(32'h7FFF_FFFF, 1000));
        rate_n[s] = rate_d[s] / 64'(16 * members(client_of(s))) / 64'($urandom_range(3, 1));
        if (s % 5 == 0) rate_n[s] = rate_d[s] / 64'($urandom_range(90000, 70000));
        if (rate_n[s] == 0) rate_n[s] = 1;
      end
    end
    // Two streams of one client share a rate so their deadlines tie, and in
    // variant A a ninth stream ties with the eighth of its client.
    rate_n[stream_at(1, 0)] = 3;
    rate_d[stream_at(1, 0)] = 500;
    rate_n[stream_at(1, 1)] = 3;
    rate_d[stream_at(1, 1)] = 500;
    if (members(2) > BASE) begin
      rate_n[stream_at(2, BASE - 1)] = 5;
      rate_d[stream_at(2, BASE - 1)] = 900;
      rate_n[stream_at(2, BASE)] = 5;
      rate_d[stream_at(2, BASE)] = 900;
    end
  endtask

  // Closed form of the credits in a schedule of t cycles started at D - N.
  function automatic longint expected_credits(longint t, longint unsigned n, longint unsigned d);
    if (t <= 0 || n == 0) return 0;
    return 1 + longint'((64'(t - 1) * n) / d);
  endfunction

  // SEQUENCE
  longint unsigned run_time;
  int             late_streams [4];

  initial begin
    for (int i = 0; i < C_CHECKS; i++) begin
      check_seen[i] = 0;
      check_bad[i]  = 0;
      check_need[i] = 1;
    end
    model_reset();
    last_reset = 0;
    taker_on = 0;
    stray_client = -1;
    stray_stream = 0;
    force_client = -1;
    force_stream = 0;
    for (int k = 0; k < 8; k++)
      pend_valid[k] = '{0, 0};
    outstanding = 0;
    first_run_check = 0;
    ack_count = 0;
    edf_ties_seen = 0;
    nine_won = 0;
    nine_lost = 0;
    set_wins_kept = '{0, 0};
    set_wins_cleared = '{0, 0};
    for (int s = 0; s < STREAMS; s++) begin
      issued[s] = 0; taken[s] = 0; lost[s] = 0;
    end
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < STREAMS; s++) begin
        hist_holding[k][s] = 0; hist_deadline[k][s] = 0; hist_status[k][s] = 0;
      end

    wait_cycles(4);
    rst = 1'b0;

    // Access in the first cycle after the unit's own reset copy falls, one
    // cycle after rst
    step();
    issue(0, A_SHADOW_N, 0);
    `CHECK(C_RESET, !er && rd == 0 && cur_issue == last_reset + 2, ("first access after reset"))

    // Register map
    write_reg(A_SHADOW_N, 32'h1234_5678);
    read_reg(A_SHADOW_N);
    write_reg(A_SHADOW_D, 32'h9ABC_DEF0);
    read_reg(A_SHADOW_D);
    read_reg(16'hF024);
    read_reg(16'hF001);
    read_reg(16'(16 * STREAMS));
    write_reg(16'h0004, 32'd1);
    write_reg(16'h0008, 32'd1);
    read_reg(A_COMMIT);
    write_reg(A_START_LO, 0);
    read_reg(16'hFFFC);
    read_reg(16'h0004);
    `CHECK(C_PERIOD, !er && rd == 0, ("PERIOD of an uncommitted stream"))

    // The window ends after the last stream
    read_reg(16'(16 * (STREAMS - 1)));
    `CHECK(C_MEMBERSHIP, !er, ("STATUS of stream %0d refused", STREAMS - 1))
    for (int k = 0; k < 4; k++) begin
      read_reg(16'(16 * STREAMS + 4 * k));
      `CHECK(C_MEMBERSHIP, er, ("read of offset %0d of stream %0d accepted", 4 * k, STREAMS))
    end
    write_reg(16'(16 * STREAMS), 0);
    `CHECK(C_MEMBERSHIP, er, ("STATUS write of stream %0d accepted", STREAMS))
    commit(STREAMS, 1, 3, 1);
    `CHECK(C_MEMBERSHIP, er, ("commit of stream %0d accepted", STREAMS))
    commit(STREAMS - 1, 1, 3, 1);
    `CHECK(C_MEMBERSHIP, !er, ("commit of stream %0d refused", STREAMS - 1))

    // REFUSED set by a refusal in the cycle of a clear stays set. The window
    // serves one request at a time, so only a stream of its own can show it.
    lone_refuse = 1'b1;
    lone_clear  = 1'b1;
    step();
    lone_refuse = 1'b0;
    lone_clear  = 1'b0;
    step();
    `CHECK(C_SET_WINS, lone_status[17], ("REFUSED cleared by a clear in the cycle of a refusal"))
    lone_clear = 1'b1;
    step();
    lone_clear = 1'b0;
    step();
    `CHECK(C_SET_WINS, !lone_status[17], ("REFUSED not cleared by a clear alone"))

    // Refused commits leave the stream unchanged
    commit(3, 5, 7, 1);
    commit(3, 1, 0, 1);
    `CHECK(C_REFUSED, er, ("D = 0 accepted"))
    commit(3, 7, 7, 1);
    `CHECK(C_REFUSED, er, ("N = D accepted"))
    commit(3, 9, 7, 1);
    `CHECK(C_REFUSED, er, ("N > D accepted"))
    write_reg(A_COMMIT, {23'd1, 8'(STREAMS)});
    `CHECK(C_REFUSED, er, ("commit past the last stream accepted"))
    read_reg(16'h0038);
    `CHECK(C_REFUSED, rd == 5, ("RATE_N changed by a refused commit"))
    read_reg(16'h003C);
    `CHECK(C_REFUSED, rd == 7, ("RATE_D changed by a refused commit"))
    read_reg(16'h0030);
    `CHECK(C_REFUSED, rd[17], ("REFUSED not set"))
    write_reg(16'h0030, 0);
    read_reg(16'h0030);
    `CHECK(C_REFUSED, !rd[17], ("REFUSED not cleared"))

    // Rates for every stream
    choose_rates();
    for (int s = 0; s < STREAMS; s++)
      commit(s, rate_n[s], rate_d[s], 1);
    for (int s = 0; s < 8; s++) begin
      read_reg(16'(16 * s + 4));
    end
    commit(STREAMS - 1, 3, 32'h1234_5678, 1);
    read_reg(16'(16 * (STREAMS - 1) + 4));
    `CHECK(C_PERIOD, rd == 65535, ("period not saturated"))
    commit(STREAMS - 1, rate_n[STREAMS - 1], rate_d[STREAMS - 1], 1);

    // A take for a client with no offer, and one past the last client, are
    // flagged and ignored. No stream holds a credit yet, so a wrong
    // decrement would show.
    for (int k = 0; k < 2; k++) begin
      stray_client = k == 0 ? CLIENTS / 2 : 127;
      stray_stream = 0;
      wait_cycles(4);
      read_reg(A_GLOBAL);
      `CHECK(C_TAKE_ERROR, rd[0], ("TAKE_ERROR not set by a take for client %0d", k == 0 ? CLIENTS / 2 : 127))
      write_reg(A_GLOBAL, 0);
      read_reg(A_GLOBAL);
      `CHECK(C_TAKE_ERROR, !rd[0], ("TAKE_ERROR not cleared"))
    end

    // A take error in the cycle of a GLOBAL_STATUS clear is kept. Each delay
    // from a stray take to an access is tried twice: a read shows whether
    // the error was set before the access, and a write followed by a read
    // must then show the opposite.
    for (int delay = 0; delay < 10; delay++) begin
      bit seen_before;
      for (int write = 0; write < 2; write++) begin
        step();
        stray_client = 127;
        stray_stream = 0;
        wait_cycles(delay + 1);
        issue(write[0], A_GLOBAL, 0);
        if (!write[0])
          seen_before = rd[0];
        wait_cycles(10);
        read_reg(A_GLOBAL);
        if (write[0]) begin
          `CHECK(C_SET_WINS, rd[0] == !seen_before,
                 ("take error %0d cycles before a clear: read %0d after the clear, %0d before", delay, rd[0], seen_before))
          set_wins_kept[0] |= rd[0];
          set_wins_cleared[0] |= !rd[0];
        end
        write_reg(A_GLOBAL, 0);
        wait_cycles(10);
      end
    end
    `CHECK(C_SET_WINS, set_wins_kept[0] && set_wins_cleared[0], ("the delays did not span the take error"))

    // Long run with the builders taking
    taker_on = 1;
    write_reg(A_RUN, 1);
    wait_cycles(RUN_CYCLES / 2);
    read_reg(A_GLOBAL);
    `CHECK(C_TAKE_ERROR, !rd[0], ("TAKE_ERROR set by the builders' takes"))

    // Commits during the run restart the schedule, refused ones do not
    late_streams = '{2, stream_at(1, 3), STREAMS / 2, STREAMS - 2};
    foreach (late_streams[k]) begin
      int s;
      s = late_streams[k];
      rate_n[s] = 64'(k + 2);
      rate_d[s] = 64'(997 * (k + 1));
      commit(s, rate_n[s], rate_d[s], 1);
    end
    commit(5, 3, 3, 1);
    `CHECK(C_REFUSED, er, ("N = D accepted during a run"))

    // A take naming a stream without credit, in a client that offers
    // another, is flagged and changes nothing
    taker_on = 0;
    wait_cycles(20);
    begin
      bit found;
      found = 0;
      for (int tries = 0; tries < 1000 && !found; tries++) begin
        step();
        for (int s = 0; s < STREAMS && !found; s++)
          if (choice_valid[client_of(s)] && m_count[s] == 0 && probe_count[s] == 0
              && int'(choice_stream[client_of(s)]) != index_of(s)) begin
            stray_stream = index_of(s);
            stray_client = client_of(s);
            found = 1;
          end
      end
      `CHECK(C_TAKE_ERROR, found, ("no client offered a stream beside one without credit"))
    end
    wait_cycles(4);
    read_reg(A_GLOBAL);
    `CHECK(C_TAKE_ERROR, rd[0], ("TAKE_ERROR not set by a take of a stream without credit"))
    write_reg(A_GLOBAL, 0);

    // Takes naming an index that the client lacks are flagged and land on
    // no stream, even while the client offers and the stream that a
    // truncated index would name holds a credit
    for (int k = 0; k < 2; k++) begin
      int  index;
      int  pick;
      bit  found;
      index = k == 0 ? BASE : 15;
      pick  = 0;
      found = 0;
      for (int tries = 0; tries < 2000 && !found; tries++) begin
        step();
        for (int c = 0; c < CLIENTS && !found; c++)
          if (members(c) <= index && choice_valid[c] && m_count[stream_at(c, index % BASE)] != 0
              && probe_count[stream_at(c, index % BASE)] != 0) begin
            pick  = c;
            found = 1;
          end
      end
      `CHECK(C_MEMBERSHIP, found, ("no client without index %0d offered", index))
      stray_client = pick;
      stray_stream = index;
      for (int i = 0; i < 8; i++) begin
        step();
        for (int j = 0; j < members(pick); j++)
          `CHECK(C_MEMBERSHIP, int'(probe_count[stream_at(pick, j)]) == m_count[stream_at(pick, j)],
                 ("stream %0d holds %0d after a take of index %0d of client %0d, expected %0d",
                  stream_at(pick, j), probe_count[stream_at(pick, j)], index, pick, m_count[stream_at(pick, j)]))
      end
      read_reg(A_GLOBAL);
      `CHECK(C_MEMBERSHIP, rd[0], ("take of index %0d of client %0d not flagged", index, pick))
      write_reg(A_GLOBAL, 0);
    end
    taker_on = 1;

    for (int s = 0; s < STREAMS; s += 13)
      read_reg(16'(16 * s));
    wait_cycles(RUN_CYCLES / 2);

    // Stop, then check every stream's count against the closed form
    write_reg(A_RUN, 0);
    wait_cycles(5);
    read_reg(A_START_LO);
    run_time = -64'(rd);
    read_reg(A_START_HI);
    run_time -= {16'(rd), 32'd0};
    read_reg(A_STOP_LO);
    run_time += 64'(rd);
    read_reg(A_STOP_HI);
    run_time += {16'(rd), 32'd0};
    for (int s = 0; s < STREAMS; s++) begin
      longint want;
      want = expected_credits(m_run_stop_cycle - segment_start[s], m_n[s], m_d[s]);
      if (segment_start[s] == m_run_start_cycle)
        want = expected_credits(longint'(run_time), m_n[s], m_d[s]);
      `CHECK(segment_start[s] == m_run_start_cycle ? C_COUNT : C_COMMIT_RESTART, segment_credits[s] == want, ("stream %0d issued %0d, closed form %0d", s, segment_credits[s], want))
    end

    // Held credits drain after the stop
    wait_drained(DRAIN_LIMIT);
    read_reg(A_GLOBAL);
    `CHECK(C_TAKE_ERROR, !rd[0], ("TAKE_ERROR set by the builders' takes"))
    for (int s = 0; s < STREAMS; s++) begin
      `CHECK(C_DRAIN, taken[s] == issued[s] - lost[s], ("stream %0d started %0d of %0d credits (%0d lost)", s, taken[s], issued[s], lost[s]))
      `CHECK(C_OVERFLOW, m_overflow[s] == (lost[s] != 0), ("stream %0d overflow flag", s))
    end

    // Ninth streams were taken, and keep their own rates and counts
    for (int s = BASE_STREAMS; s < STREAMS; s++) begin
      longint want;
      want = expected_credits(m_run_stop_cycle - segment_start[s], m_n[s], m_d[s]);
      if (segment_start[s] == m_run_start_cycle)
        want = expected_credits(longint'(run_time), m_n[s], m_d[s]);
      `CHECK(C_NINTH, taken[s] > 0 && taken[s] == issued[s] - lost[s] && segment_credits[s] == want,
             ("stream %0d took %0d of %0d credits, issued %0d in its schedule against %0d", s, taken[s], issued[s],
              segment_credits[s], want))
      read_reg(16'(16 * s + 8));
      `CHECK(C_NINTH, !er && rd == 32'(rate_n[s]), ("stream %0d RATE_N %h, expected %h", s, rd, rate_n[s]))
      read_reg(16'(16 * s + 12));
      `CHECK(C_NINTH, !er && rd == 32'(rate_d[s]), ("stream %0d RATE_D %h, expected %h", s, rd, rate_d[s]))
    end
    if (STREAMS > BASE_STREAMS)
      `CHECK(C_NINTH, segment_start[STREAMS - 2] != m_run_start_cycle, ("no ninth stream was committed in the run"))
    for (int s = 0; s < 8; s++)
      read_reg(16'(16 * s));

    // One credit is taken once. Every enabled stream gets one credit from a
    // short run, then a take of an offered stream that holds exactly one
    // credit is followed by a second take of the same stream 1 to
    // MOST_LEVELS + 6 cycles later. The second must not land, so the count stays
    // at 0 and TAKE_ERROR is set.
    taker_on = 0;
    write_reg(A_RUN, 1);
    wait_cycles(4);
    write_reg(A_RUN, 0);
    wait_cycles(MOST_LEVELS + 4);
    check_need[C_TAKE_ONCE] = MOST_LEVELS + 6;
    for (int gap = 1; gap <= MOST_LEVELS + 6; gap++) begin
      bit found;
      int c;
      int s;
      found = 0;
      for (int tries = 0; tries < 200 && !found; tries++) begin
        step();
        for (int k = 0; k < CLIENTS && !found; k++) begin
          c = (gap + k) % CLIENTS;
          s = stream_at(c, int'(choice_stream[c]));
          if (choice_valid[c] && m_count[s] == 1 && probe_count[s] == 1 && cycle - last_take[c] > 16)
            found = 1;
        end
      end
      if (!found) begin
        `CHECK(C_TAKE_ONCE, 0, ("no client offered a stream holding one credit"))
        continue;
      end
      force_client = c;
      force_stream = index_of(s);
      wait_cycles(gap);
      stray_client = c;
      stray_stream = index_of(s);
      wait_cycles(MOST_LEVELS + 8);
      `CHECK(C_TAKE_ONCE, probe_count[s] == 0 && m_count[s] == 0, ("stream %0d holds %0d after two takes %0d cycles apart", s, probe_count[s], gap))
      read_reg(A_GLOBAL);
      `CHECK(C_TAKE_ONCE, rd[0], ("second take %0d cycles after the first not flagged", gap))
      write_reg(A_GLOBAL, 0);
    end
    taker_on = 1;
    wait_drained(DRAIN_LIMIT);

    // Peak statistic and overflow with no builder taking
    taker_on = 0;
    commit(0, 1, 2, 1);
    write_reg(16'h0000, 0);
    write_reg(A_RUN, 1);
    wait_cycles(60);
    write_reg(A_RUN, 0);
    read_reg(16'h0000);
    `CHECK(C_PEAK, rd[7:0] > 20 && rd[15:8] == rd[7:0], ("peak follows the count upward"))
    taker_on = 1;
    wait_cycles(300);
    taker_on = 0;
    read_reg(16'h0000);
    `CHECK(C_PEAK, rd[7:0] < rd[15:8], ("peak kept after takes"))
    write_reg(16'h0000, 0);
    read_reg(16'h0000);
    `CHECK(C_PEAK, rd[7:0] == rd[15:8], ("clear restarts the peak at the count"))

    commit(0, 999, 1000, 1);
    write_reg(A_RUN, 1);
    wait_cycles(400);
    write_reg(16'h0000, 0);
    read_reg(16'h0000);
    `CHECK(C_OVERFLOW, rd[15:8] == 255 && rd[18], ("clear while credits are lost"))
    write_reg(A_RUN, 0);
    read_reg(16'h0000);
    `CHECK(C_OVERFLOW, rd[7:0] == 255 && rd[18], ("count saturates and OVERFLOW sets"))
    write_reg(16'h0000, 0);
    read_reg(16'h0000);
    `CHECK(C_OVERFLOW, rd[7:0] == 255 && !rd[18] && rd[15:8] == 255, ("OVERFLOW clears, count stays"))

    // A credit lost in the cycle of a STATUS clear keeps OVERFLOW. Stream 0
    // holds 255 credits and loses one every 40 cycles from its commit. Each
    // delay is tried with a read and then with a write followed by a read,
    // as for the take error.
    write_reg(A_RUN, 1);
    for (int delay = 32; delay < 42; delay++) begin
      bit     seen_before;
      longint landed;
      for (int write = 0; write < 2; write++) begin
        commit(0, 1, 40, 1);
        landed = cycle;
        write_reg(16'h0000, 0);
        while (cycle + 1 < landed + delay)
          step();
        step();
        `CHECK(C_SET_WINS, cycle == landed + delay, ("access %0d cycles after the commit, expected %0d", cycle - landed, delay))
        issue(write[0], 16'h0000, 0);
        if (!write[0]) begin
          seen_before = rd[18];
          continue;
        end
        read_reg(16'h0000);
        `CHECK(C_SET_WINS, rd[18] == !seen_before,
               ("OVERFLOW %0d cycles after a commit: read %0d after the clear, %0d before", delay, rd[18], seen_before))
        set_wins_kept[1] |= rd[18];
        set_wins_cleared[1] |= !rd[18];
      end
    end
    `CHECK(C_SET_WINS, set_wins_kept[1] && set_wins_cleared[1], ("the delays did not span a lost credit"))
    write_reg(A_RUN, 0);

    // Reset in mid-traffic, then an access in the first cycle after it
    commit(0, 1, 40, 1);
    taker_on = 1;
    write_reg(A_RUN, 1);
    wait_cycles(3000);
    step();
    rst = 1'b1;
    step();
    rst = 1'b0;
    step();
    issue(0, A_RUN, 0);
    `CHECK(C_RESET, !er && rd == 0 && cur_issue == last_reset + 2, ("RUN after reset"))
    read_reg(16'h0008);
    `CHECK(C_RESET, !er && rd == 0, ("RATE_N after reset"))
    wait_cycles(10);
    for (int c = 0; c < CLIENTS; c++)
      `CHECK(C_RESET, !choice_valid[c], ("choice after reset"))
    taker_on = 0;
    wait_cycles(10);

    // REPORT
    check_need[C_EDF_TIES] = 1;
    `CHECK(C_EDF_TIES, edf_ties_seen > 0, ("no tie was exercised"))
    if (STREAMS > BASE_STREAMS)
      `CHECK(C_EDF_NINE, nine_won > 0 && nine_lost > 0, ("ninth stream won %0d and lost %0d choices", nine_won, nine_lost))
    else begin
      check_need[C_NINTH] = 0;
      check_need[C_EDF_NINE] = 0;
    end
    begin
      int failed;
      failed = 0;
      for (int i = 0; i < C_CHECKS; i++) begin
        bit ok;
        ok = check_bad[i] == 0 && check_seen[i] >= check_need[i];
        $display("%s %-16s %0d checked, %0d failed", ok ? "PASS" : "FAIL",
                 check_name[i], check_seen[i], check_bad[i]);
        if (!ok) failed++;
      end
      $display("%0d passed, %0d failed", C_CHECKS - failed, failed);
      if (failed != 0)
        $fatal(1, "pacer testbench failed");
    end
    $finish;
  end

endmodule
