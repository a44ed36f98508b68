// Link loop testbench: tx_link, line device model, channel model, rx_link and link_status.
`timescale 1ns / 1ps

module link_tb;

  import lane_pkg::*;

  // CLOCKS
  // Both clocks have the lane period, so the loop needs no rate adaptation.
  logic clk_lane = 1'b0;
  logic clk_rx   = 1'b0;
  bit   rx_running = 1'b1;

  always #6.4 clk_lane = ~clk_lane;

  initial begin
    #3.1;
    forever begin
      #6.4;
      if (rx_running) clk_rx = ~clk_rx;
    end
  end

  // RESETS
  logic       rst_lane = 1'b1;
  logic       rx_reset_request = 1'b0;
  logic       rx_pll_locked = 1'b1;
  bit         lock_resets_rx = 1'b0;
  logic       rx_clock_lost;
  logic       rx_reset_async;
  logic [1:0] rx_reset_chain = 2'b11;
  logic       rst_rx;

  assign rx_reset_async = rst_lane || rx_clock_lost || rx_reset_request
                          || (lock_resets_rx && !rx_pll_locked);

  always @(posedge clk_rx or posedge rx_reset_async)
    if (rx_reset_async) rx_reset_chain <= 2'b11;
    else rx_reset_chain <= {rx_reset_chain[0], 1'b0};

  assign rst_rx = rx_reset_chain[1];

  // BLOCK SOURCE
  logic [131:0] tx_blocks;
  int           bad_headers_due = 0;
  int           bad_headers_sent = 0;

  function automatic logic [65:0] random_block();
    return {$urandom(), $urandom(), $urandom_range(0, 1) ? SYNC_DATA : SYNC_CONTROL};
  endfunction

  always @(posedge clk_lane) begin : source
    logic [65:0] position0;
    logic [65:0] position1;
    position0 = random_block();
    position1 = random_block();
    if (bad_headers_due > 0) begin
      position0[1:0] = 2'b00;
      position1[1:0] = 2'b11;
      bad_headers_due--;
      bad_headers_sent += 2;
    end
    tx_blocks <= {position1, position0};
  end

  // TRANSMIT
  logic [132:0] word_tx;
  bit           role_held = 1'b0;
  logic         rx_not_aligned;
  logic         rx_not_aligned_lane;

  sync_bit #(.RESET_VALUE(1'b1)) not_aligned_sync (
    .clk (clk_lane),
    .rst (rst_lane),
    .in  (rx_not_aligned),
    .out (rx_not_aligned_lane)
  );

  tx_link transmit (
    .clk                   (clk_lane),
    .rst                   (rst_lane),
    .tx_blocks             (tx_blocks),
    .role_in_reset         (rst_lane || role_held),
    .status_rx_not_aligned (rx_not_aligned_lane),
    .word_tx               (word_tx)
  );

  // LINE DEVICE AND CHANNEL
  logic [132:0]     line_word;
  logic             line_data;
  bit               hold_training = 1'b0;
  bit               break_sync = 1'b0;
  logic [132:0]     word_rx;
  logic [PAIRS-1:0] slip;
  logic [PAIRS-1:0] delay_move;
  logic [PAIRS-1:0] delay_direction;
  logic [PAIRS-1:0] delay_load;
  logic [PAIRS-1:0] delay_limit;
  logic [7:0]       run_min;
  logic [4:0]       run_min_pair;

  line_model line (
    .clk           (clk_lane),
    .rst           (rst_lane),
    .word_tx       (word_tx),
    .hold_training (hold_training),
    .break_sync    (break_sync),
    .line_word     (line_word),
    .data_mode     (line_data)
  );

  channel_model channel (
    .clk             (clk_rx),
    .line_word       (line_word),
    .slip            (slip),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_load      (delay_load),
    .delay_limit     (delay_limit),
    .word_rx         (word_rx)
  );

  // RECEIVE
  logic [131:0]       rx_blocks;
  logic               rx_valid;
  logic               aligned;
  logic               link_sync;
  logic [2:0]         state;
  logic [7:0]         status_byte;
  logic               retrain_start;
  logic [5:0]         cause;
  logic               crc_error;
  logic [PAIRS*13-1:0] pair_status;
  logic               train_request;

`ifdef RELEASE_2_0
  rx_link receive (
    .clk             (clk_rx),
    .rst             (rst_rx),
    .word_rx         (word_rx),
    .delay_limit     (delay_limit),
    .rx_pll_locked   (rx_pll_locked),
    .train_request   (train_request),
    .slip            (slip),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_load      (delay_load),
    .rx_blocks       (rx_blocks),
    .rx_valid        (rx_valid),
    .aligned         (aligned),
    .rx_not_aligned  (rx_not_aligned),
    .link_sync       (link_sync),
    .state           (state),
    .status_byte     (status_byte),
    .retrain_start   (retrain_start),
    .cause           (cause),
    .crc_error       (crc_error),
    .pair_status     (pair_status)
  );

  assign run_min      = '0;
  assign run_min_pair = '0;
`else
  rx_link receive (
    .clk            (clk_rx),
    .rst            (rst_rx),
    .word_rx        (word_rx),
    .delay_limit    (delay_limit),
    .rx_pll_locked  (rx_pll_locked),
    .train_request  (train_request),
    .slip           (slip),
    .delay_move     (delay_move),
    .delay_load     (delay_load),
    .rx_blocks      (rx_blocks),
    .rx_valid       (rx_valid),
    .aligned        (aligned),
    .rx_not_aligned (rx_not_aligned),
    .link_sync      (link_sync),
    .state          (state),
    .status_byte    (status_byte),
    .retrain_start  (retrain_start),
    .cause          (cause),
    .crc_error      (crc_error),
    .pair_status    (pair_status),
    .run_min        (run_min),
    .run_min_pair   (run_min_pair)
  );

  assign delay_direction = '0;
`endif

  rx_clock_monitor monitor (
    .clk           (clk_lane),
    .rst           (rst_lane),
    .clk_rx        (clk_rx),
    .rx_clock_lost (rx_clock_lost)
  );

  // LINK REGISTERS
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        rx_aligned_lane;

  link_status registers (
    .clk              (clk_lane),
    .rst              (rst_lane),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .tx_pll_locked    (1'b1),
    .rx_pll_locked    (rx_pll_locked),
    .rx_clock_lost    (rx_clock_lost),
    .rx_aligned_lane  (rx_aligned_lane),
    .clk_rx           (clk_rx),
    .rx_aligned       (aligned),
    .rx_link_sync     (link_sync),
    .rx_state         (state),
    .rx_status_byte   (status_byte),
    .rx_retrain_start (retrain_start),
    .rx_cause         (cause),
    .rx_crc_error     (crc_error),
    .rx_pair_status   (pair_status),
`ifndef RELEASE_2_0
    .rx_run_min       (run_min),
    .rx_run_min_pair  (run_min_pair),
`endif
    .train_request    (train_request)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // RECEIVE EVENTS
  int retrains_seen = 0;
  int crc_errors_seen = 0;
  int train_requests_seen = 0;

  // Training time, from the training start to the end of word alignment and to data mode
  int  rx_cycle = 0;
  int  train_start_cycle = 0;
  logic [2:0] state_last = '0;

  always @(posedge clk_rx) begin
    rx_cycle++;
    state_last <= state;
    if (retrain_start) train_start_cycle = rx_cycle;
    if (state == 3'd4 && state_last != 3'd4)
      $display("note: training %0d done after %0d cycles", retrains_seen, rx_cycle - train_start_cycle);
    if (state == 3'd5 && state_last != 3'd5)
      $display("note: training %0d in data mode after %0d cycles", retrains_seen, rx_cycle - train_start_cycle);
  end

  always @(posedge clk_rx) begin
    if (retrain_start) retrains_seen++;
    if (crc_error) crc_errors_seen++;
    if (train_request) train_requests_seen++;
  end

  // TRAINING RECORD
  // The states passed since retrain_start, the training time, and the sweep
  // moves between the first delay load of a training and the second.
  // Training time bound: turnaround, 128 positions, about 20 cycles between
  // sweep and return, 127 return rounds, 7 bit-alignment rounds and word
  // alignment, each at the parameters of the instance.
  int STEP_CYCLES       = 0;
  int TURNAROUND_CYCLES = 0;
  int TRAINING_CYCLES   = 0;

`ifndef RELEASE_2_0
  initial begin
    STEP_CYCLES       = receive.STEP_WAIT_CYCLES + 8 + receive.DWELL_WORDS;
    TURNAROUND_CYCLES = receive.TURNAROUND_CYCLES;
    TRAINING_CYCLES   = TURNAROUND_CYCLES + 128 * STEP_CYCLES + 20 + 127 * (receive.STEP_WAIT_CYCLES + 3)
                        + 7 * (receive.SETTLE_CYCLES + 11) + 32;
  end
`endif
  localparam int LEAD_CYCLES       = 50;     // position 0 watch and the channel pipeline

  string   state_order = "";
  logic [2:0] order_state = '0;
  int      orders_right = 0;
  int      orders_wrong = 0;
  int      longest_training = 0;
  realtime last_data_time = 0;
  int      loads_seen = 0;
  int      load_cycle = 0;
  int      first_move_cycle = -1;
  int      last_move_cycle = 0;
  int      move_count [PAIRS];
  int      sweeps_right = 0;
  int      sweeps_wrong = 0;
  int      shortest_lead = 1 << 30;

  always @(posedge clk_lane)
    if (line.word_is_data) last_data_time = $realtime;

  always @(posedge clk_rx) begin
    if (retrain_start) begin
      state_order = "";
      order_state = state;
      loads_seen  = 0;
    end
    if (state != order_state) begin
      state_order = {state_order, $sformatf("%0d", state)};
      if (state == 3'd4 && rx_cycle - train_start_cycle > longest_training)
        longest_training = rx_cycle - train_start_cycle;
      if (state == 3'd5) begin
        if (state_order == "21345") orders_right++;
        else begin
          orders_wrong++;
          $display("note: training %0d passed states %s", retrains_seen, state_order);
        end
      end
    end
    order_state = state;

`ifndef RELEASE_2_0
    if (|delay_load) begin
      loads_seen++;
      if (loads_seen == 1) begin
        load_cycle       = rx_cycle;
        first_move_cycle = -1;
        for (int k = 0; k < PAIRS; k++) move_count[k] = 0;
      end else if (loads_seen == 2) begin : sweep_end
        bit right;
        right = first_move_cycle - load_cycle >= TURNAROUND_CYCLES + STEP_CYCLES
                && first_move_cycle - load_cycle <= TURNAROUND_CYCLES + STEP_CYCLES + 4;
        for (int k = 0; k < PAIRS; k++) if (move_count[k] != 127) right = 1'b0;
        if (right) sweeps_right++;
        else begin
          sweeps_wrong++;
          $display("note: sweep of training %0d: first move %0d cycles after the load, pair 0 moved %0d times",
                   retrains_seen, first_move_cycle - load_cycle, move_count[0]);
        end
      end
    end
    if (|delay_move && loads_seen == 1) begin
      if (first_move_cycle < 0) begin
        first_move_cycle = rx_cycle;
        if (int'(($realtime - last_data_time) / 12.8) < shortest_lead)
          shortest_lead = int'(($realtime - last_data_time) / 12.8);
      end else if (rx_cycle - last_move_cycle != STEP_CYCLES) begin
        sweeps_wrong++;
        $display("note: sweep of training %0d: moves %0d cycles apart", retrains_seen,
                 rx_cycle - last_move_cycle);
      end
      last_move_cycle = rx_cycle;
      for (int k = 0; k < PAIRS; k++) if (delay_move[k]) move_count[k]++;
    end
`endif
  end

  // TRANSMIT WATCH
  // While a test sets watch_transmit, every transmit word must carry the
  // blocks of the cycle before and the line device must see good frames.
  bit           watch_transmit = 1'b0;
  int           transmit_wrong = 0;
  logic [131:0] tx_blocks_last;

  always @(posedge clk_lane) begin
    if (watch_transmit && word_tx[132:1] !== tx_blocks_last) transmit_wrong++;
    tx_blocks_last = tx_blocks;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Only a four-state simulator can see them, so the check is made when the
  // run is given +four_state. The parity test stands in for $isunknown,
  // which Icarus gets wrong on a concatenation.
  bit four_state;
  int unknown_outputs = 0;

  initial four_state = $test$plusargs("four_state");

  always @(posedge clk_lane)
    if (!rst_lane && (^{word_tx[0], reg_ack, reg_err, rx_clock_lost, rx_aligned_lane}) === 1'bx) begin
      if (unknown_outputs < 5) $display("note: unknown lane control output at %0t", $time);
      unknown_outputs++;
    end

  always @(posedge clk_rx)
    if (!rst_lane && !rst_rx && (^{rx_valid, aligned, rx_not_aligned, link_sync, state, slip,
                                   delay_move, delay_direction, delay_load, retrain_start,
                                   cause, crc_error, train_request, status_byte}) === 1'bx) begin
      if (unknown_outputs < 5) $display("note: unknown receive control output at %0t", $time);
      unknown_outputs++;
    end

  // BLOCK CHECK
  // Every data word the line device sends is queued, and the received blocks
  // must follow the queue once the first one is found in it.
  logic [131:0] expected [$];
  bit           following = 1'b0;
  bit           clean = 1'b1;
  int           matched = 0;
  int           mismatched = 0;
  int           bad_headers_received = 0;

  always @(posedge clk_lane)
    if (line_data) begin
      expected.push_back(word_tx[132:1]);
      if (expected.size() > 4096) void'(expected.pop_front());
    end

  always @(posedge clk_rx)
    if (rst_rx || !rx_valid) begin
      following = 1'b0;
    end else begin : compare
      int found;
      found = -1;
      if (following) begin
        if (expected.size() > 0 && expected[0] == rx_blocks) found = 0;
      end else begin
        for (int i = 0; i < expected.size(); i++)
          if (expected[i] == rx_blocks) begin
            found = i;
            break;
          end
      end
      if (found < 0) begin
        following = 1'b0;
        if (clean) mismatched++;
      end else begin
        for (int i = 0; i <= found; i++) void'(expected.pop_front());
        following = 1'b1;
        matched++;
        if (rx_blocks[1:0] == 2'b00 || rx_blocks[1:0] == 2'b11) bad_headers_received++;
        if (rx_blocks[67:66] == 2'b00 || rx_blocks[67:66] == 2'b11) bad_headers_received++;
      end
    end

  // REGISTER ACCESS
  int requests = 0;
  int acks = 0;
  bit ack_seen;
  logic [31:0] ack_data;
  bit ack_error;

  always @(posedge clk_lane)
    if (reg_ack) begin
      acks++;
      ack_seen  = 1'b1;
      ack_data  = reg_rdata;
      ack_error = reg_err;
    end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    @(negedge clk_lane);
    ack_seen  = 1'b0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    requests++;
    @(negedge clk_lane);
    reg_req = 1'b0;
    for (int i = 0; i < 64 && !ack_seen; i++) @(negedge clk_lane);
    read_data = ack_data;
    error     = !ack_seen || ack_error;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    access(1'b0, address, '0, value, error);
    if (error) $display("note: read of 0x%04h answered error", address);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    access(1'b1, address, value, unused, error);
    if (error) $display("note: write of 0x%04h answered error", address);
  endtask

  // Waits for the state in LINK_STATUS, polled through the register port.
  task automatic wait_link_state(input int wanted, input int limit_cycles, output bit reached);
    logic [31:0] value;
    reached = 1'b0;
    for (int i = 0; i < limit_cycles; i += 8) begin
      read_register(16'h0010, value);
      if (value[6:4] == 3'(wanted)) begin
        reached = 1'b1;
        return;
      end
      repeat (6) @(posedge clk_lane);
    end
  endtask

  task automatic lane_cycles(input int count);
    repeat (count) @(posedge clk_lane);
  endtask

  // Sends 0 on the alignment bit for whole transmit link frames.
  task automatic break_frames(input int count);
    do @(posedge clk_lane); while (!(line.locked && line.position == 31));
    #1 break_sync = 1'b1;
    lane_cycles(count * LINK_FRAME);
    #1 break_sync = 1'b0;
  endtask

  localparam int TRAIN_LIMIT = 20000;

  int expected_slips [PAIRS];
  int expected_delay [PAIRS];

  // Host retrains, each followed by a check of every word delay and of clean data.
  task automatic retrain_rounds(input int rounds, input string setting);
    logic [31:0] value;
    bit          reached;
    bit          delays_right = 1'b1;
    bit          data_right = 1'b1;
    int          crc_before;
    int          matched_before;
    for (int round = 0; round < rounds; round++) begin
      lane_cycles($urandom_range(0, 40));
      write_register(16'h0020, 32'h1);
      lane_cycles(20);
      wait_link_state(5, TRAIN_LIMIT, reached);
      crc_before = crc_errors_seen;
      matched_before = matched;
      lane_cycles(12 * LINK_FRAME);
      if (!reached || crc_errors_seen != crc_before || matched - matched_before < 10 * LINK_FRAME)
        data_right = 1'b0;
      for (int k = 0; k < PAIRS; k++) begin
        read_register(16'h0040 + 16'(4 * k), value);
        if (value[14:12] != 3'(expected_delay[k])) begin
          delays_right = 1'b0;
          $display("round %0d pair %0d: word delay %0d, expected %0d",
                   round, k, value[14:12], expected_delay[k]);
        end
      end
    end
    check(delays_right, $sformatf("word delays right after each of %0d host retrains %s", rounds, setting));
    check(data_right && mismatched == 0,
          $sformatf("clean data after each of %0d host retrains %s", rounds, setting));
  endtask

  // PHASE SWEEP
  // Each configuration runs one host retrain per phase. Pair k takes phase
  // (k + t) % phases of the span in training t, so every pair meets them all. Release 2.0
  // gives every pair phase t instead, because there one pair that cannot
  // train stops the whole training and would hide the other phases.
  bit sweep;

  initial sweep = $test$plusargs("sweep");

  localparam int SWEEP_LIMIT = 12000;

  task automatic sweep_config(input string name, input int step, input int jitter, input int rise,
                              input int fall, input int duty, input int first_phase, input int span,
                              input bit middle, input bit one_crossing, input int phases = 16);
    logic [31:0] value;
    bit          reached;
    int          starts_before;
    int          low;
    int          high;
    int          point;
    int          margin;
    int          zones;
    int          run_low [PAIRS];
    int          run_high [PAIRS];
    logic [127:0] choices [PAIRS];
    int          choice_failures = 0;
    int          lowest;
    int          run_pair;
    int          run_value;
    bit          run_right;
    int          unreached = 0;
    int          margin_failures = 0;
    int          middle_failures = 0;
    int          status_failures = 0;
    int          run_failures = 0;
    int          zone_failures = 0;
    int          worst_margin = 1 << 30;
    int          worst_pair = 0;
    int          worst_phase = 0;
    int          shortest_run = 1 << 30;

    for (int t = 0; t < phases; t++) begin
      starts_before = retrains_seen;
      write_register(16'h0020, 32'h1);
      for (int i = 0; i < 100 && retrains_seen == starts_before; i++) @(posedge clk_rx);

      channel.step   = step;
      channel.jitter = jitter;
      channel.rise   = rise;
      channel.fall   = fall;
      channel.duty   = duty;
      for (int k = 0; k < channel.pair_count; k++) begin
        channel.skew[k]  = 0;
`ifdef RELEASE_2_0
        channel.phase[k] = first_phase + t * span / phases;
`else
        channel.phase[k] = first_phase + ((k + t) % phases) * span / phases;
`endif
        channel.zones_in_range(k, zones);
        if (one_crossing && zones != 1) begin
          zone_failures++;
          $display("note: sweep %s: pair %0d phase %0d ps has %0d crossings in the delay range",
                   name, k, channel.phase[k], zones);
        end
`ifndef RELEASE_2_0
        channel.predict_runs(k, run_low[k], run_high[k], choices[k]);
`endif
      end

      wait_link_state(5, SWEEP_LIMIT, reached);
      if (!reached) begin
        unreached++;
        $display("note: sweep %s: training %0d (pair 0 at phase %0d ps) did not reach data mode",
                 name, t, channel.phase[0]);
        continue;
      end

      for (int k = 0; k < channel.pair_count; k++) begin
        read_register(16'h0040 + 16'(4 * k), value);
        if (value[6:0] != 7'(channel.delay[k])) status_failures++;
        channel.eye_at(k, channel.delay[k], low, high);
        point  = channel.point_now(k);
        margin = point - low < high - point ? point - low : high - point;
        if (margin < worst_margin) begin
          worst_margin = margin;
          worst_pair   = k;
          worst_phase  = channel.phase[k];
        end
        if (margin < 410) begin
          margin_failures++;
          $display("note: sweep %s: pair %0d phase %0d ps: delay %0d, eye %0d to %0d ps, point %0d ps, margin %0d ps",
                   name, k, channel.phase[k], channel.delay[k], low, high, point, margin);
        end
`ifndef RELEASE_2_0
        if (jitter == 0 && !choices[k][channel.delay[k]]) begin
          choice_failures++;
          $display("note: sweep %s: pair %0d phase %0d ps: delay %0d, not a delay that the model's runs give",
                   name, k, channel.phase[k], channel.delay[k]);
        end
`endif
        if (middle && (2 * point - low - high > 4 * step || low + high - 2 * point > 4 * step)) begin
          middle_failures++;
          $display("note: sweep %s: pair %0d phase %0d ps: point %0d ps, eye middle %0d ps",
                   name, k, channel.phase[k], point, (low + high) / 2);
        end
      end

`ifndef RELEASE_2_0
      read_register(16'h0024, value);
      run_value = value[7:0];
      run_pair  = value[12:8];
      lowest    = 1 << 30;
      for (int k = 0; k < PAIRS; k++) if (run_low[k] < lowest) lowest = run_low[k];
      run_right = value[31:13] == '0 && run_pair < PAIRS && run_value >= lowest;
      if (run_right) run_right = run_value >= run_low[run_pair] && run_value <= run_high[run_pair];
      for (int k = 0; k < PAIRS; k++) begin
        if (run_value > run_high[k]) run_right = 1'b0;
        if (k < run_pair && run_low[k] == run_value && run_high[k] == run_value) run_right = 1'b0;
      end
      if (run_value < shortest_run) shortest_run = run_value;
      if (!run_right) begin
        run_failures++;
        $display("note: sweep %s: LINK_RUN_MIN 0x%08h, pair %0d predicted %0d to %0d, shortest predicted %0d",
                 name, value, run_pair, run_pair < PAIRS ? run_low[run_pair] : -1,
                 run_pair < PAIRS ? run_high[run_pair] : -1, lowest);
      end
`endif
    end

    $display("note: sweep %s: %0d pair phases, %0d not in data mode, %0d under 410 ps, worst margin %0d ps (pair %0d, phase %0d ps)",
             name, phases * PAIRS, unreached * PAIRS, margin_failures, worst_margin, worst_pair, worst_phase);
`ifndef RELEASE_2_0
    $display("note: sweep %s: shortest LINK_RUN_MIN %0d", name, shortest_run);
`endif
    check(unreached == 0, $sformatf("sweep %s: data mode after each of %0d trainings", name, phases));
    check(margin_failures == 0 && unreached == 0,
          $sformatf("sweep %s: every pair at every phase samples at least 410 ps inside its eye (worst %0d ps)",
                    name, worst_margin));
    check(status_failures == 0, $sformatf("sweep %s: PAIR_STATUS delay steps equal the delay in the channel", name));
    if (middle)
      check(middle_failures == 0 && unreached == 0,
            $sformatf("sweep %s: every pair ends within two steps of the middle of its eye", name));
    if (one_crossing)
      check(zone_failures == 0, $sformatf("sweep %s: every pair and phase has one crossing in the delay range", name));
`ifndef RELEASE_2_0
    if (jitter == 0)
      check(choice_failures == 0 && unreached == 0,
            $sformatf("sweep %s: every pair ends at the delay that the first of its longest runs gives", name));
    check(run_failures == 0 && unreached == 0,
          $sformatf("sweep %s: LINK_RUN_MIN gives a run and pair that the channel predicts", name));
`endif
  endtask

  // STUCK PAIR
  // how: 0 or 1 constant, 2 noise only. Training must restart without end,
  // while transmit runs on.
  task automatic stuck_pair(input int how, input string name);
    logic [31:0] value;
    logic [31:0] retrains_before;
    bit          reached;
    int          starts_before;
    int          checks_before;
    int          errors_before;

    read_register(16'h0014, retrains_before);
    starts_before         = retrains_seen;
    checks_before  = line.crc_checks;
    errors_before  = line.crc_errors + line.sync_errors;
    transmit_wrong = 0;
    watch_transmit = 1'b1;
    clean          = 1'b0;
    channel.stuck[7] = how;
    write_register(16'h0020, 32'h1);
    lane_cycles(40000);

    read_register(16'h0014, value);
    check(retrains_seen - starts_before >= 4,
          $sformatf("pair %s: training starts again and again (%0d starts)", name, retrains_seen - starts_before));
    check(value - retrains_before == 32'(retrains_seen - starts_before),
          $sformatf("pair %s: LINK_RETRAINS counts every start", name));
    read_register(16'h001C, value);
    check(value == 32'h10, $sformatf("pair %s: LINK_CAUSE keeps the cause of the first start", name));
    check(transmit_wrong == 0 && line.crc_checks - checks_before > 1200
          && line.crc_errors + line.sync_errors == errors_before,
          $sformatf("pair %s: the transmit word and link frame carry on", name));
    watch_transmit = 1'b0;

    channel.stuck[7] = -1;
    wait_link_state(5, SWEEP_LIMIT, reached);
    check(reached, $sformatf("pair %s: the link reaches data mode with no host action once the pair recovers", name));
    clean = 1'b1;
  endtask

  task automatic sweep_scenario();
    bit reached;

    // Clean power-up training, which both centring methods complete
    channel.jitter = 0;
    for (int k = 0; k < PAIRS; k++) channel.skew[k] = 0;
    line.turnaround_words = 256;
    lane_cycles(10);
    rst_lane = 1'b0;
    wait_link_state(5, TRAIN_LIMIT, reached);
    clean = 1'b0;

    // The assumed eye, the eye of 1.5 ns, and both steps. The model's eye is
    // ui - 2 * jitter minus the distance between the rise and fall crossings
    // and the duty-cycle error, 0.929 ns or 1.499 ns in every case with jitter.
    sweep_config("eye 0.93 ns, 25 ps",                  25, 450,   0,   0,   0,    0, 1829, 1'b1, 1'b0);
    sweep_config("eye 0.93 ns, 20 ps",                  20, 450,   0,   0,   0,    0, 1829, 1'b0, 1'b0);
    // At 20 ps the phases from 1,162 to 1,398 ps hold no whole eye between
    // positions 1 and 127, so the longest run is cut, and they get 32 phases.
    sweep_config("eye 0.93 ns, 20 ps, no whole eye in range", 20, 450, 0, 0, 0, 1162, 236, 1'b0, 1'b0, 32);
    sweep_config("eye 1.5 ns, 25 ps",                   25, 165,   0,   0,   0,    0, 1829, 1'b0, 1'b0);
    sweep_config("eye 1.5 ns, 20 ps",                   20, 165,   0,   0,   0,    0, 1829, 1'b0, 1'b0);
    sweep_config("eye 0.93 ns, rise 2 steps after fall, 25 ps", 25, 425, 25, -25, 0, 0, 1829, 1'b0, 1'b0);
    sweep_config("eye 0.93 ns, duty-cycle error 100 ps, 25 ps", 25, 400, 0, 0, 100,  0, 1829, 1'b0, 1'b0);
    sweep_config("clean, rise 2 steps after fall, 25 ps",     25,   0, 25, -25, 0,    0, 1829, 1'b0, 1'b0);
    sweep_config("clean, rise 2 steps after fall, 20 ps",     20,   0, 20, -20, 0,    0, 1829, 1'b0, 1'b0);
    sweep_config("clean, duty-cycle error 50 ps, 25 ps",      25,   0,  0,   0, 50,   0, 1829, 1'b0, 1'b0);
    sweep_config("clean, one crossing in range, 25 ps",       25,   0, 25, -25, 0, 1360,  450, 1'b0, 1'b1);

`ifndef RELEASE_2_0
    clean = 1'b1;
    stuck_pair(0, "stuck at 0");
    stuck_pair(1, "stuck at 1");
    stuck_pair(2, "with noise only");
    training_checks();
`endif
    check(acks == requests, "every register request gets exactly one acknowledge");
  endtask

  // Checks of every training seen so far.
  task automatic training_checks();
    check(orders_wrong == 0 && orders_right > 0,
          $sformatf("every training passes states 2, 1, 3, 4 and 5 in that order (%0d trainings)", orders_right));
    check(longest_training > 0 && longest_training <= TRAINING_CYCLES,
          $sformatf("every training ends word alignment within %0d cycles (longest %0d)",
                    TRAINING_CYCLES, longest_training));
    check(sweeps_wrong == 0 && sweeps_right > 0,
          $sformatf("every sweep waits the turnaround, then moves each pair 127 times, %0d cycles apart (%0d sweeps)",
                    STEP_CYCLES, sweeps_right));
    check(shortest_lead >= LEAD_CYCLES,
          $sformatf("the line device sends training at least %0d cycles before the first move (shortest %0d)",
                    LEAD_CYCLES, shortest_lead));
  endtask

  // SCENARIO
  initial begin
    logic [31:0] value;
    bit          reached;
    bit          error;
    int          retrains_before;
    int          crc_before;
    int          matched_before;
    int          max_skew;
    bit          pairs_right;

    // Channel: the assumed eye at 25 ps steps, skew 0 to 3 words and any
    // boundary offset. Every phase from 100 to 1250 ps leaves exactly one
    // whole eye in the delay range, one bit starts_before the nominal one, so every
    // pair trains there and the word delays follow the skews alone.
    max_skew = 0;
    for (int k = 0; k < PAIRS; k++) begin
      channel.skew[k]   = k == 0 ? 0 : k == 1 ? 3 : $urandom_range(0, 3);
      channel.offset[k] = k == 2 ? 0 : k == 3 ? 6 : $urandom_range(0, 6);
      channel.phase[k]  = k == 4 ? 100 : k == 5 ? 1250 : $urandom_range(100, 1250);
      if (channel.skew[k] > max_skew) max_skew = channel.skew[k];
    end
    for (int k = 0; k < PAIRS; k++) begin
      expected_slips[k] = (7 - (channel.offset[k] + 1) % 7) % 7;
      expected_delay[k] = max_skew - channel.skew[k];
    end

    if (sweep) begin
      sweep_scenario();
      $display("link_tb: %0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "link_tb failed");
      $finish;
    end

    lane_cycles(10);
    rst_lane = 1'b0;

    // Register access in the first cycle after the lane reset
    @(negedge clk_lane);
    reg_req = 1'b1; reg_write = 1'b0; reg_addr = 16'h0014; requests++;
    ack_seen = 1'b0;
    @(negedge clk_lane);
    reg_req = 1'b0;
    lane_cycles(4);
    check(ack_seen && !ack_error && ack_data == 0, "register read in the first cycle after lane reset");

    // Training from power-up
    wait_link_state(5, TRAIN_LIMIT, reached);
    check(reached, "training completes and the link reaches data mode");
    read_register(16'h001C, value);
    check(value == 0, "first training after reset shows no cause");

    pairs_right = 1'b1;
    for (int k = 0; k < channel.pair_count; k++) begin
      int low;
      int high;
      int point;
      read_register(16'h0040 + 16'(4 * k), value);
      channel.eye_at(k, channel.delay[k], low, high);
      point = channel.point_now(k);
      if (value[6:0] != 7'(channel.delay[k]) || value[10:8] != 3'(expected_slips[k])
          || value[14:12] != 3'(expected_delay[k]) || channel.bits_back(k) != 1
          || point - low < 410 || high - point < 410 || 2 * point - low - high > 2 * 2 * 25
          || low + high - 2 * point > 2 * 2 * 25) begin
        pairs_right = 1'b0;
        $display("pair %0d: PAIR_STATUS 0x%08h, delay %0d, eye %0d to %0d ps, point %0d ps, expected slips %0d word delay %0d",
                 k, value, channel.delay[k], low, high, point, expected_slips[k], expected_delay[k]);
      end
    end
    check(pairs_right, "PAIR_STATUS shows each pair's delay steps, slips and word delay, within two steps of the eye's middle");

    // Clean data
    matched_before = matched;
    lane_cycles(200 * LINK_FRAME);
    check(matched - matched_before > 190 * LINK_FRAME && mismatched == 0,
          "blocks come through unchanged");
    check(line.crc_checks > 100 && line.crc_errors == 0 && line.sync_errors == 0,
          "transmit link frame has its sync pattern and a correct link CRC");
    check(crc_errors_seen == 0 && retrains_seen == 1, "no link CRC error and no retrain on a clean link");
    check(status_byte == 8'h00, "status byte from the line device is taken");

    // Role held in reset
    begin : role_hold
      bit all_idle;
      all_idle = 1'b1;
      @(negedge clk_lane);
      role_held = 1'b1;
      @(negedge clk_lane);
      for (int i = 0; i < 40; i++) begin
        @(negedge clk_lane);
        if (word_tx[132:1] != {2{66'h1E << 2 | 66'h1}}) all_idle = 1'b0;
      end
      role_held = 1'b0;
      check(all_idle, "idle blocks in both positions while the role is in reset");
    end

    // Bad 66b headers from the device under test
    retrains_before = retrains_seen;
    bad_headers_due = 5;
    lane_cycles(20 * LINK_FRAME);
    check(bad_headers_received == bad_headers_sent && bad_headers_sent == 10 && mismatched == 0,
          "bad 66b headers pass through unchanged");
    check(retrains_seen == retrains_before && crc_errors_seen == 0, "bad 66b headers cause no retrain");

    // Pair slipped in data mode
    retrains_before = retrains_seen;
    crc_before      = crc_errors_seen;
    clean           = 1'b0;
    @(posedge clk_rx);
    channel.shift_boundary(5);
    lane_cycles(12 * LINK_FRAME);
    check(crc_errors_seen - crc_before == 8 && retrains_seen == retrains_before + 1,
          "slipped pair gives eight link CRC errors and a retrain");
    wait_link_state(5, TRAIN_LIMIT, reached);
    read_register(16'h001C, value);
    check(reached && value == 32'h02, "retrain after a CRC run recovers with cause CRC run");
    clean = 1'b1;
    matched_before = matched;
    lane_cycles(50 * LINK_FRAME);
    check(matched - matched_before > 40 * LINK_FRAME && mismatched == 0,
          "blocks come through unchanged after the CRC-run retrain");

    // Sync pattern lost, three frames and then four
    retrains_before = retrains_seen;
    clean = 1'b0;
    break_frames(3);
    lane_cycles(4 * LINK_FRAME);
    check(retrains_seen == retrains_before, "three bad sync patterns in a row keep sync");
    break_frames(4);
    lane_cycles(2 * LINK_FRAME);
    check(retrains_seen == retrains_before + 1, "four bad sync patterns in a row start a retrain");
    wait_link_state(5, TRAIN_LIMIT, reached);
    read_register(16'h001C, value);
    check(reached && value == 32'h01, "retrain after sync loss recovers with cause sync lost");
    clean = 1'b1;

    // Host request
    retrains_before = retrains_seen;
    write_register(16'h0020, 32'h1);
    lane_cycles(20);
    check(retrains_seen == retrains_before + 1 && train_requests_seen == 1, "LINK_CONTROL train now retrains");
    wait_link_state(5, TRAIN_LIMIT, reached);
    read_register(16'h001C, value);
    check(reached && value == 32'h10, "host retrain recovers with cause host");

    // Repeated host requests at scattered times, so that word alignment starts
    // at every point of the training period, first with every skew from 0 to 3
    // words present and then with only 0 and 3. Icarus runs fewer of them
    // because each training takes it about a minute.
    line.turnaround_random = 1'b1;
    retrain_rounds(four_state ? 4 : 12, "with skews 0 to 3");
    clean = 1'b0;
    @(posedge clk_rx);
    for (int k = 0; k < PAIRS; k++) begin
      channel.skew[k]   = k % 2 == 0 ? 0 : 3;
      expected_delay[k] = k % 2 == 0 ? 3 : 0;
    end
    lane_cycles(12 * LINK_FRAME);
    wait_link_state(5, TRAIN_LIMIT, reached);
    clean = 1'b1;
    retrain_rounds(four_state ? 3 : 8, "with skews 0 and 3 only");
    line.turnaround_random = 1'b0;

    // No sync after training
    retrains_before = retrains_seen;
    hold_training = 1'b1;
    write_register(16'h0020, 32'h1);
    wait_link_state(4, TRAIN_LIMIT, reached);
    lane_cycles(250 * LINK_FRAME);
    check(reached && retrains_seen == retrains_before + 1, "no retrain before 256 link frames without sync");
    lane_cycles(10 * LINK_FRAME);
    check(retrains_seen == retrains_before + 2, "retrain after 256 link frames without sync");
    hold_training = 1'b0;
    read_register(16'h001C, value);
    check(value == 32'h20, "cause no sync after training");
    wait_link_state(5, TRAIN_LIMIT, reached);
    check(reached, "link recovers once the line device returns to data");

    // Receive PLL lock lost, seen by rx_link
    retrains_before = retrains_seen;
    rx_pll_locked = 1'b0;
    lane_cycles(40);
    read_register(16'h0010, value);
    check(value[6:4] == 3'd0 && value[1] == 1'b0, "state 0 while the receive PLL is unlocked");
    rx_pll_locked = 1'b1;
    wait_link_state(5, TRAIN_LIMIT, reached);
    read_register(16'h001C, value);
    check(reached && value == 32'h08 && retrains_seen == retrains_before + 1,
          "retrain after receive PLL lock loss with cause PLL lock lost");

    // Receive PLL lock lost, resetting the receive domain
    lock_resets_rx = 1'b1;
    rx_pll_locked  = 1'b0;
    lane_cycles(40);
    rx_pll_locked  = 1'b1;
    wait_link_state(5, TRAIN_LIMIT, reached);
    read_register(16'h001C, value);
    check(reached && value == 32'h08, "training after a lock-loss receive reset shows cause PLL lock lost");
    lock_resets_rx = 1'b0;

    // Receive clock stopped
    retrains_before = retrains_seen;
    read_register(16'h0018, value);
    crc_before = value;
    clean = 1'b0;
    rx_running = 1'b0;
    lane_cycles(60);
    check(!rx_clock_lost, "receive clock not yet lost after 60 cycles");
    lane_cycles(10);
    check(rx_clock_lost, "receive clock lost after 64 cycles without edges");
    read_register(16'h0010, value);
    check(value[6:4] == 3'd0 && value[2] == 1'b0, "LINK_STATUS readable with the receive clock stopped");
    read_register(16'h0018, value);
    check(value == crc_before, "LINK_CRC_ERRORS kept through the receive reset");
    lane_cycles(200);
    rx_running = 1'b1;
    lane_cycles(60);
    check(rx_clock_lost, "receive clock still lost before 64 cycles of activity");
    lane_cycles(12);
    check(!rx_clock_lost, "receive clock released after 64 cycles of activity");
    wait_link_state(5, TRAIN_LIMIT, reached);
    read_register(16'h001C, value);
    check(reached && value == 32'h04 && retrains_seen == retrains_before + 1,
          "training after the clock returns shows cause clock lost");
    clean = 1'b1;

    // Receive reset alone in mid-traffic
    retrains_before = retrains_seen;
    read_register(16'h0014, value);
    rx_reset_request = 1'b1;
    lane_cycles(16);
    rx_reset_request = 1'b0;
    wait_link_state(5, TRAIN_LIMIT, reached);
    lane_cycles(20);
    check(reached && retrains_seen == retrains_before + 1 && train_requests_seen == (four_state ? 9 : 22),
          "receive reset alone gives one training and no false train request");
    read_register(16'h001C, value);
    check(value == 32'h00, "training after a receive reset from the host shows no cause");

    // Counters
    read_register(16'h0014, value);
    check(value == 32'(retrains_seen), "LINK_RETRAINS counts every training");
    read_register(16'h0018, value);
    check(value == 32'(crc_errors_seen) && value != 0, "LINK_CRC_ERRORS counts every bad link CRC");
    write_register(16'h0014, 32'h0);
    write_register(16'h0018, 32'h0);
    read_register(16'h0014, value);
    check(value == 0, "LINK_RETRAINS clears on write");
    read_register(16'h0018, value);
    check(value == 0, "LINK_CRC_ERRORS clears on write");

    // Register map edges
    access(1'b0, 16'h0088, '0, value, error);
    check(!error, "PAIR_STATUS of pair 18 answers");
    access(1'b0, 16'h008C, '0, value, error);
    check(error, "offset after the last pair answers error");
    access(1'b0, 16'h000C, '0, value, error);
    check(error, "offset below the link registers answers error");
    access(1'b0, 16'h0020, '0, value, error);
    check(error, "read of LINK_CONTROL answers error");
    access(1'b1, 16'h0010, 32'h0, value, error);
    check(error, "write of LINK_STATUS answers error");
    read_register(16'h0010, value);
    check(value[3:0] == 4'b1111 && value[6:4] == 3'd5 && value[15:8] == 8'h00,
          "LINK_STATUS shows locks, alignment, sync and data state");
    check(acks == requests, "every register request gets exactly one acknowledge");
    if (four_state) check(unknown_outputs == 0, "no unknown control output after reset");
`ifndef RELEASE_2_0
    training_checks();
`endif

    $display("link_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link_tb failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL link_tb time-out");
    $fatal(1, "time-out");
  end

endmodule
