// Sequence window of one stream, updated by one packet over four pipeline stages.
module stats_sequence (
  input  logic        clk,

  // Stage 2: stored state and the received number
  input  logic        check,        // packet with a good FCS and a valid signature
  input  logic        flush,        // count every missing number before the packet
  input  logic        clear,        // the row is cleared, so its stored state reads as zero
  input  logic [31:0] expected,
  input  logic [63:0] window,       // bit i: number expected - 1 - i has arrived
  input  logic [6:0]  depth,        // numbers tracked in the window, 0 before the first packet
  input  logic [31:0] number,

  // Stage 4
  output logic        late,
  output logic        duplicate,
  output logic [31:0] skipped,      // numbers that passed the window unseen in one step

  // Stage 6
  output logic [6:0]  lost,         // missing numbers that left the window
  output logic [31:0] next_expected,
  output logic [63:0] next_window,
  output logic [6:0]  next_depth
);

  // STAGE 2: CLASSIFY
  logic [31:0] difference;
  logic [31:0] advance;
  logic [31:0] behind;
  logic        first;
  logic [6:0]  kept_depth;
  logic [63:0] kept_window;
  logic [63:0] tracked;
  logic [63:0] flush_missing;

  assign difference = number - expected;
  assign advance    = difference + 1'b1;
  assign behind     = ~difference;  // expected - 1 - number
  assign first      = depth == '0;

  // A flush keeps only the newest number, which has always arrived.
  assign kept_depth  = flush && !first ? 7'd1 : depth;
  assign kept_window = flush ? 64'd1 : window;

  assign tracked = ~({64{1'b1}} << depth);

  assign flush_missing = flush ? ~window & tracked : '0;

  logic        s3_check;
  logic        s3_first;
  logic        s3_ahead;       // in order, with or without a gap
  logic        s3_within;      // behind, and inside the tracked window
  logic [5:0]  s3_offset;      // position of a number behind
  logic [6:0]  s3_step;        // advance limited to 64
  logic [31:0] s3_skipped;
  logic [31:0] s3_number;
  logic [31:0] s3_expected;
  logic [63:0] s3_window;
  logic [6:0]  s3_depth;
  logic [63:0] s3_flush_missing;

  // A cleared row is applied here at the register inputs rather than at the
  // cone inputs. Each value is what the cone gives for E = 0, an empty
  // window and depth 0.
  always_ff @(posedge clk) begin
    s3_check         <= check;
    s3_first         <= first || clear;
    s3_ahead         <= clear ? !number[31] : !difference[31];
    s3_within        <= !clear && difference[31] && behind < 32'(kept_depth);
    s3_offset        <= clear ? ~number[5:0] : behind[5:0];
    s3_step          <= first || clear ? 7'd64 : advance > 32'd64 ? 7'd64 : advance[6:0];
    s3_skipped       <= !first && !clear && advance > 32'd64 ? advance - 32'd64 : '0;
    s3_number        <= number;
    s3_expected      <= clear ? '0 : expected;
    s3_window        <= clear && !flush ? '0 : kept_window;
    s3_depth         <= clear ? '0 : kept_depth;
    s3_flush_missing <= clear ? '0 : flush_missing;
  end

  // STAGE 3: WINDOW
  logic        advancing;
  logic [63:0] kept;
  logic [63:0] leaving;
  logic [63:0] missing;
  logic [63:0] partial_window;
  logic [7:0]  grown;

  assign advancing = s3_check && (s3_ahead || s3_first);

  assign kept    = ~({64{1'b1}} << s3_depth);
  assign leaving = ~({64{1'b1}} >> s3_step);

  assign missing = s3_flush_missing | (advancing ? ~s3_window & kept & leaving : '0);
  assign grown   = 8'(s3_depth) + 8'(s3_step);

  // The shift is split over two stages, low three bits first.
  always_comb begin
    partial_window = s3_window;
    if (advancing) partial_window = s3_window << s3_step[2:0];
    else if (s3_check && s3_within) partial_window[s3_offset] = 1'b1;
  end

  logic        s4_advancing;
  logic [3:0]  s4_step_high;
  logic [63:0] s4_window;
  logic [6:0]  s4_depth;
  logic [31:0] s4_expected;
  logic [63:0] s4_missing;

  always_ff @(posedge clk) begin
    late         <= s3_check && !s3_ahead && !s3_first && !(s3_within && s3_window[s3_offset]);
    duplicate    <= s3_check && !s3_ahead && !s3_first && s3_within && s3_window[s3_offset];
    skipped      <= s3_check && s3_ahead ? s3_skipped : '0;
    s4_advancing <= advancing;
    s4_step_high <= s3_step[6:3];
    s4_window    <= partial_window;
    s4_depth     <= !advancing ? s3_depth : s3_first ? 7'd1 : grown > 8'd64 ? 7'd64 : grown[6:0];
    s4_expected  <= advancing ? s3_number + 1'b1 : s3_expected;
    s4_missing   <= missing;
  end

  // STAGE 4: FINISH THE SHIFT, COUNT BYTES
  function automatic logic [3:0] count_byte(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int i = 0; i < 4; i++) pairs[i] = 2'(bits[2 * i]) + 2'(bits[2 * i + 1]);
    for (int i = 0; i < 2; i++) quads[i] = 3'(pairs[2 * i]) + 3'(pairs[2 * i + 1]);
    return 4'(quads[0]) + 4'(quads[1]);
  endfunction

  logic [7:0][3:0] s5_byte_count;
  logic [63:0]     s5_window;
  logic [6:0]      s5_depth;
  logic [31:0]     s5_expected;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) s5_byte_count[b] <= count_byte(s4_missing[8 * b +: 8]);
    s5_window   <= s4_advancing ? (s4_window << {s4_step_high, 3'b000}) | 64'd1 : s4_window;
    s5_depth    <= s4_depth;
    s5_expected <= s4_expected;
  end

  // STAGE 5: TOTAL
  logic [3:0][4:0] pair_total;
  logic [1:0][5:0] quad_total;

  always_comb begin
    for (int i = 0; i < 4; i++) pair_total[i] = 5'(s5_byte_count[2 * i]) + 5'(s5_byte_count[2 * i + 1]);
    for (int i = 0; i < 2; i++) quad_total[i] = 6'(pair_total[2 * i]) + 6'(pair_total[2 * i + 1]);
  end

  always_ff @(posedge clk) begin
    lost          <= 7'(quad_total[0]) + 7'(quad_total[1]);
    next_window   <= s5_window;
    next_depth    <= s5_depth;
    next_expected <= s5_expected;
  end

endmodule
