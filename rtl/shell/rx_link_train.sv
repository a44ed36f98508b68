// Training of the receive pairs: delay sweep and centring, bit slip and word alignment.
module rx_link_train #(
  parameter int SETTLE_CYCLES     = 8,
  parameter int STEP_WAIT_CYCLES  = 16,
  parameter int DWELL_WORDS       = 32,
  parameter int TURNAROUND_CYCLES = 384,
  parameter int STEP_LIMIT        = 128   // delay positions swept, 0 to STEP_LIMIT - 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      run,              // low aborts and returns to idle
  input  logic [132:0]              word,
  input  logic [lane_pkg::PAIRS-1:0] delay_limit,     // synchronized CFLAG
  output logic [lane_pkg::PAIRS-1:0] slip,
  output logic [lane_pkg::PAIRS-1:0] delay_move,
  output logic [lane_pkg::PAIRS-1:0] delay_load,
  output logic [1:0]                stage,            // 1 bit, 2 centring, 3 word alignment
  output logic                      done,
  output logic                      failed,
  output logic [lane_pkg::PAIRS*3-1:0] word_delay,
  output logic [lane_pkg::PAIRS*3-1:0] slips,
  output logic [lane_pkg::PAIRS*7-1:0] delay_steps,
  output logic [7:0]                run_min,          // shortest chosen run of the last sweep
  output logic [4:0]                run_min_pair
);

  import lane_pkg::*;

  localparam int PERIOD       = 8;    // training period in words
  localparam int WATCH_WORDS  = 8;
  localparam int MARK_TIMEOUT = 32;
  localparam int BIT_ROUNDS   = 7;
  localparam int STEP_CYCLES  = STEP_WAIT_CYCLES + PERIOD + DWELL_WORDS;

  localparam int RETURN_WAIT_CYCLES = 3;

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  localparam int TIMER_MAX  = larger(larger(TURNAROUND_CYCLES, SETTLE_CYCLES + 1), MARK_TIMEOUT);
  localparam int TIMER_BITS = $clog2(TIMER_MAX + 1);
  localparam int TICK_BITS  = $clog2(STEP_CYCLES);
  localparam int STEP_BITS  = $clog2(STEP_LIMIT);
  localparam int RUN_BITS   = STEP_BITS + 1;

  // Each position of the sweep must be a whole number of training periods,
  // because one stored word per pair stands for the step before.
  if (STEP_CYCLES % PERIOD != 0 || DWELL_WORDS % PERIOD != 0 || DWELL_WORDS < PERIOD) begin : period_check
    $error("STEP_WAIT_CYCLES and DWELL_WORDS must be multiples of 8");
  end
  if (STEP_CYCLES <= PAIRS + 1) begin : record_check
    $error("a position must outlast the update of every pair's record");
  end
  if (STEP_LIMIT > 128) begin : range_check
    $error("the delay line has 128 positions");
  end

  // A wait loaded with SETTLE_TIME lets SETTLE_CYCLES pass between a pulse
  // on an output and the first watched word at word_rx, counting the input
  // register and the classification register.
  localparam logic [TIMER_BITS-1:0] SETTLE_TIME = TIMER_BITS'(SETTLE_CYCLES + 1);
  localparam logic [TIMER_BITS-1:0] RETURN_TIME = TIMER_BITS'(RETURN_WAIT_CYCLES);
  localparam logic [TICK_BITS-1:0]  LAST_TICK   = TICK_BITS'(STEP_CYCLES - 1);
  localparam logic [TICK_BITS-1:0]  WATCH_TICK  = TICK_BITS'(STEP_CYCLES - DWELL_WORDS);

  typedef enum logic [3:0] {
    IDLE,
    TURN_WAIT,
    SWEEP,
    SWEEP_END,
    SCAN,
    RETURN_WAIT,
    RETURN_MOVE,
    BIT_WAIT,
    BIT_WATCH,
    BIT_SLIP,
    MARK_WATCH,
    TRAINED,
    FAILED
  } phase_t;

  phase_t                phase;
  logic [TIMER_BITS-1:0] timer;
  logic [TICK_BITS-1:0]  tick;
  logic [STEP_BITS-1:0]  position;
  logic [STEP_BITS-1:0]  return_count;
  logic [4:0]            pair_index;    // pair whose run record is read
  logic [2:0]            round;

  // PAIR WORDS
  // Classified a cycle early to keep the compares out of the decision paths.
  // Each pair's last eight words sit in a small LUT RAM, so a word is checked
  // against the one a training period earlier. The word a cycle before the
  // last tick of a position is kept, so that the next position compares its
  // own word at the same point of the period.
  localparam logic [TICK_BITS-1:0] KEEP_TICK = LAST_TICK - 1'b1;

  logic [PAIRS-1:0] is_train;
  logic [PAIRS-1:0] is_mark;
  logic [PAIRS-1:0] repeated;
  logic [PAIRS-1:0] same;         // equal to the kept word of the position before
  logic [2:0]       history_pointer;

  always_ff @(posedge clk or posedge rst)
    if (rst) history_pointer <= '0;
    else history_pointer <= history_pointer + 1'b1;

  for (genvar k = 0; k < PAIRS; k++) begin : pair_history
    logic [6:0] history [PERIOD];
    logic [6:0] kept;

    always_ff @(posedge clk) begin
      history[history_pointer] <= word[7*k +: 7];
      if (phase == SWEEP && tick == KEEP_TICK) kept <= word[7*k +: 7];
    end

    always_ff @(posedge clk) begin
      is_train[k] <= word[7*k +: 7] == TRAIN_WORD;
      is_mark[k]  <= word[7*k +: 7] == TRAIN_MARK;
      repeated[k] <= word[7*k +: 7] == history[history_pointer];
      same[k]     <= word[7*k +: 7] == kept;
    end
  end

  // SWEEP JUDGEMENT
  // A position is good for a pair when every watched word repeated a period
  // later and the last one equals the last word of the position before.
  logic [PAIRS-1:0]     periodic;
  logic [PAIRS-1:0]     stopped;      // CFLAG seen, the delay no longer moves
  logic [PAIRS-1:0]     verdict;      // shifted out one pair a cycle
  logic [STEP_BITS-1:0] judged_position;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      verdict         <= '0;
      judged_position <= '0;
    end else if (phase == SWEEP && tick == LAST_TICK) begin
      verdict         <= position == '0 ? '0 : periodic & repeated & same & ~stopped;
      judged_position <= position;
    end else begin
      verdict <= verdict >> 1;
    end

  // RUNS
  // One pair's record is brought up to date per cycle after each position,
  // so 19 records share one set of counters in a LUT RAM. A later run
  // replaces the longest only when it is strictly longer, so the first of
  // equal runs is kept. Runs cut by either end of the range count like
  // whole ones.
  typedef struct packed {
    logic [STEP_BITS-1:0] run_start;
    logic [RUN_BITS-1:0]  run_length;
    logic [STEP_BITS-1:0] best_start;
    logic [RUN_BITS-1:0]  best_length;
  } runs_t;

  runs_t                runs [PAIRS];
  runs_t                record;
  runs_t                record_next;
  logic                 updating;
  logic [STEP_BITS-1:0] start_next;

  assign record     = runs[pair_index];
  assign updating   = (phase == SWEEP || phase == SWEEP_END) && pair_index < 5'(PAIRS);
  assign start_next = record.run_length == '0 ? judged_position : record.run_start;

  always_comb begin
    record_next = record;
    if (judged_position == '0) begin
      record_next = '0;
    end else if (!verdict[0]) begin
      record_next.run_length = '0;
    end else begin
      record_next.run_start  = start_next;
      record_next.run_length = record.run_length + 1'b1;
      if (record.run_length >= record.best_length) begin
        record_next.best_start  = start_next;
        record_next.best_length = record.run_length + 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (updating) runs[pair_index] <= record_next;

  // CHOSEN DELAYS
  // Set one pair a cycle during the scan. The return waits at least two
  // cycles between moves, so whether a pair still moves is registered.
  logic [STEP_BITS-1:0] chosen [PAIRS];
  logic [PAIRS-1:0]     reached;
  logic [PAIRS-1:0]     step_up;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reached <= '0;
      step_up <= '0;
      for (int k = 0; k < PAIRS; k++) chosen[k] <= '0;
    end else begin
      if (phase == SCAN && pair_index < 5'(PAIRS))
        chosen[pair_index] <= record.best_start + STEP_BITS'((record.best_length - 1'b1) >> 1);
      for (int k = 0; k < PAIRS; k++) begin
        reached[k] <= phase == SCAN ? 1'b0 : reached[k] || return_count == chosen[k];
        step_up[k] <= !reached[k] && return_count != chosen[k];
      end
    end

  // SHORTEST RUN
  logic [RUN_BITS-1:0] scan_min;
  logic [4:0]          scan_pair;
  logic                scan_empty;    // a pair without a good position

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_min     <= '0;
      scan_pair    <= '0;
      scan_empty   <= 1'b0;
      run_min      <= '0;
      run_min_pair <= '0;
    end else if (phase == SCAN) begin
      if (pair_index < 5'(PAIRS) && (pair_index == '0 || record.best_length < scan_min)) begin
        scan_min  <= record.best_length;
        scan_pair <= pair_index;
      end
      if (pair_index == '0) scan_empty <= record.best_length == '0;
      else if (pair_index < 5'(PAIRS) && record.best_length == '0) scan_empty <= 1'b1;
      if (pair_index == 5'(PAIRS)) begin
        run_min      <= 8'(scan_min);
        run_min_pair <= scan_pair;
      end
    end

  // PAIR STATE
  logic [PAIRS-1:0] bit_done;
  logic [PAIRS-1:0] bit_done_next;
  logic [1:0]       run_of_train [PAIRS];
  logic [2:0]       slip_count [PAIRS];
  logic [2:0]       mark_age [PAIRS];
  logic [PAIRS-1:0] mark_recent;

  for (genvar k = 0; k < PAIRS; k++) begin : decide
    assign bit_done_next[k] = bit_done[k] || (is_train[k] && run_of_train[k] == 2'd3);
    assign mark_recent[k]   = !mark_age[k][2];
  end

  // SEQUENCE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase        <= IDLE;
      timer        <= '0;
      tick         <= '0;
      position     <= '0;
      return_count <= '0;
      pair_index   <= '0;
      round        <= '0;
      slip         <= '0;
      delay_move   <= '0;
      delay_load   <= '0;
      periodic     <= '0;
      stopped      <= '0;
      bit_done     <= '0;
      word_delay   <= '0;
      for (int k = 0; k < PAIRS; k++) begin
        run_of_train[k] <= '0;
        slip_count[k]   <= '0;
        mark_age[k]     <= 3'd7;
      end
    end else begin
      slip       <= '0;
      delay_move <= '0;
      delay_load <= '0;

      case (phase)
        IDLE:
          if (run) begin
            phase      <= TURN_WAIT;
            timer      <= TIMER_BITS'(TURNAROUND_CYCLES);
            pair_index <= 5'(PAIRS);
            delay_load <= '1;
            stopped    <= '0;
          end

        // Turnaround of the line device, so that no position is judged on data
        TURN_WAIT:
          if (timer == '0) begin
            phase    <= SWEEP;
            tick     <= '0;
            position <= '0;
          end else begin
            timer <= timer - 1'b1;
          end

        // Sweep of every position, a move at the first tick of each but the first
        SWEEP: begin
          tick <= tick + 1'b1;
          if (pair_index < 5'(PAIRS)) pair_index <= pair_index + 1'b1;
          if (tick == '0) begin
            periodic <= '1;
            stopped  <= stopped | delay_limit;
            if (position != '0) delay_move <= ~(stopped | delay_limit);
          end else if (tick >= WATCH_TICK) begin
            periodic <= periodic & repeated;
          end
          if (tick == LAST_TICK) begin
            tick       <= '0;
            position   <= position + 1'b1;
            pair_index <= '0;
            if (position == STEP_BITS'(STEP_LIMIT - 1)) phase <= SWEEP_END;
          end
        end

        // Last records, then the scan of every pair's longest run
        SWEEP_END:
          if (pair_index < 5'(PAIRS)) begin
            pair_index <= pair_index + 1'b1;
          end else begin
            phase      <= SCAN;
            pair_index <= '0;
          end

        SCAN: begin
          pair_index <= pair_index + 1'b1;
          if (pair_index == 5'(PAIRS)) begin
            if (scan_empty) begin
              phase <= FAILED;
            end else begin
              phase        <= RETURN_WAIT;
              timer        <= SETTLE_TIME;
              delay_load   <= '1;
              return_count <= '0;
            end
          end
        end

        // Return to the chosen delays, up from 0
        RETURN_WAIT:
          if (timer == '0) phase <= RETURN_MOVE;
          else timer <= timer - 1'b1;

        RETURN_MOVE:
          if (|step_up) begin
            phase        <= RETURN_WAIT;
            timer        <= RETURN_TIME;
            return_count <= return_count + 1'b1;
            delay_move   <= step_up;
          end else begin
            phase    <= BIT_WAIT;
            timer    <= SETTLE_TIME;
            round    <= '0;
            bit_done <= '0;
            for (int k = 0; k < PAIRS; k++) slip_count[k] <= '0;
          end

        // Bit alignment
        BIT_WAIT:
          if (timer == '0) begin
            phase <= BIT_WATCH;
            timer <= TIMER_BITS'(WATCH_WORDS - 1);
            for (int k = 0; k < PAIRS; k++) run_of_train[k] <= '0;
          end else begin
            timer <= timer - 1'b1;
          end

        BIT_WATCH: begin
          bit_done <= bit_done_next;
          for (int k = 0; k < PAIRS; k++)
            run_of_train[k] <= !is_train[k] ? 2'd0 : run_of_train[k] == 2'd3 ? 2'd3 : run_of_train[k] + 2'd1;
          timer <= timer - 1'b1;
          if (timer == '0) begin
            if (&bit_done_next) begin
              phase <= MARK_WATCH;
              timer <= TIMER_BITS'(MARK_TIMEOUT - 1);
              for (int k = 0; k < PAIRS; k++) mark_age[k] <= 3'd7;
            end else if (round == 3'(BIT_ROUNDS - 1)) begin
              phase <= FAILED;
            end else begin
              phase <= BIT_SLIP;
            end
          end
        end

        BIT_SLIP: begin
          phase <= BIT_WAIT;
          timer <= SETTLE_TIME;
          round <= round + 1'b1;
          slip  <= ~bit_done;
          for (int k = 0; k < PAIRS; k++)
            if (!bit_done[k]) slip_count[k] <= slip_count[k] == 3'd6 ? 3'd0 : slip_count[k] + 3'd1;
        end

        // Word alignment. The last pair to see M has age 0 at the first cycle
        // in which every pair saw M within four words, and every other
        // pair's age is the number of words it leads by.
        MARK_WATCH: begin
          for (int k = 0; k < PAIRS; k++)
            mark_age[k] <= is_mark[k] ? 3'd0 : mark_age[k] == 3'd7 ? 3'd7 : mark_age[k] + 3'd1;
          timer <= timer - 1'b1;
          if (&mark_recent) begin
            phase <= TRAINED;
            for (int k = 0; k < PAIRS; k++) word_delay[3*k +: 3] <= mark_age[k];
          end else if (timer == '0) begin
            phase <= FAILED;
          end
        end

        TRAINED, FAILED: ;

        default: phase <= IDLE;
      endcase

      if (!run) phase <= IDLE;
    end

  // STATUS
  always_comb
    case (phase)
      IDLE:                          stage = 2'd0;
      BIT_WAIT, BIT_WATCH, BIT_SLIP: stage = 2'd1;
      MARK_WATCH, TRAINED:           stage = 2'd3;
      default:                       stage = 2'd2;
    endcase

  assign done   = phase == TRAINED;
  assign failed = phase == FAILED;

  for (genvar k = 0; k < PAIRS; k++) begin : report
    assign slips[3*k +: 3]       = slip_count[k];
    assign delay_steps[7*k +: 7] = 7'(chosen[k]);
  end

endmodule
