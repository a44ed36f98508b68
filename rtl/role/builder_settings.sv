// Stream lengths, header templates and sequence numbers behind the two packet builders.
module builder_settings
  import lane_pkg::*;
#(
  parameter int  VARIANT      = 0,
  localparam int ADDRESS_BITS = $clog2(streams_of(VARIANT) * (template_bytes_of(VARIANT) / 8 + 1))
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_err,

  input  logic [1:0][ADDRESS_BITS-1:0] read_address,    // template or settings word
  output logic [1:0][63:0]    read_data,       // one cycle later

  input  logic [1:0]          start,
  input  logic [1:0][7:0]     start_stream,
  input  logic [1:0][7:0]     next_start_stream,  // start_stream a cycle ahead
  input  logic [1:0][1:0]     start_adjust,    // ADJUST_*
  output logic [1:0][31:0]    start_sequence,  // two cycles later
  output logic [1:0]          start_allowed
);

  localparam int STREAMS        = streams_of(VARIANT);
  localparam int TEMPLATE_BYTES = template_bytes_of(VARIANT);
  localparam int TEMPLATE_WORDS = TEMPLATE_BYTES / 8;
  localparam int SETTINGS_BASE  = STREAMS * TEMPLATE_WORDS;
  localparam int WORDS          = SETTINGS_BASE + STREAMS;

  localparam logic [1:0] ADJUST_SKIP   = 2'd1;
  localparam logic [1:0] ADJUST_REPEAT = 2'd2;

  // HOST DECODE
  localparam logic [2:0] OP_ERROR        = 3'd0;
  localparam logic [2:0] OP_MEMORY_WRITE = 3'd1;
  localparam logic [2:0] OP_MEMORY_READ  = 3'd2;
  localparam logic [2:0] OP_SEQ_WRITE    = 3'd3;
  localparam logic [2:0] OP_SEQ_READ     = 3'd4;
  localparam logic [2:0] OP_SETTINGS     = 3'd5;  // LENGTH or HEADER_LENGTH write

  localparam logic [1:0] FIELD_LENGTH   = 2'd0;
  localparam logic [1:0] FIELD_HEADER   = 2'd1;
  localparam logic [1:0] FIELD_SEQ      = 2'd2;
  localparam logic [1:0] FIELD_TEMPLATE = 2'd3;

  // The request is registered once more here, so its decode starts at local
  // flops and a SEQ access is known a cycle before it takes a sequence port.
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk or posedge rst)
    if (rst) request_valid <= 1'b0;
    else request_valid <= reg_req;

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  logic [14:0] template_offset;
  logic [10:0] stream_index;
  logic [1:0]  field;
  logic        stream_legal;
  logic        template_legal;
  logic        value_legal;

  assign template_offset = request_addr[14:0];
  assign stream_index    = request_addr[14:4];
  assign field           = request_addr[15] ? FIELD_TEMPLATE : request_addr[3:2];
  assign stream_legal    = stream_index < 11'(STREAMS) && request_addr[3:2] != 2'd3;
  assign template_legal  = template_offset < 15'(STREAMS * TEMPLATE_BYTES);

  always_comb
    case (field)
      FIELD_LENGTH: value_legal = request_wdata >= 32'd64 && request_wdata <= 32'd9216;
      FIELD_HEADER: value_legal = request_wdata <= 32'(TEMPLATE_BYTES);
      default:      value_legal = 1'b1;
    endcase

  logic [2:0]  next_kind;

  always_comb
    if (request_addr[1:0] != 2'b00 || (request_addr[15] ? !template_legal : !stream_legal)
        || (request_write && !value_legal))
      next_kind = OP_ERROR;
    else if (field == FIELD_SEQ)
      next_kind = request_write ? OP_SEQ_WRITE : OP_SEQ_READ;
    else if (field != FIELD_TEMPLATE && request_write)
      next_kind = OP_SETTINGS;
    else
      next_kind = request_write ? OP_MEMORY_WRITE : OP_MEMORY_READ;

  // A SEQ access is flagged in its own register, which takes the second
  // builder's sequence port and start without a decode in between.
  logic        sequence_next;
  logic        sequence_access;

  // Every value is legal for SEQ, so the check skips the write data.
  assign sequence_next = request_valid && request_addr[1:0] == 2'b00 && !request_addr[15] && stream_legal
                         && field == FIELD_SEQ;

  always_ff @(posedge clk or posedge rst)
    if (rst) sequence_access <= 1'b0;
    else sequence_access <= sequence_next;

  logic        op_valid;
  logic [2:0]  op_kind;
  logic [1:0]  op_field;
  logic        op_high;      // template word in the upper half
  logic [ADDRESS_BITS-1:0] op_address;
  logic [3:0]  op_lanes;
  logic [63:0] op_data;
  logic [7:0]  op_stream;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      op_valid   <= 1'b0;
      op_kind    <= OP_ERROR;
      op_field   <= FIELD_LENGTH;
      op_high    <= 1'b0;
      op_address <= '0;
      op_lanes   <= '0;
      op_data    <= '0;
      op_stream  <= '0;
    end else begin
      op_valid <= request_valid;
      if (request_valid) begin
        op_field  <= field;
        op_high   <= template_offset[2];
        op_stream <= stream_index[7:0];
        op_data   <= {request_wdata, request_wdata};
        if (field == FIELD_TEMPLATE) begin
          op_address <= ADDRESS_BITS'(template_offset >> 3);
          op_lanes   <= template_offset[2] ? 4'b1100 : 4'b0011;
        end else begin
          op_address <= ADDRESS_BITS'(SETTINGS_BASE + 32'(stream_index));
          op_lanes   <= field == FIELD_LENGTH ? 4'b0001 : 4'b0010;
          if (field != FIELD_SEQ) op_data <= {32'h0, request_wdata[15:0], request_wdata[15:0]};
        end
        op_kind <= next_kind;
      end
    end

  // A LENGTH or HEADER_LENGTH write reads the settings word first and is
  // refused if the pair would break H <= L - 22, so the builders take the word
  // as it is. Builders read the settings word in the cycle before they decide
  // to start, so the write blocks the starts that may have read the word while
  // the host port wrote it.
  logic [63:0] host_read_memory;   // settings or template word at the host port
  logic [63:0] host_read_data;     // and registered
  logic       host_write;
  logic       settings_write;
  logic       settings_written;
  logic       host_sequence_request;  // a SEQ write one cycle on
  logic       settings_consistent;
  logic       response_valid;
  logic [2:0] response_kind;
  logic       reply_valid;
  logic [2:0] reply_kind;
  logic       reply_consistent;

  always_comb
    if (op_field == FIELD_LENGTH)
      settings_consistent = op_data[13:0] >= 14'(host_read_data[23:16]) + 14'd22;
    else
      settings_consistent = 14'(op_data[23:16]) + 14'd22 <= host_read_data[13:0];

  assign settings_write  = reply_valid && reply_kind == OP_SETTINGS && reply_consistent;
  assign host_write      = (op_valid && op_kind == OP_MEMORY_WRITE) || settings_write;
  assign start_allowed   = {!(settings_written || sequence_access || host_sequence_request),
                            !(settings_written || host_sequence_request)};

  always_ff @(posedge clk or posedge rst)
    if (rst) settings_written <= 1'b0;
    else settings_written <= settings_write;

  // TEMPLATE AND SETTINGS MEMORY
  // One copy per builder, four 16-bit lanes each. Port A is the host's, port B
  // the builder's, and the words of stream settings follow the templates.
  // A builder read of the word the host writes in the same cycle is undefined,
  // which no_rw_check tells synthesis; without it each lane is duplicated.
  // The configuration loads L = 64 and H = 0 into every settings word, so the
  // words are legal before the host writes them; a reset does not clear them.
  for (genvar copy = 0; copy < 2; copy++) begin : copy_memory
    for (genvar lane = 0; lane < 4; lane++) begin : lane_memory
      (* ram_style = "block", no_rw_check *) logic [15:0] memory [WORDS];

      initial
        for (int w = 0; w < WORDS; w++) memory[w] = lane == 0 && w >= SETTINGS_BASE ? 16'd64 : 16'd0;

      always_ff @(posedge clk) begin
        if (host_write && op_lanes[lane]) memory[op_address] <= op_data[16*lane +: 16];
        read_data[copy][16*lane +: 16] <= memory[read_address[copy]];
      end

      if (copy == 0) begin : host_port
        always_ff @(posedge clk) host_read_memory[16*lane +: 16] <= memory[op_address];
      end
    end
  end

  // SEQUENCE NUMBERS
  // A start reads its number in its decide cycle x, registers it at x + 1 and
  // writes the next number at x + 2, so the adders sit between registers. A
  // host write goes through write port 1 at h + 2. The second builder starts
  // nothing at h, whose ports the host uses, and neither builder starts at
  // h + 1, whose read would miss the host's write.
  logic [1:0]            sequence_write_enable;
  logic [1:0][7:0]       sequence_write_stream;
  logic [1:0][31:0]      sequence_write_data;
  logic [1:0][7:0]       sequence_read_stream;
  logic [1:0][31:0]      sequence_read_data;

  logic [1:0]            started;
  logic [1:0][7:0]       started_stream;
  logic [1:0][1:0]       started_adjust;
  logic [1:0][1:0]       held_adjust;
  logic [1:0][31:0]      held_sequence;

  logic                  host_sequence_write;
  logic [31:0]           host_sequence_data;

  // The write ports' enables and addresses are registers, and only the data
  // is chosen in the write cycle, so the table's write decode and forwarding
  // compares start at flops.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started               <= '0;
      host_sequence_request <= 1'b0;
      host_sequence_write   <= 1'b0;
      sequence_write_enable <= '0;
    end else begin
      started               <= start & start_allowed;
      host_sequence_request <= op_valid && op_kind == OP_SEQ_WRITE;
      host_sequence_write   <= host_sequence_request;
      sequence_write_enable <= {started[1] || host_sequence_request, started[0]};
    end

  always_ff @(posedge clk) begin
    held_sequence            <= sequence_read_data;
    host_sequence_data       <= op_data[31:0];
    sequence_write_stream[0] <= started_stream[0];
    sequence_write_stream[1] <= host_sequence_request ? op_stream : started_stream[1];
  end

  // The builders hold the same stream numbers in their own pipelines, and
  // synthesis merged those flops with these, which put the sequence table's
  // write address in a builder. Loading only at a start keeps them apart.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (start[p]) begin
        started_stream[p] <= start_stream[p];
        started_adjust[p] <= start_adjust[p];
      end
    held_adjust <= started_adjust;
  end

  // The read addresses are registered here from the builders' fetch stage, a
  // cycle ahead, because the builders' own copies sit too far away to drive
  // the live-value select. A SEQ access takes port 1 in the next cycle. The
  // reset only keeps synthesis from merging port 0 with a builder's
  // decide_choice_number, which has the same input.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) sequence_read_stream <= '0;
    else begin
      sequence_read_stream[0] <= next_start_stream[0];
      sequence_read_stream[1] <= sequence_next ? stream_index[7:0] : next_start_stream[1];
    end

  always_comb
    for (int p = 0; p < 2; p++) begin
      case (held_adjust[p])
        ADJUST_SKIP: begin
          start_sequence[p]      = held_sequence[p] + 32'd1;
          sequence_write_data[p] = held_sequence[p] + 32'd2;
        end
        ADJUST_REPEAT: begin
          start_sequence[p]      = held_sequence[p] - 32'd1;
          sequence_write_data[p] = held_sequence[p];
        end
        default: begin
          start_sequence[p]      = held_sequence[p];
          sequence_write_data[p] = held_sequence[p] + 32'd1;
        end
      endcase
      if (p == 1 && host_sequence_write) sequence_write_data[p] = host_sequence_data;
    end

  // Write port 1 wins a same-address write, so the host's number survives a
  // start of that stream by the first builder in the same cycle.
  lvt_ram #(.DEPTH(STREAMS), .WIDTH(32), .STYLE("block")) sequences (
    .clk,
    .write_enable (sequence_write_enable),
    .write_address(sequence_write_stream),
    .write_data   (sequence_write_data),
    .read_address (sequence_read_stream),
    .read_data    (sequence_read_data)
  );

  // HOST RESPONSE
  // The block RAM words are registered as they are read, the settings check
  // and the read data are registered a cycle later, and the answer and any
  // settings write follow a cycle after that.
  logic        host_read_valid;
  logic [2:0]  host_read_kind;
  logic [1:0]  host_read_field;
  logic        host_read_high;
  logic [31:0] host_read_sequence;
  logic [1:0]  response_field;
  logic        response_high;
  logic [31:0] reply_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_read_valid <= 1'b0;
      host_read_kind  <= OP_ERROR;
      host_read_field <= FIELD_LENGTH;
      host_read_high  <= 1'b0;
      response_valid  <= 1'b0;
      response_kind   <= OP_ERROR;
      response_field  <= FIELD_LENGTH;
      response_high   <= 1'b0;
      reply_valid     <= 1'b0;
      reply_kind      <= OP_ERROR;
    end else begin
      host_read_valid <= op_valid;
      host_read_kind  <= op_kind;
      host_read_field <= op_field;
      host_read_high  <= op_high;
      response_valid  <= host_read_valid;
      response_kind   <= host_read_kind;
      response_field  <= host_read_field;
      response_high   <= host_read_high;
      reply_valid     <= response_valid;
      reply_kind      <= response_kind;
    end

  always_ff @(posedge clk) begin
    host_read_data     <= host_read_memory;
    host_read_sequence <= sequence_read_data[1];
  end

  always_ff @(posedge clk) begin
    reply_consistent <= settings_consistent;
    reply_data       <= '0;
    case (response_kind)
      OP_SEQ_READ: reply_data <= host_read_sequence;
      OP_MEMORY_READ:
        case (response_field)
          FIELD_LENGTH: reply_data <= {18'h0, host_read_data[13:0]};
          FIELD_HEADER: reply_data <= {24'h0, host_read_data[23:16]};
          default:      reply_data <= response_high ? host_read_data[63:32] : host_read_data[31:0];
        endcase
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reply_valid;
      reg_err   <= reply_valid && (reply_kind == OP_ERROR || (reply_kind == OP_SETTINGS && !reply_consistent));
      reg_rdata <= reply_valid ? reply_data : 32'h0;
    end

endmodule
