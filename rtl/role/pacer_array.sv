// Stream pacers, their per-client choosers and the pacer register window.
module pacer_array
  import lane_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                       clk_lane,
  input  logic                       rst,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic                       reg_err,
  output logic [31:0]                reg_rdata,

  input  logic [47:0]                time_count,

  output logic [slots_of(VARIANT)-1:0]                 choice_valid,
  output logic [slots_of(VARIANT)-1:0][INDEX_BITS-1:0] choice_stream,
  input  logic [1:0]                                   take_valid,
  input  logic [1:0][6:0]                              take_client,
  input  logic [1:0][INDEX_BITS-1:0]                   take_stream
);

  localparam int CLIENTS    = slots_of(VARIANT);
  localparam int STREAMS    = streams_of(VARIANT);
  localparam int GROUP      = 8;                           // streams per group below stream 160
  localparam int GROUPS     = BASE_STREAMS / GROUP;
  localparam int SPAN    = 4;                              // groups per span of the take check and load copies
  localparam int SPANS   = (GROUPS + SPAN - 1) / SPAN;

  if (STREAMS > 256 || CLIENTS > 128) begin : g_size_check
    $error("stream numbers must fit 8 bits and client numbers 7 bits");
  end

  // A ninth stream joins the group of its client's first stream.
  function automatic int group_of(input int stream);
    return stream_of(VARIANT, client_of_stream(VARIANT, stream), 0) / GROUP;
  endfunction

  for (genvar s = BASE_STREAMS; s < STREAMS; s++) begin : g_ninth_check
    if (group_of(s) != s - BASE_STREAMS) begin : g_bad
      $error("the take check expects stream 160 + g in group g");
    end
  end

  localparam logic [15:0] ADDR_SHADOW_N     = 16'hF000;
  localparam logic [15:0] ADDR_SHADOW_D     = 16'hF004;
  localparam logic [15:0] ADDR_COMMIT       = 16'hF008;
  localparam logic [15:0] ADDR_RUN          = 16'hF00C;
  localparam logic [15:0] ADDR_RUN_START_LO = 16'hF010;
  localparam logic [15:0] ADDR_RUN_START_HI = 16'hF014;
  localparam logic [15:0] ADDR_RUN_STOP_LO  = 16'hF018;
  localparam logic [15:0] ADDR_RUN_STOP_HI  = 16'hF01C;
  localparam logic [15:0] ADDR_GLOBAL       = 16'hF020;

  // RESET COPIES
  // The register window has its own copy, every group of eight streams
  // another for its chooser and take logic, and every stream one inside, so
  // no reset net reaches across the array after a flop.
  logic              rst_control;
  logic [GROUPS-1:0] rst_group;

  (* keep *) always_ff @(posedge clk_lane or posedge rst)
    if (rst) rst_control <= 1'b1;
    else     rst_control <= 1'b0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_reset
    (* keep *) always_ff @(posedge clk_lane or posedge rst)
      if (rst) rst_group[g] <= 1'b1;
      else     rst_group[g] <= 1'b0;
  end

  // REQUEST CAPTURE
  typedef enum logic [2:0] {IDLE, FLAGS, DECODE, HOLD, ACT, SETTLE, DIVIDE} state_t;

  state_t      state;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;

  always_ff @(posedge clk_lane)
    if (state == IDLE && reg_req) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end

  // ADDRESS FLAGS
  // The request is decoded into registered flags in FLAGS, so DECODE and the
  // read multiplexer start from flops. The shadows change only in DECODE and
  // a commit reaches DECODE at least three cycles later, so the refusal test
  // can be registered as well.
  logic        hit_shadow_n;
  logic        hit_shadow_d;
  logic        hit_commit;
  logic        hit_run;
  logic        hit_start_low;
  logic        hit_start_high;
  logic        hit_stop_low;
  logic        hit_stop_high;
  logic        hit_global;
  logic        in_window;
  logic        stream_ok;
  logic        stream_clear;
  logic        commit_ok;
  logic        refused;
  logic        run_write_start;
  logic        run_write_stop;
  logic [7:0]  read_local;            // shadow N and D, RUN, run times, GLOBAL_STATUS
  logic [2:0]  read_stream;           // STATUS, RATE_N, RATE_D
  logic [7:0]  target;                // stream the request names
  logic [31:0] shadow_n;
  logic [31:0] shadow_d;

  always_ff @(posedge clk_lane) begin
    hit_shadow_n    <= req_addr == ADDR_SHADOW_N;
    hit_shadow_d    <= req_addr == ADDR_SHADOW_D;
    hit_commit      <= req_addr == ADDR_COMMIT;
    hit_run         <= req_addr == ADDR_RUN;
    hit_start_low   <= req_addr == ADDR_RUN_START_LO;
    hit_start_high  <= req_addr == ADDR_RUN_START_HI;
    hit_stop_low    <= req_addr == ADDR_RUN_STOP_LO;
    hit_stop_high   <= req_addr == ADDR_RUN_STOP_HI;
    hit_global      <= req_addr == ADDR_GLOBAL;
    in_window       <= req_addr < 16'hF000 && req_addr[1:0] == 2'd0;
    stream_ok       <= req_addr[15:4] < 12'(STREAMS);
    stream_clear    <= req_addr < 16'hF000 && req_addr[1:0] == 2'd0 && req_addr[15:4] < 12'(STREAMS)
                       && req_write && req_addr[3:2] == 2'd0;
    commit_ok       <= req_wdata[7:0] < 8'(STREAMS);
    refused         <= shadow_d == 32'd0 || shadow_n >= shadow_d;
    run_write_start <= req_addr == ADDR_RUN && req_write && req_wdata[0];
    run_write_stop  <= req_addr == ADDR_RUN && req_write && !req_wdata[0];
    read_local      <= {8{!req_write}} & {req_addr == ADDR_GLOBAL, req_addr == ADDR_RUN_STOP_HI,
                                          req_addr == ADDR_RUN_STOP_LO, req_addr == ADDR_RUN_START_HI,
                                          req_addr == ADDR_RUN_START_LO, req_addr == ADDR_RUN,
                                          req_addr == ADDR_SHADOW_D, req_addr == ADDR_SHADOW_N};
    read_stream     <= {req_addr[3:2] == 2'd3, req_addr[3:2] == 2'd2, req_addr[3:2] == 2'd0};
    target          <= req_addr == ADDR_COMMIT ? req_wdata[7:0] : req_addr[11:4];
  end

  // STREAM SELECT
  // Every group registers its own match of the upper target bits, a copy of
  // the lower three and a match of its ninth stream, so each select flop is
  // one LUT from a group copy.
  logic [GROUPS-1:0]      target_in_group;
  logic [GROUPS-1:0][2:0] target_low_group;
  logic [GROUPS-1:0]      target_ninth_group;
  logic [STREAMS-1:0]     select;

  for (genvar g = 0; g < GROUPS; g++) begin : g_target
    (* keep *) always_ff @(posedge clk_lane) begin
      target_in_group[g]    <= target[7:3] == 5'(g);
      target_low_group[g]   <= target[2:0];
      target_ninth_group[g] <= target == 8'(BASE_STREAMS + g);
    end
  end

  always_ff @(posedge clk_lane)
    for (int s = 0; s < STREAMS; s++)
      if (s < BASE_STREAMS)
        select[s] <= target_in_group[s / GROUP] && target_low_group[s / GROUP] == 3'(s % GROUP);
      else
        select[s] <= target_ninth_group[group_of(s)];

  // CONTROL
  logic        do_commit;             // divider busy for a commit
  logic        refusing;
  logic        read_period;
  logic        divide_start;
  logic        divide_done;
  logic [15:0] divide_period;
  logic [31:0] divide_dividend;
  logic [31:0] divide_divisor;
  logic [2:0]  settle;
  logic        settle_last;
  logic        run;
  logic        take_error;
  logic [47:0] run_start_time;
  logic [47:0] run_stop_time;
  logic [15:0] run_start_high;
  logic [15:0] run_stop_high;
  logic [63:0] rate_read;
  logic [19:0] status_read;

  // Single-cycle actions are decoded here and registered once beside the
  // control. Every group then takes its own copy of the registered pulse, so
  // the wire across the array starts and ends at a flop. A stream acts two
  // cycles after the decode, which HOLD covers before ACT raises reg_ack.
  logic clear_next;
  logic refuse_next;
  logic run_start_next;
  logic run_stop_next;
  logic apply_next;
  logic clear_pulse;
  logic refuse_pulse;
  logic run_start_pulse;
  logic run_stop_pulse;
  logic apply_pulse;

  always_comb begin
    clear_next     = state == DECODE && stream_clear;
    refuse_next    = state == DECODE && hit_commit && req_write && commit_ok && refused;
    run_start_next = state == DECODE && run_write_start && !run;
    run_stop_next  = state == DECODE && run_write_stop && run;
    apply_next     = state == DIVIDE && divide_done && do_commit;
  end

  always_ff @(posedge clk_lane)
    if (rst_control) begin
      clear_pulse     <= 1'b0;
      refuse_pulse    <= 1'b0;
      run_start_pulse <= 1'b0;
      run_stop_pulse  <= 1'b0;
      apply_pulse     <= 1'b0;
    end else begin
      clear_pulse     <= clear_next;
      refuse_pulse    <= refuse_next;
      run_start_pulse <= run_start_next;
      run_stop_pulse  <= run_stop_next;
      apply_pulse     <= apply_next;
    end

  // READ DATA
  // Every source is gated by a registered flag, so reg_rdata is an AND-OR of
  // flops. It is zero in every cycle without a read answer.
  logic        answer_local;
  logic        answer_stream;
  logic        answer_period;
  logic [31:0] local_word;
  logic [31:0] stream_word;
  logic [31:0] period_word;

  always_comb begin
    local_word = ({32{read_local[0]}} & shadow_n)
               | ({32{read_local[1]}} & shadow_d)
               | ({32{read_local[2]}} & {31'd0, run})
               | ({32{read_local[3]}} & run_start_time[31:0])
               | ({32{read_local[4]}} & {16'd0, run_start_high})
               | ({32{read_local[5]}} & run_stop_time[31:0])
               | ({32{read_local[6]}} & {16'd0, run_stop_high})
               | ({32{read_local[7]}} & {31'd0, take_error});

    stream_word = ({32{read_stream[0]}} & {13'd0, status_read[18:0]})
                | ({32{read_stream[1] && status_read[19]}} & rate_read[31:0])
                | ({32{read_stream[2] && status_read[19]}} & rate_read[63:32]);

    period_word = status_read[19] ? {16'd0, divide_period} : 32'd0;

    answer_local  = state == DECODE;
    answer_stream = settle_last && !read_period;
    answer_period = state == DIVIDE && divide_done && !do_commit;
  end

  always_ff @(posedge clk_lane)
    if (rst_control)
      reg_rdata <= '0;
    else
      reg_rdata <= ({32{answer_local}} & local_word)
                 | ({32{answer_stream}} & stream_word)
                 | ({32{answer_period}} & period_word);

  // REQUEST STATES
  always_ff @(posedge clk_lane)
    if (rst_control) begin
      state          <= IDLE;
      reg_ack        <= 1'b0;
      reg_err        <= 1'b0;
      shadow_n       <= '0;
      shadow_d       <= '0;
      do_commit      <= 1'b0;
      refusing       <= 1'b0;
      read_period    <= 1'b0;
      divide_start   <= 1'b0;
      settle         <= '0;
      settle_last    <= 1'b0;
      run_start_high <= '0;
      run_stop_high  <= '0;
    end else begin
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
      divide_start <= 1'b0;
      settle_last  <= state == SETTLE && settle == 3'd1;

      case (state)
        IDLE:
          if (reg_req)
            state <= FLAGS;

        FLAGS:
          state <= DECODE;

        // Registers outside the stream array answer at once. Stream actions
        // wait in HOLD until the group copies have acted.
        DECODE: begin
          reg_ack <= 1'b1;
          state   <= IDLE;
          if (in_window) begin
            if (!stream_ok || (req_write && req_addr[3:2] != 2'd0))
              reg_err <= 1'b1;
            else if (req_write) begin
              reg_ack <= 1'b0;
              state   <= HOLD;
            end else begin
              reg_ack     <= 1'b0;
              read_period <= req_addr[3:2] == 2'd1;
              settle      <= 3'd4;
              state       <= SETTLE;
            end
          end else if (hit_shadow_n) begin
            if (req_write) shadow_n <= req_wdata;
          end else if (hit_shadow_d) begin
            if (req_write) shadow_d <= req_wdata;
          end else if (hit_commit) begin
            if (!req_write || !commit_ok)
              reg_err <= 1'b1;
            else begin
              reg_ack <= 1'b0;
              if (refused) begin
                refusing <= 1'b1;
                state    <= HOLD;
              end else begin
                do_commit    <= 1'b1;
                divide_start <= 1'b1;
                state        <= DIVIDE;
              end
            end
          end else if (hit_run) begin
            if (req_write) begin
              reg_ack <= 1'b0;
              state   <= HOLD;
            end
          end else if (hit_start_low) begin
            if (req_write) reg_err <= 1'b1;
            else run_start_high <= run_start_time[47:32];
          end else if (hit_stop_low) begin
            if (req_write) reg_err <= 1'b1;
            else run_stop_high <= run_stop_time[47:32];
          end else if (hit_start_high || hit_stop_high) begin
            if (req_write) reg_err <= 1'b1;
          end else if (!hit_global)
            reg_err <= 1'b1;
        end

        HOLD:
          state <= ACT;

        ACT: begin
          reg_ack  <= 1'b1;
          reg_err  <= refusing;
          refusing <= 1'b0;
          state    <= IDLE;
        end

        // The stream select settles two cycles after DECODE and the status
        // OR tree takes three more.
        SETTLE:
          if (settle != 3'd0)
            settle <= settle - 3'd1;
          else if (read_period) begin
            read_period  <= 1'b0;
            divide_start <= 1'b1;
            state        <= DIVIDE;
          end else begin
            reg_ack <= 1'b1;
            state   <= IDLE;
          end

        DIVIDE:
          if (divide_done) begin
            if (do_commit) begin
              do_commit <= 1'b0;
              state     <= HOLD;
            end else begin
              reg_ack <= 1'b1;
              state   <= IDLE;
            end
          end

        default:
          state <= IDLE;
      endcase
    end

  // RATE DIVISION
  assign divide_dividend = do_commit ? shadow_d : rate_read[63:32];
  assign divide_divisor  = do_commit ? shadow_n : rate_read[31:0];

  pacer_divider u_divider (
    .clk_lane,
    .rst      (rst_control),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .period   (divide_period)
  );

  // RATE COPY
  // Readback of N and D comes from block RAM written at every commit, so the
  // live per-stream registers need no read multiplexer.
  logic [63:0] rate_copy [256];
  logic [63:0] rate_word;

  always_ff @(posedge clk_lane) begin
    if (apply_pulse)
      rate_copy[target] <= {shadow_d, shadow_n};
    rate_word <= rate_copy[target];
  end

  // A fabric register takes the block RAM clock-to-out (about 4 ns) off the
  // read multiplexer. It settles two cycles after the target, well inside
  // the wait in SETTLE.
  always_ff @(posedge clk_lane)
    rate_read <= rate_word;

  // RUN CONTROL
  // The run times are taken in the cycle of reg_ack, two cycles after the
  // registered pulse.
  logic [1:0] run_first;
  logic [1:0] run_last;

  always_ff @(posedge clk_lane)
    if (rst_control) begin
      run            <= 1'b0;
      run_first      <= '0;
      run_last       <= '0;
      run_start_time <= '0;
      run_stop_time  <= '0;
    end else begin
      run_first <= {run_first[0], run_start_pulse};
      run_last  <= {run_last[0], run_stop_pulse};
      if (run_start_pulse)
        run <= 1'b1;
      else if (run_stop_pulse)
        run <= 1'b0;
      if (run_first[1])
        run_start_time <= time_count;
      if (run_last[1])
        run_stop_time <= time_count;
    end

  // TAKES
  // A take names its stream, because a builder samples the offer a few
  // cycles before it takes and the offer can move to another stream in
  // between. The take lands if the client still offers a stream and the
  // named stream holds a credit. Any other take, including one for a client
  // number past the last client, is ignored and flagged.
  //
  // The builders sit across the die, so every group of streams registers
  // the takes before any compare, and every stream registers the compare
  // before the landing. A take lands two cycles after the builder raises
  // it, and the chooser's hold-off counts from the landing.
  logic [GROUPS-1:0][1:0]      take_valid_group;
  logic [GROUPS-1:0][1:0][6:0] take_client_group;
  logic [GROUPS-1:0][1:0][INDEX_BITS-1:0] take_stream_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_take_input
    (* keep *) always_ff @(posedge clk_lane)
      if (rst_group[g])
        take_valid_group[g] <= '0;
      else
        take_valid_group[g] <= take_valid;

    (* keep *) always_ff @(posedge clk_lane) begin
      take_client_group[g] <= take_client;
      take_stream_group[g] <= take_stream;
    end
  end

  logic [1:0][STREAMS-1:0]  take_named;
  logic [STREAMS-1:0]       holding;
  logic [1:0][STREAMS-1:0]  take_lands;
  logic [1:0][STREAMS-1:0]  take_landed;
  logic [CLIENTS-1:0]       take_held;
  logic [CLIENTS-1:0]       take_hit;
  logic [STREAMS-1:0]       take;

  always_ff @(posedge clk_lane)
    for (int s = 0; s < STREAMS; s++)
      for (int p = 0; p < 2; p++)
        if (rst_group[group_of(s)])
          take_named[p][s] <= 1'b0;
        else
          take_named[p][s] <= take_valid_group[group_of(s)][p]
                           && take_client_group[group_of(s)][p] == 7'(client_of_stream(VARIANT, s))
                           && take_stream_group[group_of(s)][p] == INDEX_BITS'(index_of_stream(VARIANT, s));

  always_comb
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < STREAMS; s++)
        take_lands[p][s] = take_named[p][s] && holding[s] && choice_valid[client_of_stream(VARIANT, s)];

  // The offer gates the hit last, so the loop from choice_valid back to
  // itself passes a single LUT before the chooser.
  always_comb
    for (int c = 0; c < CLIENTS; c++) begin
      take_held[c] = 1'b0;
      for (int k = 0; k < streams_in_client(VARIANT, c); k++)
        take_held[c] |= (take_named[0][stream_of(VARIANT, c, k)] || take_named[1][stream_of(VARIANT, c, k)])
                        && holding[stream_of(VARIANT, c, k)];
      take_hit[c] = take_held[c] && choice_valid[c];
    end

  always_ff @(posedge clk_lane)
    for (int s = 0; s < STREAMS; s++)
      if (rst_group[group_of(s)])
        for (int p = 0; p < 2; p++)
          take_landed[p][s] <= 1'b0;
      else
        for (int p = 0; p < 2; p++)
          take_landed[p][s] <= take_lands[p][s];

  assign take = take_landed[0] | take_landed[1];

  // TAKE CHECK
  // Landings are reduced through registered ORs per group and per span of
  // four groups, so no path reaches across the array in one cycle. The
  // take itself is delayed to match.
  logic [1:0][GROUPS-1:0] group_landed;
  logic [1:0][SPANS-1:0]  span_landed;
  logic [4:0][1:0]        take_asked;     // input, compare, landing, group and span stages

  always_ff @(posedge clk_lane)
    for (int g = 0; g < GROUPS; g++)
      if (rst_group[g])
        for (int p = 0; p < 2; p++)
          group_landed[p][g] <= 1'b0;
      else
        for (int p = 0; p < 2; p++) begin
          group_landed[p][g] <= 1'b0;
          for (int s = g * GROUP; s < (g + 1) * GROUP; s++)
            if (take_landed[p][s])
              group_landed[p][g] <= 1'b1;
          if (BASE_STREAMS + g < STREAMS && take_landed[p][(BASE_STREAMS + g) % STREAMS])
            group_landed[p][g] <= 1'b1;
        end

  always_ff @(posedge clk_lane)
    if (rst_control) begin
      span_landed <= '0;
      take_asked  <= '0;
    end else begin
      span_landed <= '0;
      for (int p = 0; p < 2; p++)
        for (int g = 0; g < GROUPS; g++)
          if (group_landed[p][g])
            span_landed[p][g / SPAN] <= 1'b1;
      take_asked <= {take_asked[3:0], take_valid};
    end

  // A take error in the cycle of a clear is kept, so the clear loses.
  always_ff @(posedge clk_lane)
    if (rst_control)
      take_error <= 1'b0;
    else if ((take_asked[4][0] && span_landed[0] == '0) || (take_asked[4][1] && span_landed[1] == '0))
      take_error <= 1'b1;
    else if (state == DECODE && req_write && hit_global)
      take_error <= 1'b0;

  // COMMIT AND RUN COPIES
  // The shadows and the commit word are steady for the whole divide, so
  // registered copies are ready long before a commit lands. Every span of
  // groups takes a copy of the wide words, every group then takes its own
  // from its span, and the single-cycle actions are copied per group, so no
  // wire runs from one flop to streams across the whole die.
  logic [31:0]             load_m;
  logic                    shadow_nonzero;
  logic                    load_active;
  logic [GROUPS-1:0]       load_active_group;
  logic [GROUPS-1:0]       load_enable_group;
  logic [GROUPS-1:0]       apply_group;
  logic [GROUPS-1:0]       clear_group;
  logic [GROUPS-1:0]       refuse_group;
  logic [GROUPS-1:0]       run_start_group;
  logic [GROUPS-1:0]       run_stop_group;
  logic [GROUPS-1:0]       run_group;

  always_ff @(posedge clk_lane) begin
    load_m         <= shadow_n - shadow_d;
    shadow_nonzero <= shadow_n != 32'd0;
    load_active    <= req_wdata[8] && shadow_nonzero;
  end

  // The divider's period is valid from its done cycle, two cycles before a
  // stream loads it, so it passes through the span and group copies in time.
  // The testbench checks every copy against its source whenever a group
  // applies a commit.
  logic [SPANS-1:0][31:0]  load_n_span;
  logic [SPANS-1:0][31:0]  load_m_span;
  logic [SPANS-1:0][15:0]  period_span;
  logic [SPANS-1:0]        load_active_span;
  logic [SPANS-1:0]        load_enable_span;
  logic [GROUPS-1:0][31:0] load_n_group;
  logic [GROUPS-1:0][31:0] load_m_group;
  logic [GROUPS-1:0][15:0] period_group;

  for (genvar p = 0; p < SPANS; p++) begin : g_load_span
    (* keep *) always_ff @(posedge clk_lane) begin
      load_n_span[p]      <= shadow_n;
      load_m_span[p]      <= load_m;
      period_span[p]      <= divide_period;
      load_active_span[p] <= load_active;
      load_enable_span[p] <= req_wdata[8];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_control
    (* keep *) always_ff @(posedge clk_lane) begin
      load_active_group[g] <= load_active_span[g / SPAN];
      load_enable_group[g] <= load_enable_span[g / SPAN];
      load_n_group[g]      <= load_n_span[g / SPAN];
      load_m_group[g]      <= load_m_span[g / SPAN];
      period_group[g]      <= period_span[g / SPAN];
    end

    (* keep *) always_ff @(posedge clk_lane)
      if (rst_group[g]) begin
        apply_group[g]     <= 1'b0;
        clear_group[g]     <= 1'b0;
        refuse_group[g]    <= 1'b0;
        run_start_group[g] <= 1'b0;
        run_stop_group[g]  <= 1'b0;
        run_group[g]       <= 1'b0;
      end else begin
        apply_group[g]     <= apply_pulse;
        clear_group[g]     <= clear_pulse;
        refuse_group[g]    <= refuse_pulse;
        run_start_group[g] <= run_start_pulse;
        run_stop_group[g]  <= run_stop_pulse;
        if (run_start_group[g])
          run_group[g] <= 1'b1;
        else if (run_stop_group[g])
          run_group[g] <= 1'b0;
      end
  end

  // STREAMS
  logic [STREAMS-1:0][15:0] deadline;
  logic [STREAMS-1:0][19:0] status;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam int G = group_of(s);

    pacer_stream u_stream (
      .clk_lane,
      .rst,
      .run_next    (run_start_group[G] || (run_group[G] && !run_stop_group[G])),
      .run_restart (run_start_group[G]),
      .load        (apply_group[G] && select[s]),
      .load_n      (load_n_group[G]),
      .load_m      (load_m_group[G]),
      .load_period (period_group[G]),
      .load_enable (load_enable_group[G]),
      .load_active (load_active_group[G]),
      .refuse      (refuse_group[G] && select[s]),
      .clear       (clear_group[G] && select[s]),
      .take        (take[s]),
      .holding     (holding[s]),
      .deadline    (deadline[s]),
      .status      (status[s])
    );
  end

  // CHOOSERS
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    localparam int COUNT = streams_in_client(VARIANT, c);

    logic [COUNT-1:0]       member_holding;
    logic [COUNT-1:0][15:0] member_deadline;

    for (genvar k = 0; k < COUNT; k++) begin : g_member
      assign member_holding[k]  = holding[stream_of(VARIANT, c, k)];
      assign member_deadline[k] = deadline[stream_of(VARIANT, c, k)];
    end

    pacer_chooser #(.PER_CLIENT(COUNT)) u_chooser (
      .clk_lane,
      .rst           (rst_group[group_of(stream_of(VARIANT, c, 0))]),
      .holding       (member_holding),
      .deadline      (member_deadline),
      .take          (take_hit[c]),
      .choice_valid  (choice_valid[c]),
      .choice_stream (choice_stream[c])
    );
  end

  // STATUS READBACK
  // The selected stream's word is gated into a registered OR per client, and
  // a second registered OR across clients follows. A register per stream
  // held in reset cost 20 flops and a reset group of its own per stream,
  // which the placer could not legalise at 176 streams (runs/placement_176.md).
  // The word then passes one more register, so a read samples the stream in
  // the same cycle before reg_ack as with the register per stream.
  logic [CLIENTS-1:0][19:0] client_any;
  logic [CLIENTS-1:0][19:0] client_status;
  logic [19:0]              status_any;
  logic [19:0]              status_early;

  always_comb begin
    client_any = '0;
    for (int s = 0; s < STREAMS; s++)
      client_any[client_of_stream(VARIANT, s)] = client_any[client_of_stream(VARIANT, s)]
                                               | ({20{select[s]}} & status[s]);
    status_any = '0;
    for (int c = 0; c < CLIENTS; c++)
      status_any = status_any | client_status[c];
  end

  always_ff @(posedge clk_lane) begin
    client_status <= client_any;
    status_early  <= status_any;
    status_read   <= status_early;
  end

endmodule
