// Counter rows in block RAM, updated by one read-modify-write pipeline shared by every source.
module stats_store #(
  parameter int STREAMS = 160,
  parameter int CLIENTS = 20
) (
  input  logic             clk,
  input  logic [4:0]       rst,           // stages 0 to 2, stream clears, stream flushes, client clears, later stages

  // Host: latch or clear one row
  input  logic             host_valid,
  input  logic             host_clear,
  input  logic [8:0]       host_row,
  output logic             host_ready,
  output logic             host_done,     // row counters below are valid
  output logic [7:0][63:0] host_counters,

  // Receive events
  input  logic             event_valid,
  // Kind and id are used only as the decoded row below.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_pkg::rx_event_t event_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]       event_row,
  input  logic             event_drop,    // no such stream or client, or an unknown kind
  output logic             event_ready,

  // Packet starts
  input  logic             start_valid,
  input  logic [7:0]       start_stream,
  input  logic             start_drop,
  output logic             start_ready,

  input  logic             flush_all,
  input  logic             clear_all
);

  localparam int CLIENT_BITS = $clog2(CLIENTS);

  typedef enum logic [2:0] {
    OP_START,
    OP_PACKET,
    OP_CLIENT,
    OP_LATCH,
    OP_CLEAR,
    OP_DROP     // event for no row, taken from the FIFO and discarded
  } op_kind_t;

  typedef struct packed {
    logic [6:0]       depth;
    logic [63:0]      window;
    logic [31:0]      expected;
    logic [7:0][63:0] counter;
  } row_t;

  typedef struct packed {
    logic        valid;
    op_kind_t    kind;
    logic [8:0]  row;
    logic [31:0] a;
    logic [31:0] b;
    logic        fcs_ok;
  } op_t;

  typedef struct packed {
    logic       valid;
    op_kind_t   kind;
    logic [8:0] row;
  } tag_t;

  // COUNTER INDICES
  localparam int TX_PACKETS    = 0;
  localparam int RX_PACKETS    = 1;
  localparam int RX_LOST       = 2;
  localparam int RX_LATE       = 3;
  localparam int RX_DUPLICATE  = 4;
  localparam int RX_FCS_ERRORS = 5;
  localparam int LATENCY_SUM   = 6;
  localparam int LATENCY_RANGE = 7;
  localparam int FOREIGN       = 0;
  localparam int HEADER        = 1;
  localparam int ORDER         = 2;
  localparam int FCS           = 3;

  // SOURCE SELECTION
  // The host goes first so that its acknowledge stays within the bus limit,
  // then receive events, which cannot be held back, then packet starts.
  // Events and starts arrive with their row and drop flag already decoded.
  op_t candidate;

  always_comb begin
    candidate = '0;
    candidate.valid = 1'b1;
    if (host_valid) begin
      if (host_clear) candidate.kind = OP_CLEAR;
      else candidate.kind = OP_LATCH;
      candidate.row = host_row;
    end else if (event_valid) begin
      candidate.a      = event_data.a;
      candidate.b      = event_data.b;
      candidate.fcs_ok = event_data.fcs_ok;
      candidate.row    = event_row;
      if (event_drop) candidate.kind = OP_DROP;
      else if (event_row[8]) candidate.kind = OP_CLIENT;
      else candidate.kind = OP_PACKET;
    end else if (start_valid) begin
      candidate.row = 9'(start_stream);
      if (start_drop) candidate.kind = OP_DROP;
      else candidate.kind = OP_START;
    end else begin
      candidate.valid = 1'b0;
    end
  end

  // HAZARD
  // An operation is issued a cycle before its row is read, in stage 0, and
  // the row is written back in the cycle after stage 6. A new operation
  // therefore waits while its row is in stages 0 to 6. Each source is
  // checked on its own row, so the source choice is not on the compare path.
  op_t s0;
  op_t s1;
  op_t s2;
  op_t s3;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t s4;  // only the latency is read from its operands
  /* verilator lint_on UNUSEDSIGNAL */
  tag_t s5;
  tag_t s6;
  logic [2:0] busy;  // host, event, start
  logic issue;

  function automatic logic holds(input logic valid, input op_kind_t kind, input logic [8:0] row,
                                 input logic [8:0] wanted);
    return valid && kind != OP_DROP && row == wanted;
  endfunction

  logic [2:0][8:0] wanted_row;

  assign wanted_row = {9'(start_stream), event_row, host_row};

  for (genvar i = 0; i < 3; i++) begin : hazard
    assign busy[i] = holds(s0.valid, s0.kind, s0.row, wanted_row[i])
                  || holds(s1.valid, s1.kind, s1.row, wanted_row[i])
                  || holds(s2.valid, s2.kind, s2.row, wanted_row[i])
                  || holds(s3.valid, s3.kind, s3.row, wanted_row[i])
                  || holds(s4.valid, s4.kind, s4.row, wanted_row[i])
                  || holds(s5.valid, s5.kind, s5.row, wanted_row[i])
                  || holds(s6.valid, s6.kind, s6.row, wanted_row[i]);
  end

  assign host_ready  = host_valid && !busy[0];
  assign event_ready = !host_valid && event_valid && (event_drop || !busy[1]);
  assign start_ready = !host_valid && !event_valid && start_valid && (start_drop || !busy[2]);
  assign issue       = host_ready || event_ready || start_ready;

  // PENDING CLEARS AND FLUSHES
  // Clear all and flush mark every row and take one cycle. The first
  // operation on a marked row then applies the mark before its own update.
  // Marks are looked up and taken in stage 1, off the issue path, which is
  // safe because no other operation on that row can be in stage 1 as well.
  // The marks are set two cycles late to match, so an operation issued in
  // the cycle of the request still goes before it.
  //
  // The row reaches stage 1 as two one-hot codes decoded from a stage 0 copy
  // of the row kept for this lookup alone, one for its low four bits and one
  // for its group of 16 rows, so the copy can be placed next to the marks
  // however far they are from the issue logic. The lookup is then an AND-OR
  // over the marks of each group, reduced in stage 1 to three parts and
  // finished in stage 2, so no 160-way multiplexer sits between the stage 1
  // row and a register.
  localparam int STREAM_GROUPS = (STREAMS + 15) / 16;
  localparam int CLIENT_GROUPS = (CLIENTS + 15) / 16;
  localparam int GROUPS        = STREAM_GROUPS + CLIENT_GROUPS;
  localparam int PARTS         = 3;
  localparam int PART          = (GROUPS + PARTS - 1) / PARTS;

  logic [STREAMS-1:0]          stream_clear;
  logic [CLIENTS-1:0]          client_clear;
  logic [STREAMS-1:0]          stream_flush;
  logic                        clear_requested;
  logic                        flush_requested;
  logic                        set_clear;
  logic                        set_flush;
  logic [8:0]                  mark_row;          // stage 0 row for the lookup
  logic [15:0]                 s1_low;            // one-hot low bits of the stage 1 row
  logic [STREAM_GROUPS-1:0]    s1_stream_group;   // one-hot group, stream rows only
  logic [CLIENT_GROUPS-1:0]    s1_client_group;   // one-hot group, client rows only
  logic [STREAMS-1:0]          s1_stream_row;
  logic [CLIENTS-1:0]          s1_client_row;
  logic                        s1_clearing;       // stage 1 holds a row clear
  logic                        s1_take;           // stage 1 takes the marks of its row
  logic [16*STREAM_GROUPS-1:0] stream_clear_all;  // marks padded to whole groups
  logic [16*STREAM_GROUPS-1:0] stream_flush_all;
  logic [16*CLIENT_GROUPS-1:0] client_clear_all;
  logic [GROUPS-1:0]           clear_found;       // by group
  logic [GROUPS-1:0]           flush_found;
  logic [PARTS-1:0]            s1_clear;
  logic [PARTS-1:0]            s1_flush;

  (* keep *) always_ff @(posedge clk) mark_row <= candidate.row;

  always_ff @(posedge clk) begin
    s1_low          <= 16'(1) << mark_row[3:0];
    s1_stream_group <= mark_row[8] ? '0 : STREAM_GROUPS'(1) << mark_row[7:4];
    s1_client_group <= mark_row[8] ? CLIENT_GROUPS'(1) << mark_row[CLIENT_BITS-1:4] : '0;
    s1_clearing     <= s0.kind == OP_CLEAR;
  end

  always_comb begin
    for (int i = 0; i < STREAMS; i++) s1_stream_row[i] = s1_low[i % 16] && s1_stream_group[i / 16];
    for (int i = 0; i < CLIENTS; i++) s1_client_row[i] = s1_low[i % 16] && s1_client_group[i / 16];
  end

  assign s1_take          = s1.valid && s1.kind != OP_DROP;
  assign stream_clear_all = (16*STREAM_GROUPS)'(stream_clear);
  assign stream_flush_all = (16*STREAM_GROUPS)'(stream_flush);
  assign client_clear_all = (16*CLIENT_GROUPS)'(client_clear);

  always_comb begin
    for (int g = 0; g < STREAM_GROUPS; g++) begin
      clear_found[g] = s1_stream_group[g] && |(stream_clear_all[16*g +: 16] & s1_low);
      flush_found[g] = s1_stream_group[g] && |(stream_flush_all[16*g +: 16] & s1_low);
    end
    for (int g = 0; g < CLIENT_GROUPS; g++) begin
      clear_found[STREAM_GROUPS + g] = s1_client_group[g] && |(client_clear_all[16*g +: 16] & s1_low);
      flush_found[STREAM_GROUPS + g] = 1'b0;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : lookup
    localparam int LOW  = part * PART;
    localparam int SIZE = LOW + PART > GROUPS ? GROUPS - LOW : PART;

    if (part == 0) begin : with_kind
      assign s1_clear[part] = s1_clearing || |clear_found[LOW +: SIZE];
    end else begin : marks_only
      assign s1_clear[part] = |clear_found[LOW +: SIZE];
    end

    assign s1_flush[part] = |flush_found[LOW +: SIZE];
  end

  always_ff @(posedge clk or posedge rst[1])
    if (rst[1]) stream_clear <= '1;  // memory contents are not reset
    else stream_clear <= set_clear ? '1 : stream_clear & ~(s1_take ? s1_stream_row : '0);

  always_ff @(posedge clk or posedge rst[2])
    if (rst[2]) stream_flush <= '0;
    else stream_flush <= set_flush ? '1 : stream_flush & ~(s1_take ? s1_stream_row : '0);

  always_ff @(posedge clk or posedge rst[3])
    if (rst[3]) begin
      clear_requested <= 1'b0;
      flush_requested <= 1'b0;
      set_clear       <= 1'b0;
      set_flush       <= 1'b0;
      client_clear    <= '1;
    end else begin
      clear_requested <= clear_all;
      flush_requested <= flush_all;
      set_clear       <= clear_requested;
      set_flush       <= flush_requested;
      client_clear    <= set_clear ? '1 : client_clear & ~(s1_take ? s1_client_row : '0);
    end

  // MEMORY
  // The row is kept in slices of three DP16KD, each with its own read
  // address, write address and write enable flops, so that every block RAM
  // pin is driven by one wire from a flop that can be placed near it. The
  // flops are kept apart from each other and from stage 0 for that reason.
  // A row is never read in the cycle it is written, so synthesis need not
  // build read-first logic around the block RAM.
  localparam int ROW_BITS   = $bits(row_t);
  localparam int SLICE_BITS = 108;  // 512 x 36 per DP16KD
  localparam int SLICES     = (ROW_BITS + SLICE_BITS - 1) / SLICE_BITS;

  row_t                read_row;
  row_t                write_row;
  row_t                written_row;
  logic [ROW_BITS-1:0] read_bits;

  for (genvar g = 0; g < SLICES; g++) begin : slice
    localparam int LOW   = g * SLICE_BITS;
    localparam int WIDTH = g == SLICES - 1 ? ROW_BITS - LOW : SLICE_BITS;

    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] rows [512];
    logic [WIDTH-1:0] data;
    logic [8:0]       read_address;
    logic [8:0]       write_address;
    logic             write_enable;

    (* keep *) always_ff @(posedge clk) begin
      read_address  <= candidate.row;
      write_address <= s6.row;
    end

    (* keep *) always_ff @(posedge clk or posedge rst[4])
      if (rst[4]) write_enable <= 1'b0;
      else write_enable <= s6.valid && s6.kind != OP_DROP;

    always_ff @(posedge clk) begin
      if (write_enable) rows[write_address] <= written_row[LOW +: WIDTH];
      data <= rows[read_address];
    end

    assign read_bits[LOW +: WIDTH] = data;
  end

  assign read_row = read_bits;

  // PIPELINE CONTROL
  // Only the valid flag of stage 0 waits for the issue decision, so that the
  // decision drives one flop rather than the whole operation. Every later use
  // of an operation's fields is qualified by its valid flag.
  always_ff @(posedge clk or posedge rst[0])
    if (rst[0]) begin
      s0 <= '0;
      s1 <= '0;
      s2 <= '0;
    end else begin
      s0       <= candidate;
      s0.valid <= issue;
      s1       <= s0;
      s2       <= s1;
    end

  always_ff @(posedge clk or posedge rst[4])
    if (rst[4]) begin
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
      s6 <= '0;
    end else begin
      s3 <= s2;
      s4 <= s3;
      s5 <= {s4.valid, s4.kind, s4.row};
      s6 <= s5;
    end

  // STAGE 1: TAKE THE ROW
  // The pending clear is looked up here but applied at the stage 3
  // registers, from one registered copy per counter, one for the sequence
  // fields and one for the sequence check, so that the lookup does not drive
  // the whole row and no copy drives more than about 200 flops. Each copy
  // keeps the three parts of the lookup and ORs them where it is used.
  row_t                   s2_row;
  row_t                   s2_taken;
  logic [PARTS-1:0]       s2_flush_part;
  logic                   s2_flush;
  logic [9:0][PARTS-1:0]  s2_clear_part;
  logic [9:0]             s2_clear;

  always_ff @(posedge clk) begin
    s2_row        <= read_row;
    s2_flush_part <= s1_flush;
  end

  assign s2_flush = |s2_flush_part;

  for (genvar k = 0; k < 10; k++) begin : clear_copy
    (* keep *) always_ff @(posedge clk) s2_clear_part[k] <= s1_clear;

    assign s2_clear[k] = |s2_clear_part[k];
  end

  logic [7:0][63:0] taken_counter;

  for (genvar k = 0; k < 8; k++) begin : clear_counter
    assign taken_counter[k] = s2_clear[k] ? '0 : s2_row.counter[k];
  end

  assign s2_taken = s2_clear[8] ? {7'd0, 64'd0, 32'd0, taken_counter}
                                : {s2_row.depth, s2_row.window, s2_row.expected, taken_counter};

  // STAGES 2 TO 5: SEQUENCE WINDOW
  logic        late;
  logic        duplicate;
  logic [31:0] skipped;
  logic [6:0]  lost;
  logic [31:0] next_expected;
  logic [63:0] next_window;
  logic [6:0]  next_depth;

  stats_sequence sequence_check (
    .clk,
    .check   (s2.kind == OP_PACKET && s2.fcs_ok),
    .flush   (s2_flush),
    .clear   (s2_clear[9]),
    .expected(s2_row.expected),
    .window  (s2_row.window),
    .depth   (s2_row.depth),
    .number  (s2.a),
    .late,
    .duplicate,
    .skipped,
    .lost,
    .next_expected,
    .next_window,
    .next_depth
  );

  row_t s3_row;
  row_t s4_row;
  logic s4_started;

  always_ff @(posedge clk) begin
    s3_row     <= s2_taken;
    s4_row     <= s3_row;
    s4_started <= s3_row.depth != '0;
  end

  // STAGE 3: INCREMENTS
  // The increments are chosen a stage early, so that the operation kind does
  // not fan out to every adder. Only the sequence results join in stage 4.
  logic [LATENCY_RANGE-1:0][31:0] chosen;
  logic                           received;

  always_ff @(posedge clk) begin
    chosen   <= '0;
    received <= s3.kind == OP_PACKET && s3.fcs_ok;
    case (s3.kind)
      OP_START:  chosen[TX_PACKETS] <= 32'd1;
      OP_PACKET: begin
        chosen[RX_PACKETS]    <= 32'(s3.fcs_ok);
        chosen[RX_FCS_ERRORS] <= 32'(!s3.fcs_ok);
        chosen[LATENCY_SUM]   <= s3.fcs_ok ? s3.b : '0;
      end
      OP_CLIENT: begin
        chosen[FOREIGN] <= 32'(s3.b[31:16]);
        chosen[HEADER]  <= 32'(s3.a[31:16]);
        chosen[ORDER]   <= 32'(s3.a[15:0]);
        chosen[FCS]     <= 32'(s3.b[15:0]);
      end
      default: ;
    endcase
  end

  // STAGE 4: COUNTERS
  // Client counters 2 and 3 share the adders of RX_LOST and RX_LATE. The
  // sequence results are zero for anything but a received packet, so an OR
  // takes the place of a select.
  logic [LATENCY_RANGE-1:0][31:0] increment;
  logic [31:0]      minimum;
  logic [31:0]      maximum;

  always_comb begin
    increment               = chosen;
    increment[RX_LOST]      = chosen[RX_LOST] | skipped;
    increment[RX_LATE]      = chosen[RX_LATE] | 32'(late);
    increment[RX_DUPLICATE] = 32'(duplicate);
  end

  assign minimum = s4_row.counter[LATENCY_RANGE][31:0];
  assign maximum = s4_row.counter[LATENCY_RANGE][63:32];

  logic [7:0][63:0] counted;

  for (genvar k = 0; k < LATENCY_RANGE; k++) begin : count
    assign counted[k] = s4_row.counter[k] + 64'(increment[k]);
  end

  logic [31:0] next_minimum;
  logic [31:0] next_maximum;

  assign next_minimum = received && (!s4_started || s4.b < minimum) ? s4.b : minimum;
  assign next_maximum = received && (!s4_started || s4.b > maximum) ? s4.b : maximum;
  assign counted[LATENCY_RANGE] = {next_maximum, next_minimum};

  row_t s5_row;

  always_ff @(posedge clk) begin
    s5_row         <= s4_row;
    s5_row.counter <= counted;
  end

  // STAGE 6: LOST NUMBERS AND THE NEW WINDOW
  row_t s6_row;

  always_ff @(posedge clk) begin
    s6_row <= s5_row;
  end

  always_comb begin
    write_row = s6_row;
    write_row.counter[RX_LOST] = s6_row.counter[RX_LOST] + 64'(lost);
    if (s6.row[8] == 1'b0 && s6.kind != OP_CLEAR) begin
      write_row.expected = next_expected;
      write_row.window   = next_window;
      write_row.depth    = next_depth;
    end
  end

  always_ff @(posedge clk) written_row <= write_row;

  // HOST RESULT
  always_ff @(posedge clk or posedge rst[4])
    if (rst[4]) host_done <= 1'b0;
    else host_done <= s6.valid && (s6.kind == OP_LATCH || s6.kind == OP_CLEAR);

  assign host_counters = written_row.counter;

endmodule
