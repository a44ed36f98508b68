// Receive channel model on clk_rx: per-pair bit sampler, input delay, word skew and word boundary.
module channel_model #(
  parameter int SLIP_LATENCY = 6,   // cycles of noise from a slip pulse to the new boundary
  parameter int DELAY_MAX    = 127
) (
  input  logic                       clk,
  input  logic [132:0]               line_word,
  input  logic [lane_pkg::PAIRS-1:0] slip,
  input  logic [lane_pkg::PAIRS-1:0] delay_move,
  input  logic [lane_pkg::PAIRS-1:0] delay_direction,   // high steps down, only release 2.0 uses it
  input  logic [lane_pkg::PAIRS-1:0] delay_load,
  output logic [lane_pkg::PAIRS-1:0] delay_limit,
  output logic [132:0]               word_rx
);

  import lane_pkg::*;

  // Times are in ps on the transmitted bit stream. A sample of bit n is taken
  // at n * ui + phase - delay * step, so a longer delay samples earlier data.
  // A rising or falling crossing of bit boundary n lies at n * ui + rise or
  // n * ui + fall, and a sample closer than jitter to a crossing that takes
  // place reads a random bit. Odd bits are sampled duty later than even bits.

  // SETTINGS, WRITTEN BY THE TESTBENCH
  int ui     = 1829;
  int step   = 25;
  int jitter = 450;   // half the closed region of a sharp crossing, an eye of 0.929 ns
  int rise   = 0;
  int fall   = 0;
  int duty   = 0;

  int skew   [PAIRS];   // whole words, 0 to 3
  int offset [PAIRS];   // word boundary in bits, 0 to 6
  int phase  [PAIRS];   // sampling point at delay 0, 0 to ui
  int stuck  [PAIRS];   // -1 none, 0 or 1 constant, 2 noise only

  // Loop bounds held in variables, so that Verilator keeps the loops of the
  // model rolled instead of copying the sampler hundreds of times.
  int pair_count   = PAIRS;
  int word_bits    = 7;
  int period_words = 8;
  int parities     = 2;

  // STATE
  int         delay     [PAIRS];
  int         slip_due  [PAIRS];
  logic [6:0] line_past [PAIRS][7];   // [0] is the newest word
  logic [6:0] samples   [PAIRS];      // last word of samples, before the boundary
  bit         parity;

  initial begin
    parity = 1'b0;
    for (int k = 0; k < PAIRS; k++) begin
      skew[k]     = 0;
      offset[k]   = 0;
      phase[k]    = 0;
      stuck[k]    = -1;
      delay[k]    = 0;
      slip_due[k] = 0;
      samples[k]  = '0;
      for (int i = 0; i < 7; i++) line_past[k][i] = '0;
    end
  end

  // Shift the boundary of pair k by one bit now, as a spontaneous slip.
  function automatic void shift_boundary(input int k);
    offset[k] = (offset[k] + 1) % 7;
  endfunction

  // SAMPLER
  // Reads the stream at time t, where bit i of the stream occupies
  // [i * ui, (i + 1) * ui). Only boundaries near t can have been crossed.
  task automatic sample_at(input logic [27:0] stream, input int t,
                           output logic value, output bit noisy);
    int nominal;
    int crossing;
    nominal = t / ui;
    value   = stream[nominal - 2];
    noisy   = 1'b0;
    for (int i = nominal - 1; i <= nominal + 1; i++) begin
      crossing = i * ui + (stream[i] == stream[i - 1] ? 0 : stream[i] ? rise : fall);
      if (t >= crossing) value = stream[i];
      if (stream[i] != stream[i - 1] && t > crossing - jitter && t < crossing + jitter) noisy = 1'b1;
    end
  endtask

  // Samples one word of a pair at a delay. The nominal word is bits 14 to 20
  // of the stream, and odd_first says whether its first bit is an odd bit.
  task automatic sample_word(input int k, input int at_delay, input logic [27:0] stream,
                             input bit odd_first, output logic [6:0] word,
                             output logic [6:0] noisy);
    int   t;
    logic value;
    bit   random;
    for (int j = 0; j < word_bits; j++) begin
      t = (14 + j) * ui + phase[k] - at_delay * step + (((j % 2 == 1) ^ odd_first) ? duty : 0);
      sample_at(stream, t, value, random);
      word[j]  = value;
      noisy[j] = random;
    end
  endtask

  // EYE
  // Error-free region around the sampling point of pair k at a delay, in
  // sampling-point time. It ends where a sample of either parity comes within
  // jitter of a crossing of either kind. Between the crossings of one
  // boundary the pattern is wrong, so such a point gets an empty region
  // (high below low) around it.
  task automatic eye_at(input int k, input int at_delay, output int low, output int high);
    int point;
    int shift;
    int crossing;
    int below;
    int first_below;
    point = phase[k] - at_delay * step;
    low   = -(1 << 30);
    high  = 1 << 30;
    first_below = floor_div(point - rise, ui);
    for (int odd = 0; odd < parities; odd++)
      for (int kind = 0; kind < parities; kind++) begin
        shift    = odd == 1 ? duty : 0;
        crossing = kind == 0 ? rise : fall;
        below    = floor_div(point + shift - crossing, ui);
        if (below != first_below) begin
          low  = point + 1;
          high = point - 1;
          return;
        end
        if (below * ui + crossing + jitter - shift > low) low = below * ui + crossing + jitter - shift;
        if ((below + 1) * ui + crossing - jitter - shift < high) high = (below + 1) * ui + crossing - jitter - shift;
      end
  endtask

  function automatic int floor_div(input int a, input int b);
    return a >= 0 ? a / b : -((-a + b - 1) / b);
  endfunction

  // Sampling point of pair k now, and the whole bits it lies before bit 0.
  function automatic int point_now(input int k);
    return phase[k] - delay[k] * step;
  endfunction

  function automatic int bits_back(input int k);
    return -floor_div(point_now(k) - rise, ui);
  endfunction

  // RUN PREDICTION
  // Lengths of the longest run of good positions that a sweep of pair k can
  // find, at least run_low and at most run_high. A position is good when its
  // words repeat every training period and its stored word equals that of
  // the position before. Which word of the period is stored, and the parity
  // of its first bit, are not known here, so every choice is tried. A stored
  // word read in the closed region before a run may match by chance, which
  // can lengthen that run by one position. CFLAG rises as the delay reaches
  // its limit, so the last position is a real delay and can be good. The
  // chosen delays of these runs are marked in choices, which holds every
  // possible choice only when no sample is noisy.
  function automatic logic [6:0] period_word(input int index);
    return ((index % 8) + 8) % 8 == 7 ? TRAIN_MARK : TRAIN_WORD;
  endfunction

  // Delay chosen for a longest run of length good positions from start. The
  // run is taken to begin one position earlier, and a run cut by either end
  // of the range is set half its length, rounded up, from its real edge.
  function automatic int chosen_delay(input int start, input int length);
    int delay_chosen;
    delay_chosen = start - 1 + length / 2;
    if (start + length - 1 == DELAY_MAX) delay_chosen++;
    if (start == 1 && length % 2 == 0) delay_chosen--;
    return delay_chosen;
  endfunction

  task automatic predict_runs(input int k, output int run_low, output int run_high,
                              output logic [DELAY_MAX:0] choices);
    logic [6:0]  words  [DELAY_MAX+1][2][8];
    logic [6:0]  noise  [DELAY_MAX+1][2][8];
    bit          stable [DELAY_MAX+1][2];
    logic [27:0] stream;
    logic [6:0]  sampled [8];
    logic [6:0]  sampled_noise [8];
    logic [13:0] pair_words;
    logic [13:0] pair_noise;
    int          current_low;
    int          current_high;
    int          best_low;
    int          best_high;
    int          start_low;
    int          start_high;
    int          best_start_low;
    int          best_start_high;
    bit          sure;
    bit          maybe;

    for (int d = 0; d <= DELAY_MAX; d++)
      for (int odd = 0; odd < parities; odd++) begin
        for (int q = 0; q < period_words; q++) begin
          stream = {period_word(q + 1), period_word(q), period_word(q - 1), period_word(q - 2)};
          sample_word(k, d, stream, ((q + odd) % 2) == 1, sampled[q], sampled_noise[q]);
        end
        stable[d][odd] = 1'b1;
        for (int q = 0; q < period_words; q++) begin
          pair_words = {sampled[q], sampled[(q + 7) % 8]};
          pair_noise = {sampled_noise[q], sampled_noise[(q + 7) % 8]};
          words[d][odd][q] = pair_words[7 - offset[k] +: 7];
          noise[d][odd][q] = pair_noise[7 - offset[k] +: 7];
          if (noise[d][odd][q] != '0) stable[d][odd] = 1'b0;
        end
      end

    run_low  = 1 << 30;
    run_high = 0;
    choices  = '0;
    for (int odd = 0; odd < parities; odd++)
      for (int q = 0; q < period_words; q++) begin
        current_low     = 0;
        current_high    = 0;
        best_low        = 0;
        best_high       = 0;
        start_low       = 0;
        start_high      = 0;
        best_start_low  = 0;
        best_start_high = 0;
        for (int d = 1; d <= DELAY_MAX; d++) begin
          sure  = stable[d][odd] && noise[d-1][odd][q] == '0 && words[d][odd][q] == words[d-1][odd][q];
          maybe = stable[d][odd] && noise[d-1][odd][q] != '0
                  && ((words[d][odd][q] ^ words[d-1][odd][q]) & ~noise[d-1][odd][q]) == '0;
          if (sure && current_low == 0) start_low = d;
          if ((sure || maybe) && current_high == 0) start_high = d;
          current_low  = sure ? current_low + 1 : 0;
          current_high = sure || maybe ? current_high + 1 : 0;
          if (current_low > best_low) begin
            best_low       = current_low;
            best_start_low = start_low;
          end
          if (current_high > best_high) begin
            best_high       = current_high;
            best_start_high = start_high;
          end
        end
        if (best_low < run_low) run_low = best_low;
        if (best_high > run_high) run_high = best_high;
        if (best_low > 0) choices[chosen_delay(best_start_low, best_low)] = 1'b1;
        if (best_high > 0) choices[chosen_delay(best_start_high, best_high)] = 1'b1;
      end
  endtask

  // Crossing zones of pair k between positions 1 and DELAY_MAX - 1: one
  // fewer than the error-free regions that the sweep passes through.
  task automatic zones_in_range(input int k, output int zones);
    int low;
    int high;
    int point;
    int last_low;
    int regions;
    regions  = 0;
    last_low = 1 << 30;
    for (int d = 1; d < DELAY_MAX; d++) begin
      eye_at(k, d, low, high);
      point = phase[k] - d * step;
      if (point >= low && point <= high && low != last_low) begin
        regions++;
        last_low = low;
      end
    end
    zones = regions - 1;
  endtask

  // CHANNEL
  logic [132:0]     word_next;
  logic [PAIRS-1:0] limit_next;

  task automatic advance_pair(input int k);
    logic [27:0] stream;
    logic [6:0]  fresh;
    logic [6:0]  fresh_noise;
    logic [13:0] pair_words;

    for (int i = 6; i > 0; i--) line_past[k][i] = line_past[k][i - 1];
    line_past[k][0] = line_word[7*k +: 7];

    if (slip_due[k] > 0) begin
      slip_due[k]--;
      if (slip_due[k] == 0) offset[k] = (offset[k] + 1) % 7;
    end
    if (slip[k]) slip_due[k] = SLIP_LATENCY;

    if (delay_load[k]) delay[k] = 0;
    else if (delay_move[k] && !delay_direction[k] && delay[k] < DELAY_MAX) delay[k]++;
    else if (delay_move[k] && delay_direction[k] && delay[k] > 0) delay[k]--;

    stream = {line_past[k][skew[k]], line_past[k][skew[k] + 1], line_past[k][skew[k] + 2],
              line_past[k][skew[k] + 3]};
    sample_word(k, delay[k], stream, parity, fresh, fresh_noise);
    for (int j = 0; j < 7; j++)
      if (fresh_noise[j] || stuck[k] == 2) fresh[j] = 1'($urandom());
    if (stuck[k] == 0 || stuck[k] == 1) fresh = {7{stuck[k] == 1}};

    pair_words = {fresh, samples[k]};
    samples[k] = fresh;
    if (slip_due[k] > 0) word_next[7*k +: 7] = 7'($urandom());
    else word_next[7*k +: 7] = pair_words[7 - offset[k] +: 7];
    limit_next[k] = delay[k] >= DELAY_MAX;
  endtask

  always @(posedge clk) begin
    parity = !parity;
    for (int k = 0; k < pair_count; k++) advance_pair(k);
    word_rx     <= word_next;
    delay_limit <= limit_next;
  end

endmodule
