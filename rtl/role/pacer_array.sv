// Stream pacers, their per-client choosers and the pacer register window.
module pacer_array #(
  parameter int CLIENTS    = 20,
  parameter int PER_CLIENT = 8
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

  output logic [CLIENTS-1:0]         choice_valid,
  output logic [CLIENTS-1:0][2:0]    choice_stream,
  input  logic [1:0]                 take_valid,
  input  logic [1:0][6:0]            take_client,
  input  logic [1:0][2:0]            take_stream
);

  localparam int STREAMS = CLIENTS * PER_CLIENT;
  localparam int GROUP   = 8;                              // streams per group
  localparam int GROUPS  = (STREAMS + GROUP - 1) / GROUP;
  localparam int SPAN    = 4;                              // groups per span of the take check
  localparam int SPANS   = (GROUPS + SPAN - 1) / SPAN;

  if (STREAMS > 256 || CLIENTS > 128) begin : g_size_check
    $error("stream numbers must fit 8 bits and client numbers 7 bits");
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
  // The register window has its own copy and every group of eight streams
  // another, so no reset net reaches across the array.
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
  typedef enum logic [2:0] {IDLE, DECODE, ACT, SETTLE, DIVIDE} state_t;

  state_t      state;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [7:0]  target;                // stream the request names

  always_ff @(posedge clk_lane)
    if (state == IDLE && reg_req) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
      target    <= reg_addr == ADDR_COMMIT ? reg_wdata[7:0] : reg_addr[11:4];
    end

  // STREAM SELECT
  logic [STREAMS-1:0] select;

  always_ff @(posedge clk_lane)
    for (int s = 0; s < STREAMS; s++)
      select[s] <= target == 8'(s);

  // DECODE
  logic        in_window;
  logic        stream_ok;
  logic        commit_ok;
  logic        refused;
  logic [31:0] shadow_n;
  logic [31:0] shadow_d;

  assign in_window = req_addr < 16'hF000 && req_addr[1:0] == 2'd0;
  assign stream_ok = req_addr[15:4] < 12'(STREAMS);
  assign commit_ok = req_wdata[7:0] < 8'(STREAMS);
  assign refused   = shadow_d == 32'd0 || shadow_n >= shadow_d;

  // CONTROL
  logic        do_commit;             // divider busy for a commit
  logic        do_refuse;
  logic        do_run_start;
  logic        do_run_stop;
  logic        read_period;
  logic        apply;
  logic        divide_start;
  logic        divide_done;
  logic [15:0] divide_period;
  logic [31:0] divide_dividend;
  logic [31:0] divide_divisor;
  logic [1:0]  settle;
  logic        run;
  logic        take_error;
  logic [47:0] run_start_time;
  logic [47:0] run_stop_time;
  logic [15:0] run_start_high;
  logic [15:0] run_stop_high;
  logic        run_first;
  logic        run_last;
  logic [63:0] rate_read;
  logic [19:0] status_read;

  // Single-cycle actions are decoded once and registered for the control
  // and for every group of streams.
  logic clear_next;
  logic refuse_next;
  logic run_start_next;
  logic run_stop_next;
  logic apply_next;

  always_comb begin
    clear_next     = state == DECODE && in_window && stream_ok && req_write && req_addr[3:2] == 2'd0;
    refuse_next    = state == DECODE && req_addr == ADDR_COMMIT && req_write && commit_ok && refused;
    run_start_next = state == DECODE && req_addr == ADDR_RUN && req_write && req_wdata[0] && !run;
    run_stop_next  = state == DECODE && req_addr == ADDR_RUN && req_write && !req_wdata[0] && run;
    apply_next     = state == DIVIDE && divide_done && do_commit;
  end

  always_ff @(posedge clk_lane)
    if (rst_control) begin
      state          <= IDLE;
      reg_ack        <= 1'b0;
      reg_err        <= 1'b0;
      reg_rdata      <= '0;
      shadow_n       <= '0;
      shadow_d       <= '0;
      do_commit      <= 1'b0;
      do_refuse      <= 1'b0;
      do_run_start   <= 1'b0;
      do_run_stop    <= 1'b0;
      read_period    <= 1'b0;
      apply          <= 1'b0;
      divide_start   <= 1'b0;
      settle         <= '0;
      run_start_high <= '0;
      run_stop_high  <= '0;
    end else begin
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
      do_refuse    <= refuse_next;
      do_run_start <= run_start_next;
      do_run_stop  <= run_stop_next;
      apply        <= apply_next;
      divide_start <= 1'b0;

      case (state)
        IDLE:
          if (reg_req)
            state <= DECODE;

        // Registers outside the stream array answer at once. Stream actions
        // wait for ACT, where the stream select has settled.
        DECODE: begin
          reg_ack   <= 1'b1;
          reg_rdata <= '0;
          state     <= IDLE;
          if (in_window) begin
            if (!stream_ok || (req_write && req_addr[3:2] != 2'd0))
              reg_err <= 1'b1;
            else if (req_write) begin
              reg_ack <= 1'b0;
              state   <= ACT;
            end else begin
              reg_ack     <= 1'b0;
              read_period <= req_addr[3:2] == 2'd1;
              settle      <= 2'd3;
              state       <= SETTLE;
            end
          end else
            case (req_addr)
              ADDR_SHADOW_N:
                if (req_write) shadow_n <= req_wdata;
                else reg_rdata <= shadow_n;
              ADDR_SHADOW_D:
                if (req_write) shadow_d <= req_wdata;
                else reg_rdata <= shadow_d;
              ADDR_COMMIT:
                if (!req_write || !commit_ok)
                  reg_err <= 1'b1;
                else begin
                  reg_ack <= 1'b0;
                  if (refused)
                    state <= ACT;
                  else begin
                    do_commit    <= 1'b1;
                    divide_start <= 1'b1;
                    state        <= DIVIDE;
                  end
                end
              ADDR_RUN:
                if (req_write) begin
                  reg_ack <= 1'b0;
                  state   <= ACT;
                end else
                  reg_rdata <= {31'd0, run};
              ADDR_RUN_START_LO:
                if (req_write) reg_err <= 1'b1;
                else begin
                  reg_rdata      <= run_start_time[31:0];
                  run_start_high <= run_start_time[47:32];
                end
              ADDR_RUN_START_HI:
                if (req_write) reg_err <= 1'b1;
                else reg_rdata <= {16'd0, run_start_high};
              ADDR_RUN_STOP_LO:
                if (req_write) reg_err <= 1'b1;
                else begin
                  reg_rdata     <= run_stop_time[31:0];
                  run_stop_high <= run_stop_time[47:32];
                end
              ADDR_RUN_STOP_HI:
                if (req_write) reg_err <= 1'b1;
                else reg_rdata <= {16'd0, run_stop_high};
              ADDR_GLOBAL:
                if (!req_write) reg_rdata <= {31'd0, take_error};
              default:
                reg_err <= 1'b1;
            endcase
        end

        // A pulse raised before ACT acts in this cycle, so its effect is
        // seen from the cycle of reg_ack.
        ACT: begin
          reg_ack <= 1'b1;
          reg_err <= do_refuse;
          state   <= IDLE;
        end

        SETTLE:
          if (settle != 2'd0)
            settle <= settle - 2'd1;
          else if (read_period) begin
            read_period  <= 1'b0;
            divide_start <= 1'b1;
            state        <= DIVIDE;
          end else begin
            reg_ack   <= 1'b1;
            reg_rdata <= req_addr[3:2] == 2'd0 ? {13'd0, status_read[18:0]}
                       : !status_read[19]     ? 32'd0
                       : req_addr[3:2] == 2'd2 ? rate_read[31:0]
                       : rate_read[63:32];
            state     <= IDLE;
          end

        DIVIDE:
          if (divide_done) begin
            if (do_commit) begin
              do_commit <= 1'b0;
              state     <= ACT;
            end else begin
              reg_ack   <= 1'b1;
              reg_rdata <= status_read[19] ? {16'd0, divide_period} : 32'd0;
              state     <= IDLE;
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
    if (apply)
      rate_copy[target] <= {shadow_d, shadow_n};
    rate_word <= rate_copy[target];
  end

  // A fabric register takes the block RAM clock-to-out (about 4 ns) off the
  // read multiplexer. It settles three cycles after the capture, well inside
  // the wait in SETTLE.
  always_ff @(posedge clk_lane)
    rate_read <= rate_word;

  // RUN CONTROL
  always_ff @(posedge clk_lane)
    if (rst_control) begin
      run            <= 1'b0;
      run_first      <= 1'b0;
      run_last       <= 1'b0;
      run_start_time <= '0;
      run_stop_time  <= '0;
    end else begin
      run_first <= do_run_start;
      run_last  <= do_run_stop;
      if (do_run_start)
        run <= 1'b1;
      else if (do_run_stop)
        run <= 1'b0;
      if (run_first)
        run_start_time <= time_count;
      if (run_last)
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
  // the takes before any compare. A take lands one cycle after the builder
  // raises it, and the chooser's hold-off counts from the landing.
  logic [GROUPS-1:0][1:0]      take_valid_group;
  logic [GROUPS-1:0][1:0][6:0] take_client_group;
  logic [GROUPS-1:0][1:0][2:0] take_stream_group;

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

  logic [STREAMS-1:0]       holding;
  logic [1:0][CLIENTS-1:0]  take_offered;
  logic [1:0][STREAMS-1:0]  take_lands;
  logic [1:0][STREAMS-1:0]  take_landed;
  logic [CLIENTS-1:0]       take_hit;
  logic [STREAMS-1:0]       take;

  always_comb
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < CLIENTS; c++)
        take_offered[p][c] = take_valid_group[c * PER_CLIENT / GROUP][p]
                          && take_client_group[c * PER_CLIENT / GROUP][p] == 7'(c) && choice_valid[c];
      for (int s = 0; s < STREAMS; s++)
        take_lands[p][s] = take_offered[p][s / PER_CLIENT]
                        && take_stream_group[s / GROUP][p] == 3'(s % PER_CLIENT) && holding[s];
    end

  always_comb
    for (int c = 0; c < CLIENTS; c++)
      take_hit[c] = |(take_lands[0][c*PER_CLIENT +: PER_CLIENT] | take_lands[1][c*PER_CLIENT +: PER_CLIENT]);

  always_ff @(posedge clk_lane)
    for (int s = 0; s < STREAMS; s++)
      if (rst_group[s / GROUP])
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
  logic [3:0][1:0]        take_asked;     // input, landing, group and span stages

  always_ff @(posedge clk_lane)
    for (int g = 0; g < GROUPS; g++)
      if (rst_group[g])
        for (int p = 0; p < 2; p++)
          group_landed[p][g] <= 1'b0;
      else
        for (int p = 0; p < 2; p++) begin
          group_landed[p][g] <= 1'b0;
          for (int s = g * GROUP; s < (g + 1) * GROUP && s < STREAMS; s++)
            if (take_landed[p][s])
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
      take_asked <= {take_asked[2:0], take_valid};
    end

  always_ff @(posedge clk_lane)
    if (rst_control || (state == DECODE && req_write && req_addr == ADDR_GLOBAL))
      take_error <= 1'b0;
    else if ((take_asked[3][0] && span_landed[0] == '0) || (take_asked[3][1] && span_landed[1] == '0))
      take_error <= 1'b1;

  // COMMIT AND RUN COPIES
  // The shadows and the commit word are steady for the whole divide, so
  // registered copies are ready long before a commit lands. Every group
  // then takes a second copy, and the single-cycle actions, so that each
  // copy drives only its own eight streams.
  logic [31:0]             load_m;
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
    load_m      <= shadow_n - shadow_d;
    load_active <= req_wdata[8] && shadow_n != 32'd0;
  end

  // The rate words and the period are copied per group too. They are
  // steady from before the divide starts until the commit lands, and the
  // divider's period is valid from its done cycle, so a copy taken a cycle
  // earlier loads the same values, and each wide word then drives only its
  // own group instead of 160 streams across the die.
  logic [GROUPS-1:0][31:0] load_n_group;
  logic [GROUPS-1:0][31:0] load_m_group;
  logic [GROUPS-1:0][15:0] period_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_control
    (* keep *) always_ff @(posedge clk_lane) begin
      load_active_group[g] <= load_active;
      load_enable_group[g] <= req_wdata[8];
    end

    (* keep *) always_ff @(posedge clk_lane) begin
      load_n_group[g] <= shadow_n;
      load_m_group[g] <= load_m;
      period_group[g] <= divide_period;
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
        apply_group[g]     <= apply_next;
        clear_group[g]     <= clear_next;
        refuse_group[g]    <= refuse_next;
        run_start_group[g] <= run_start_next;
        run_stop_group[g]  <= run_stop_next;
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
    localparam int G = s / GROUP;

    pacer_stream u_stream (
      .clk_lane,
      .rst         (rst_group[G]),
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
    pacer_chooser #(.PER_CLIENT(PER_CLIENT)) u_chooser (
      .clk_lane,
      .rst           (rst_group[c * PER_CLIENT / GROUP]),
      .holding       (holding[c*PER_CLIENT +: PER_CLIENT]),
      .deadline      (deadline[c*PER_CLIENT +: PER_CLIENT]),
      .take          (take_hit[c]),
      .choice_valid  (choice_valid[c]),
      .choice_stream (choice_stream[c])
    );
  end

  // STATUS READBACK
  // Every stream's word is registered with the register held in reset unless
  // the stream is selected, which gates it without LUTs. Two registered OR
  // stages, per client and then across clients, follow.
  logic [STREAMS-1:0][19:0] status_gated;
  logic [CLIENTS-1:0][19:0] client_any;
  logic [CLIENTS-1:0][19:0] client_status;
  logic [19:0]              status_any;

  always_ff @(posedge clk_lane)
    for (int s = 0; s < STREAMS; s++)
      if (!select[s])
        status_gated[s] <= '0;
      else
        status_gated[s] <= status[s];

  always_comb begin
    client_any = '0;
    for (int s = 0; s < STREAMS; s++)
      client_any[s / PER_CLIENT] = client_any[s / PER_CLIENT] | status_gated[s];
    status_any = '0;
    for (int c = 0; c < CLIENTS; c++)
      status_any = status_any | client_status[c];
  end

  always_ff @(posedge clk_lane) begin
    client_status <= client_any;
    status_read   <= status_any;
  end

endmodule
