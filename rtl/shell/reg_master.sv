// Register bus master that runs host commands, with the shell's own registers.
module reg_master #(
  parameter int TIMEOUT_CYCLES = 256
) (
  input  logic        clk,                 // clk_lane
  input  logic        rst,                 // shell reset
  input  logic        lane_reset,          // role held in reset
  input  logic        host_reset,          // host side of the bridge in reset

  // COMMANDS AND RESPONSES
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [77:0] command,             // {opcode, tag, count, address, write data}
  output logic        response_valid,
  input  logic        response_ready,
  output logic [39:0] response,            // {last, tag, status, data}

  // ROLE PORT
  output logic        role_req,
  output logic        role_write,
  output logic [31:0] role_addr,
  output logic [31:0] role_wdata,
  input  logic        role_ack,
  input  logic [31:0] role_rdata,
  input  logic        role_err,

  // LINK UNIT PORT
  output logic        link_req,
  output logic        link_write,
  output logic [15:0] link_addr,
  output logic [31:0] link_wdata,
  input  logic        link_ack,
  input  logic [31:0] link_rdata,
  input  logic        link_err,

  // SHELL STATE
  input  logic [31:0] build_word,
  input  logic [47:0] time_count,
  input  logic [47:0] pps_time,
  input  logic [31:0] pps_edges,
  output logic        lane_reset_request,
  output logic        rx_reset_request
);

  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_BURST = 2'd3;

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_ERROR   = 3'd1;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd2;
  localparam logic [2:0] STATUS_RESET   = 3'd3;

  localparam logic [31:0] ID_VALUE       = 32'h4446_4C45;
  localparam logic [31:0] REVISION_VALUE = 32'd2;

  localparam logic [15:0] ID             = 16'h0000;
  localparam logic [15:0] BUILD          = 16'h0004;
  localparam logic [15:0] SCRATCH        = 16'h0008;
  localparam logic [15:0] SHELL_REVISION = 16'h000C;
  localparam logic [15:0] LINK_FIRST     = 16'h0010;
  localparam logic [15:0] LINK_LAST      = 16'h00FC;
  localparam logic [15:0] TIME_LO        = 16'h0100;
  localparam logic [15:0] TIME_HI        = 16'h0104;
  localparam logic [15:0] PPS_TIME_LO    = 16'h0108;
  localparam logic [15:0] PPS_TIME_HI    = 16'h010C;
  localparam logic [15:0] PPS_SECONDS    = 16'h0110;
  localparam logic [15:0] PPS_EDGES      = 16'h0114;
  localparam logic [15:0] RESET_CONTROL  = 16'h0120;

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT,
    DATA,
    FINISH
  } state_t;

  // COMMAND
  state_t      state;
  logic [1:0]  opcode;
  logic [3:0]  tag;
  logic [7:0]  remaining;
  logic [31:0] address;
  logic [31:0] write_data;
  logic [2:0]  status;
  logic [31:0] read_data;
  logic        abandon;     // host side was reset, send nothing more
  logic        to_role;     // the access in WAIT went to the role

  logic [TIMER_BITS-1:0] timer;
  logic [TIMER_BITS-1:0] guard;
  logic                  expired;   // timer has reached the limit of the access

  assign command_ready  = state == IDLE && guard == '0 && !host_reset && !rst;
  assign response_valid = (state == DATA || state == FINISH) && !abandon;
  assign response       = {state == FINISH, tag, status, read_data};

  // ADDRESS DECODE
  // The offset compares and the local read mux are registered in DECODE, the
  // cycle after the address is loaded, so ISSUE only looks at flops.
  logic [15:0] offset;
  logic        is_write;
  logic        misaligned;
  logic        for_role;
  logic        for_link;
  logic        select_scratch;
  logic        select_pps_seconds;
  logic        select_reset_control;
  logic        select_time_lo;
  logic        select_pps_time_lo;
  logic [15:0] high_sample;       // bits 47:32 taken with the low word

  assign offset   = address[15:0];
  assign is_write = opcode == OPCODE_WRITE;

  // ROLE INPUTS
  // Every role output that shell logic reads is registered first. A role
  // output that is constant in one variant would otherwise be folded into the
  // shell's LUTs by the packer, and the shell would differ between variants.
  logic        role_ack_held;
  logic        role_err_held;
  logic [31:0] role_rdata_held;
  logic [31:0] build_held;

  // The link answer is registered the same way, because link_status sits
  // beside the receive gearing and its answer crosses the die.
  logic        link_ack_held;
  logic        link_err_held;
  logic [31:0] link_rdata_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      role_ack_held   <= 1'b0;
      role_err_held   <= 1'b0;
      role_rdata_held <= '0;
      build_held      <= '0;
      link_ack_held   <= 1'b0;
      link_err_held   <= 1'b0;
      link_rdata_held <= '0;
    end else begin
      role_ack_held   <= role_ack;
      role_err_held   <= role_err;
      role_rdata_held <= role_rdata;
      build_held      <= build_word;
      link_ack_held   <= link_ack;
      link_err_held   <= link_err;
      link_rdata_held <= link_rdata;
    end

  // SHELL REGISTERS
  logic [31:0] scratch;
  logic [31:0] pps_seconds;
  logic [15:0] time_high;
  logic [15:0] pps_time_high;
  logic        local_error_next;
  logic [31:0] local_data_next;
  logic        local_error;
  logic [31:0] local_data;

  always_comb begin
    case (offset)
      ID, BUILD, SHELL_REVISION, TIME_LO, TIME_HI, PPS_TIME_LO, PPS_TIME_HI, PPS_EDGES:
        local_error_next = is_write;
      SCRATCH, PPS_SECONDS: local_error_next = 1'b0;
      RESET_CONTROL:        local_error_next = !is_write;
      default:              local_error_next = 1'b1;
    endcase
  end

  // The read mux is indexed by offset bits 8 and 4:2 rather than by the full
  // compares, which keeps it to a few LUTs per bit. Offsets that answer an
  // error read 0.
  logic [7:0][31:0] base_words;
  logic [7:0][31:0] time_words;

  always_comb begin
    base_words    = '0;
    base_words[0] = ID_VALUE;
    base_words[1] = build_held;
    base_words[2] = scratch;
    base_words[3] = REVISION_VALUE;
    time_words    = '0;
    time_words[0] = time_count[31:0];
    time_words[1] = {16'b0, time_high};
    time_words[2] = pps_time[31:0];
    time_words[3] = {16'b0, pps_time_high};
    time_words[4] = pps_seconds;
    time_words[5] = pps_edges;

    if (local_error_next || offset[5]) local_data_next = '0;
    else if (offset[8]) local_data_next = time_words[offset[4:2]];
    else local_data_next = base_words[offset[4:2]];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      misaligned           <= 1'b0;
      for_role             <= 1'b0;
      for_link             <= 1'b0;
      local_error          <= 1'b0;
      local_data           <= '0;
      select_scratch       <= 1'b0;
      select_pps_seconds   <= 1'b0;
      select_reset_control <= 1'b0;
      select_time_lo       <= 1'b0;
      select_pps_time_lo   <= 1'b0;
      high_sample          <= '0;
    end else if (state == DECODE) begin
      misaligned           <= address[1:0] != 2'b00;
      for_role             <= address[31:16] != '0;
      for_link             <= offset >= LINK_FIRST && offset <= LINK_LAST;
      local_error          <= local_error_next;
      local_data           <= local_data_next;
      select_scratch       <= offset == SCRATCH;
      select_pps_seconds   <= offset == PPS_SECONDS;
      select_reset_control <= offset == RESET_CONTROL;
      select_time_lo       <= offset == TIME_LO;
      select_pps_time_lo   <= offset == PPS_TIME_LO;
      high_sample          <= offset == TIME_LO ? time_count[47:32] : pps_time[47:32];
    end

  // SEQUENCE
  logic [2:0]  result_status;
  logic [31:0] result_data;
  logic        result_ready;

  always_comb begin
    result_ready  = 1'b0;
    result_status = STATUS_DONE;
    result_data   = '0;
    if (state == ISSUE) begin
      if (misaligned) begin
        result_ready  = 1'b1;
        result_status = STATUS_ERROR;
      end else if (for_role && lane_reset) begin
        result_ready  = 1'b1;
        result_status = STATUS_RESET;
      end else if (!for_role && !for_link) begin
        result_ready  = 1'b1;
        result_status = local_error ? STATUS_ERROR : STATUS_DONE;
        result_data   = local_data;
      end
    end else if (state == WAIT) begin
      if (to_role && lane_reset) begin
        result_ready  = 1'b1;
        result_status = STATUS_RESET;
      end else if (to_role ? role_ack_held : link_ack_held) begin
        result_ready  = 1'b1;
        result_status = (to_role ? role_err_held : link_err_held) ? STATUS_ERROR : STATUS_DONE;
        result_data   = to_role ? role_rdata_held : link_rdata_held;
      end else if (expired) begin
        result_ready  = 1'b1;
        result_status = STATUS_TIMEOUT;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state              <= IDLE;
      opcode             <= '0;
      tag                <= '0;
      remaining          <= '0;
      address            <= '0;
      write_data         <= '0;
      status             <= STATUS_DONE;
      read_data          <= '0;
      abandon            <= 1'b0;
      to_role            <= 1'b0;
      timer              <= '0;
      expired            <= 1'b0;
      guard              <= '0;
      role_req           <= 1'b0;
      role_write         <= 1'b0;
      link_req           <= 1'b0;
      link_write         <= 1'b0;
      link_addr          <= '0;
      link_wdata         <= '0;
      scratch            <= '0;
      pps_seconds        <= '0;
      time_high          <= '0;
      pps_time_high      <= '0;
      lane_reset_request <= 1'b0;
      rx_reset_request   <= 1'b0;
    end else begin
      role_req           <= 1'b0;
      link_req           <= 1'b0;
      lane_reset_request <= 1'b0;
      rx_reset_request   <= 1'b0;

      if (guard != '0) guard <= guard - 1'b1;
      if (host_reset && state != IDLE) abandon <= 1'b1;

      unique case (state)
        IDLE:
          if (command_ready && command_valid) begin
            {opcode, tag, remaining, address, write_data} <= command;
            if (command[77:76] != OPCODE_BURST) remaining <= '0;
            abandon <= 1'b0;
            state   <= DECODE;
          end

        DECODE:
          state <= ISSUE;

        ISSUE:
          if (abandon) begin
            state <= FINISH;
          end else if (!result_ready) begin
            to_role    <= for_role;
            role_req   <= for_role;
            role_write <= is_write;
            link_req   <= !for_role;
            link_write <= is_write;
            link_addr  <= offset;
            link_wdata <= write_data;
            timer      <= '0;
            expired    <= 1'b0;
            state      <= WAIT;
          end else if (!misaligned && !for_role && !local_error) begin
            if (is_write) begin
              if (select_scratch) scratch <= write_data;
              if (select_pps_seconds) pps_seconds <= write_data;
              if (select_reset_control) begin
                rx_reset_request   <= write_data[0];
                lane_reset_request <= write_data[1];
              end
            end else begin
              if (select_time_lo) time_high <= high_sample;
              if (select_pps_time_lo) pps_time_high <= high_sample;
            end
          end

        // Acknowledges are registered on arrival, so the limit is one cycle past the time-out.
        WAIT:
          if (!result_ready) begin
            timer   <= timer + 1'b1;
            expired <= timer == TIMER_BITS'(TIMEOUT_CYCLES);
          end else if (result_status == STATUS_TIMEOUT) begin
            guard <= TIMER_BITS'(TIMEOUT_CYCLES);
          end

        DATA:
          if (response_ready || abandon) begin
            if (remaining == '0 || abandon) begin
              state <= FINISH;
            end else begin
              remaining <= remaining - 1'b1;
              address   <= address + 32'd4;
              state     <= DECODE;
            end
          end

        FINISH:
          if (response_ready || abandon) state <= IDLE;

        default: state <= IDLE;
      endcase

      // Results of ISSUE and WAIT
      if (result_ready) begin
        status    <= result_status;
        read_data <= result_data;
        if (result_status == STATUS_DONE && !is_write) state <= DATA;
        else state <= FINISH;
      end
    end

  // BUS OUTPUTS
  // role_write is a flop, loaded with role_req, so that no shell LUT drives a
  // role flop directly.
  assign role_addr  = address;
  assign role_wdata = write_data;

endmodule
