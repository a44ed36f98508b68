// Asynchronous FIFO with Gray pointers and a reset handshake between its two clocks.
module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit WRITE_STAGED = 1'b0   // registered write handshake and write_ready
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int AW = DEPTH_LOG2;

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    STOPPED = 2'd1,  // port closed, pointer kept
    CLEARED = 2'd2   // port closed, pointer at zero
  } phase_t;

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // The handshake flops have no reset. They take their power-up values from the
  // configuration and change only on a turn, so a reset of one side cannot
  // upset the other.
  logic   write_token;
  phase_t write_phase;
  logic   read_token;
  phase_t read_phase;

  logic [AW:0] write_gray;
  logic [AW:0] read_gray;

  // STORAGE
  logic [WIDTH-1:0] memory [2**AW];
  logic [AW:0]      write_pointer;
  logic             write_enable;

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_pointer[AW-1:0]] <= write_data;

  // WRITE SIDE SYNCHRONIZERS
  (* async_reg = "true" *) logic [1:0]  write_input_sync;
  (* async_reg = "true" *) logic [1:0]  write_token_sync;  // read token
  (* async_reg = "true" *) logic [AW:0] write_gray_meta;
  (* async_reg = "true" *) logic [AW:0] write_gray_seen;   // read pointer
  logic [1:0] write_stop_sync;
  logic       write_stop;

  always_ff @(posedge write_clk) begin
    // The reset input is also sampled as a level, to learn that it has ended.
    /* verilator lint_off SYNCASYNCNET */
    write_input_sync <= {write_input_sync[0], write_rst};
    /* verilator lint_on SYNCASYNCNET */
    write_token_sync <= {write_token_sync[0], read_token};
    write_stop_sync  <= {write_stop_sync[0], write_stop};
    if (write_stop) begin
      write_gray_meta <= '0;
      write_gray_seen <= '0;
    end else begin
      write_gray_meta <= read_gray;
      write_gray_seen <= write_gray_meta;
    end
  end

  // WRITE SIDE HANDSHAKE
  // The other side's phase is read only on our turn. It was written together
  // with the token, which has since passed two synchronizer flops.
  logic   write_turn;
  logic   write_decide;
  logic   write_apply;
  logic   write_clear;
  logic   write_enter;
  logic   write_leave;
  logic   write_clear_next;
  logic   write_enter_next;
  logic   write_leave_next;
  phase_t write_phase_next;

  always_comb begin
    write_clear_next = 1'b0;
    write_enter_next = 1'b0;
    write_leave_next = 1'b0;
    if (write_decide)
      case (write_phase)
        RUN:     if (read_phase == STOPPED) begin
                   write_enter_next = 1'b1;
                   write_clear_next = 1'b1;
                 end
        STOPPED: write_clear_next = read_phase != RUN;
        CLEARED: write_leave_next = read_phase != STOPPED && !write_input_sync[1];
        default: ;
      endcase

    write_phase_next = write_phase;
    if (write_clear_next) write_phase_next = CLEARED;
    else if (write_leave_next) write_phase_next = RUN;
    else if (write_phase == RUN && write_stop_sync[1]) write_phase_next = STOPPED;
  end

  // With WRITE_STAGED the decision is registered and the token, phase, stop
  // and pointer all change together one cycle later. The other side acts only
  // after our token has turned, so its phase cannot move in between, and no
  // second decision is taken while one is pending.
  if (WRITE_STAGED) begin : write_staged
    logic   write_pending;
    phase_t write_phase_staged;
    logic   write_pointer_clear;
    logic   write_stop_enter;
    logic   write_stop_leave;

    always_ff @(posedge write_clk) begin
      write_pending       <= write_decide;
      write_phase_staged  <= write_phase_next;
      write_pointer_clear <= write_clear_next;
      write_stop_enter    <= write_enter_next;
      write_stop_leave    <= write_leave_next;
    end

    initial begin
      write_pending       = 1'b0;
      write_phase_staged  = RUN;
      write_pointer_clear = 1'b0;
      write_stop_enter    = 1'b0;
      write_stop_leave    = 1'b0;
    end

    assign write_decide = write_turn && !write_pending;
    assign write_apply  = write_pending;
    assign write_clear  = write_pointer_clear;
    assign write_enter  = write_stop_enter;
    assign write_leave  = write_stop_leave;

    always_ff @(posedge write_clk)
      if (write_apply) begin
        write_token <= ~write_token;
        write_phase <= write_phase_staged;
      end
  end else begin : write_direct
    assign write_decide = write_turn;
    assign write_apply  = write_turn;
    assign write_clear  = write_clear_next;
    assign write_enter  = write_enter_next;
    assign write_leave  = write_leave_next;

    always_ff @(posedge write_clk)
      if (write_apply) begin
        write_token <= ~write_token;
        write_phase <= write_phase_next;
      end
  end

  assign write_turn = write_token == write_token_sync[1];

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) write_stop <= 1'b1;
    else if (write_enter) write_stop <= 1'b1;
    else if (write_leave) write_stop <= 1'b0;

  // WRITE POINTER
  logic [AW:0] read_seen;

  assign read_seen    = from_gray(write_gray_seen);
  assign write_enable = write_valid && write_ready;

  // The staged write_ready is a flop and one cycle old when it is used. It is
  // set only while at least two entries are free, so the one write that it
  // may still allow cannot overrun the memory. The decoded read pointer is
  // registered as well, which can only make the space look smaller.
  if (WRITE_STAGED) begin : write_space
    logic [AW:0] read_seen_held;
    logic [AW:0] level;
    logic        stop_next;

    always_ff @(posedge write_clk) read_seen_held <= read_seen;

    assign level     = write_pointer - read_seen_held;
    assign stop_next = write_enter || (write_stop && !write_leave);

    always_ff @(posedge write_clk or posedge write_rst)
      if (write_rst) write_ready <= 1'b0;
      else write_ready <= !stop_next && !level[AW] && !(&level[AW-1:0]);
  end else begin : write_space_direct
    logic full;

    assign full        = write_pointer[AW] != read_seen[AW] && write_pointer[AW-1:0] == read_seen[AW-1:0];
    assign write_ready = !write_stop && !full;
  end

  always_ff @(posedge write_clk)
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end

  // READ SIDE SYNCHRONIZERS
  (* async_reg = "true" *) logic [1:0]  read_input_sync;
  (* async_reg = "true" *) logic [1:0]  read_token_sync;  // write token
  (* async_reg = "true" *) logic [AW:0] read_gray_meta;
  (* async_reg = "true" *) logic [AW:0] read_gray_seen;   // write pointer
  logic [1:0] read_stop_sync;
  logic       read_stop;

  always_ff @(posedge read_clk) begin
    // The reset input is also sampled as a level, to learn that it has ended.
    /* verilator lint_off SYNCASYNCNET */
    read_input_sync <= {read_input_sync[0], read_rst};
    /* verilator lint_on SYNCASYNCNET */
    read_token_sync <= {read_token_sync[0], write_token};
    read_stop_sync  <= {read_stop_sync[0], read_stop};
    if (read_stop) begin
      read_gray_meta <= '0;
      read_gray_seen <= '0;
    end else begin
      read_gray_meta <= write_gray;
      read_gray_seen <= read_gray_meta;
    end
  end

  // READ SIDE HANDSHAKE
  logic read_turn;
  logic read_clear;
  logic read_enter;
  logic read_leave;

  assign read_turn = read_token != read_token_sync[1];

  always_comb begin
    read_clear = 1'b0;
    read_enter = 1'b0;
    read_leave = 1'b0;
    if (read_turn)
      case (read_phase)
        RUN:     if (write_phase == STOPPED) begin
                   read_enter = 1'b1;
                   read_clear = 1'b1;
                 end
        STOPPED: read_clear = write_phase != RUN;
        CLEARED: read_leave = write_phase != STOPPED && !read_input_sync[1];
        default: ;
      endcase
  end

  always_ff @(posedge read_clk)
    if (read_turn) begin
      read_token <= ~read_token;
      if (read_clear) read_phase <= CLEARED;
      else if (read_leave) read_phase <= RUN;
      else if (read_phase == RUN && read_stop_sync[1]) read_phase <= STOPPED;
    end

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) read_stop <= 1'b1;
    else if (read_enter) read_stop <= 1'b1;
    else if (read_leave) read_stop <= 1'b0;

  // READ POINTER AND OUTPUT REGISTER
  // The output register holds one entry beyond the memory, and the pointer
  // counts an entry as read once it is in the register.
  logic [AW:0] read_pointer;
  logic [AW:0] write_seen;
  logic        load;

  assign write_seen = from_gray(read_gray_seen);
  assign load       = !read_stop && read_pointer != write_seen && (!read_valid || read_ready);

  always_ff @(posedge read_clk)
    if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (load) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end

  always_ff @(posedge read_clk)
    if (load) read_data <= memory[read_pointer[AW-1:0]];

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) read_valid <= 1'b0;
    else if (read_stop || read_enter) read_valid <= 1'b0;
    else if (load) read_valid <= 1'b1;
    else if (read_ready) read_valid <= 1'b0;

  // POWER-UP VALUES
  initial begin
    write_token      = 1'b0;
    write_phase      = RUN;
    read_token       = 1'b0;
    read_phase       = RUN;
    write_input_sync = 2'b11;
    write_token_sync = 2'b00;
    write_stop_sync  = 2'b11;
    write_gray_meta  = '0;
    write_gray_seen  = '0;
    read_input_sync  = 2'b11;
    read_token_sync  = 2'b00;
    read_stop_sync   = 2'b11;
    read_gray_meta   = '0;
    read_gray_seen   = '0;
  end

endmodule
