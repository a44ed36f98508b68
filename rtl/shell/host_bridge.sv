// Host bridge: synchronous 245 FIFO port, command framing and the crossings to clk_lane.
module host_bridge #(
  parameter int COMMAND_DEPTH_LOG2  = 4,
  parameter int RESPONSE_DEPTH_LOG2 = 4
) (
  input  logic        usb_clk,
  input  logic        rst_host,
  input  logic        lane_reset_host,     // lane side in reset, seen on usb_clk

  // PINS
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic [7:0]  usb_data_drive,      // per bit, 1 drives usb_data
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_wr_n,
  output logic        usb_siwu_n,
  output logic        command_seen,

  // LANE SIDE
  input  logic        clk_lane,
  input  logic        rst_bus,
  output logic        command_valid,
  input  logic        command_ready,
  output logic [77:0] command,             // {opcode, tag, count, address, write data}
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [39:0] response             // {last, tag, status, data}
);

  localparam logic [7:0] COMMAND_START  = 8'hA5;
  localparam logic [7:0] RESPONSE_START = 8'h5A;
  localparam logic [7:0] OPCODE_WRITE   = 8'h01;

  localparam logic [2:0] STATUS_RESET = 3'd3;
  localparam logic [2:0] STATUS_BAD   = 3'd4;

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] result;
    result = crc ^ data;
    for (int i = 0; i < 8; i++) result = {result[6:0], 1'b0} ^ (result[7] ? 8'h07 : 8'h00);
    return result;
  endfunction

  // PIN REGISTERS
  // Inputs are sampled on the falling edge, half a cycle after the chip
  // launches them, because the clock insertion delay would break hold on the
  // rising edge. The strobes are read back by the bus logic, so each has a
  // copy in the I/O cell that drives nothing else. Both copies are kept, or
  // yosys merges them and neither can be packed. The drive enables stay in the
  // fabric, one flop per pin, because nextpnr puts an inverter in front of the
  // tristate control.
  (* syn_useioff *) logic       rxf_n_fall;
  (* syn_useioff *) logic       txe_n_fall;
  (* syn_useioff *) logic [7:0] data_in_fall;
  (* syn_useioff *) logic [7:0] data_out_q;
  (* syn_useioff *) logic       rd_n_pin;
  (* syn_useioff *) logic       oe_n_pin;
  (* syn_useioff *) logic       wr_n_pin;
  logic       rxf_n_q;
  logic       txe_n_q;
  logic [7:0] data_in_q;
  logic       rd_n_q, oe_n_q, wr_n_q;
  logic       rd_n_next, oe_n_next, wr_n_next;
  logic [7:0] drive_q;

  always_ff @(negedge usb_clk) begin
    rxf_n_fall <= usb_rxf_n;
    txe_n_fall <= usb_txe_n;
  end

  // The input and output flops of one data pin share the I/O cell's set/reset
  // line, so both take the host reset.
  always_ff @(negedge usb_clk or posedge rst_host)
    if (rst_host) data_in_fall <= '0;
    else data_in_fall <= usb_data_in;

  always_ff @(posedge usb_clk) begin
    rxf_n_q   <= rxf_n_fall;
    txe_n_q   <= txe_n_fall;
    data_in_q <= data_in_fall;
  end

  (* keep *) always_ff @(posedge usb_clk or posedge rst_host)
    if (rst_host) {rd_n_q, oe_n_q, wr_n_q} <= '1;
    else {rd_n_q, oe_n_q, wr_n_q} <= {rd_n_next, oe_n_next, wr_n_next};

  (* keep *) always_ff @(posedge usb_clk or posedge rst_host)
    if (rst_host) {rd_n_pin, oe_n_pin, wr_n_pin} <= '1;
    else {rd_n_pin, oe_n_pin, wr_n_pin} <= {rd_n_next, oe_n_next, wr_n_next};

  assign usb_rd_n       = rd_n_pin;
  assign usb_oe_n       = oe_n_pin;
  assign usb_wr_n       = wr_n_pin;
  assign usb_data_out   = data_out_q;
  assign usb_data_drive = drive_q;
  assign usb_siwu_n     = 1'b1;

  // INPUT BYTES
  // A byte is taken at an edge where both RD# and RXF# were low. It was
  // sampled on the falling edge before and reaches data_in_q on that edge.
  logic       read_strobe_last;
  logic       in_push;
  logic       in_pop;
  logic       in_valid;
  logic [7:0] in_byte;
  logic [4:0] in_count;

  assign in_push = read_strobe_last && !rxf_n_q;

  host_byte_fifo #(.DEPTH_LOG2(4)) input_bytes (
    .clk(usb_clk), .rst(rst_host),
    .push(in_push), .push_data(data_in_q),
    .pop(in_pop), .valid(in_valid), .head(in_byte), .count(in_count)
  );

  // OUTPUT BYTES
  logic       out_push;
  logic [7:0] out_push_byte;
  logic       out_pop;
  logic       out_valid;
  logic [7:0] out_byte;
  logic [3:0] out_count;

  host_byte_fifo #(.DEPTH_LOG2(3)) output_bytes (
    .clk(usb_clk), .rst(rst_host),
    .push(out_push), .push_data(out_push_byte),
    .pop(out_pop), .valid(out_valid), .head(out_byte), .count(out_count)
  );

  // BUS MODE
  // One idle cycle separates our drivers from the chip's, in both directions.
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_WRITE
  } bus_t;

  bus_t bus;
  logic framer_busy;
  logic write_check;   // the cycle after a strobe, when TXE# of that edge is known
  logic write_unsent;  // data_out_q holds a byte the chip has not taken
  logic write_wanted;
  logic read_space;
  logic write_accepted;
  logic write_new;
  logic write_retry;

  assign write_wanted = out_valid || framer_busy || write_unsent || write_check || !wr_n_q;
  assign read_space   = in_count <= 5'd12;

  assign write_accepted = write_check && !txe_n_q;
  assign write_new      = bus == BUS_WRITE && drive_q[0] && wr_n_q && !txe_n_q && out_valid
                          && (write_check ? write_accepted : !write_unsent);
  assign write_retry    = bus == BUS_WRITE && drive_q[0] && wr_n_q && !txe_n_q && !write_check
                          && write_unsent;
  assign out_pop        = write_new;

  always_comb begin
    rd_n_next = 1'b1;
    wr_n_next = 1'b1;
    oe_n_next = oe_n_q;
    unique case (bus)
      BUS_IDLE:  if (!write_wanted && read_space && !rxf_n_q) oe_n_next = 1'b0;
      BUS_READ:  if (write_wanted) oe_n_next = 1'b1;
                 else rd_n_next = !(read_space && !rxf_n_q);
      BUS_WRITE: wr_n_next = !(write_new || write_retry);
      default:   oe_n_next = 1'b1;
    endcase
  end

  always_ff @(posedge usb_clk or posedge rst_host)
    if (rst_host) begin
      bus              <= BUS_IDLE;
      data_out_q       <= '0;
      drive_q          <= '0;
      read_strobe_last <= 1'b0;
      write_check      <= 1'b0;
      write_unsent     <= 1'b0;
    end else begin
      read_strobe_last <= !rd_n_q;
      write_check      <= !wr_n_q;

      unique case (bus)
        BUS_IDLE:
          if (write_wanted) begin
            drive_q <= '1;
            bus     <= BUS_WRITE;
          end else if (!oe_n_next) begin
            bus <= BUS_READ;
          end

        BUS_READ:
          if (write_wanted) bus <= BUS_IDLE;

        BUS_WRITE: begin
          if (write_accepted) write_unsent <= 1'b0;
          if (write_new) begin
            data_out_q   <= out_byte;
            write_unsent <= 1'b1;
          end
          if (!write_wanted) begin
            drive_q <= '0;
            bus     <= BUS_IDLE;
          end
        end

        default: bus <= BUS_IDLE;
      endcase
    end

  // COMMAND PARSER
  typedef enum logic [2:0] {
    HUNT,
    FIELDS,
    DISPATCH,
    WAIT,
    RESPOND
  } step_t;

  step_t       step;
  logic [3:0]  position;       // byte index in the command
  logic [3:0]  last_position;
  logic [7:0]  crc;
  logic        crc_good;
  logic [7:0]  opcode_byte;
  logic [7:0]  host_tag;
  logic [7:0]  count;
  logic [31:0] address;
  logic [31:0] write_data;
  logic [3:0]  tag;            // our own tag, matched against lane responses
  logic [2:0]  status;
  logic [8:0]  words;          // read data words held for the response
  logic        framer_start;
  logic        framer_done;
  logic        opcode_good;

  logic        command_push;
  logic        command_space;
  logic        response_pop_valid;
  logic [39:0] response_entry;
  logic        entry_matches;

  assign in_pop       = in_valid && (step == HUNT || step == FIELDS);
  assign opcode_good  = opcode_byte == 8'h01 || opcode_byte == 8'h02 || opcode_byte == 8'h03;
  assign command_push = step == DISPATCH && crc_good && opcode_good && !lane_reset_host && command_space;
  assign entry_matches = response_pop_valid && response_entry[38:35] == tag;

  always_ff @(posedge usb_clk or posedge rst_host)
    if (rst_host) begin
      step          <= HUNT;
      position      <= '0;
      last_position <= '0;
      crc           <= '0;
      crc_good      <= 1'b0;
      opcode_byte   <= '0;
      host_tag      <= '0;
      count         <= '0;
      address       <= '0;
      write_data    <= '0;
      tag           <= '0;
      status        <= '0;
      words         <= '0;
      framer_start  <= 1'b0;
      command_seen  <= 1'b0;
    end else begin
      framer_start <= 1'b0;
      command_seen <= 1'b0;

      unique case (step)
        HUNT:
          if (in_pop && in_byte == COMMAND_START) begin
            position <= 4'd1;
            crc      <= '0;
            step     <= FIELDS;
          end

        FIELDS:
          if (in_pop) begin
            position <= position + 1'b1;
            if (position != last_position || position == 4'd1) crc <= crc8_byte(crc, in_byte);
            unique case (position)
              4'd1: begin
                opcode_byte   <= in_byte;
                last_position <= in_byte == OPCODE_WRITE ? 4'd12 : 4'd8;
              end
              4'd2: host_tag <= in_byte;
              4'd3: count <= in_byte;
              4'd4, 4'd5, 4'd6, 4'd7: address[8 * (position - 4'd4) +: 8] <= in_byte;
              default:
                if (position != last_position) write_data[8 * (position - 4'd8) +: 8] <= in_byte;
            endcase
            if (position != 4'd1 && position == last_position) begin
              crc_good     <= in_byte == crc;
              command_seen <= 1'b1;
              step         <= DISPATCH;
            end
          end

        DISPATCH: begin
          words <= '0;
          if (!crc_good || !opcode_good) begin
            status       <= STATUS_BAD;
            framer_start <= 1'b1;
            step         <= RESPOND;
          end else if (lane_reset_host) begin
            status       <= STATUS_RESET;
            framer_start <= 1'b1;
            step         <= RESPOND;
          end else if (command_push) begin
            step <= WAIT;
          end
        end

        // A lane reset is taken only if no final entry arrives in the same
        // cycle, and later entries of this tag are dropped once the tag moves on.
        // A failed access sends no data at all, so that the host can tell the
        // length of every response from its status.
        WAIT:
          if (entry_matches && response_entry[39]) begin
            status       <= response_entry[34:32];
            if (response_entry[34:32] != 3'd0) words <= '0;
            framer_start <= 1'b1;
            tag          <= tag + 1'b1;
            step         <= RESPOND;
          end else if (entry_matches) begin
            if (!words[8]) words <= words + 1'b1;
          end else if (lane_reset_host) begin
            status       <= STATUS_RESET;
            words        <= '0;
            framer_start <= 1'b1;
            tag          <= tag + 1'b1;
            step         <= RESPOND;
          end

        RESPOND:
          if (framer_done) step <= HUNT;

        default: step <= HUNT;
      endcase
    end

  // RESPONSE WORDS
  logic [31:0] word_store [256];
  logic [7:0]  word_read_address;
  logic [31:0] word_read;

  always_ff @(posedge usb_clk) begin
    if (step == WAIT && entry_matches && !response_entry[39] && !words[8])
      word_store[words[7:0]] <= response_entry[31:0];
    word_read <= word_store[word_read_address];
  end

  // FRAMER
  // Stage one picks the byte and addresses the word store, stage two forms the
  // byte, adds it to the CRC and queues it.
  typedef enum logic [1:0] {
    KIND_FIXED,
    KIND_DATA,
    KIND_CRC
  } kind_t;

  logic        framer_active;
  logic [10:0] emit_index;
  logic [10:0] emit_last;
  logic        emit;
  logic        stage_valid;
  kind_t       stage_kind;
  logic [7:0]  stage_fixed;
  logic [1:0]  stage_lane;
  logic        stage_first;
  logic [7:0]  out_crc;
  logic [10:0] data_index;

  assign data_index        = emit_index - 11'd4;
  assign word_read_address = data_index[9:2];
  assign emit              = framer_active && out_count <= 4'd5;
  assign framer_busy       = framer_start || framer_active || stage_valid;

  always_ff @(posedge usb_clk or posedge rst_host)
    if (rst_host) begin
      framer_active <= 1'b0;
      framer_done   <= 1'b0;
      emit_index    <= '0;
      emit_last     <= '0;
      stage_valid   <= 1'b0;
      stage_kind    <= KIND_FIXED;
      stage_fixed   <= '0;
      stage_lane    <= '0;
      stage_first   <= 1'b0;
      out_crc       <= '0;
    end else begin
      framer_done <= 1'b0;
      stage_valid <= emit;

      if (framer_start) begin
        framer_active <= 1'b1;
        emit_index    <= '0;
        emit_last     <= {words, 2'b00} + 11'd4;
      end else if (emit) begin
        emit_index <= emit_index + 1'b1;
        if (emit_index == emit_last) framer_active <= 1'b0;
      end

      if (emit) begin
        stage_first <= emit_index == '0;
        stage_lane  <= data_index[1:0];
        if (emit_index == emit_last) stage_kind <= KIND_CRC;
        else if (emit_index < 11'd4) stage_kind <= KIND_FIXED;
        else stage_kind <= KIND_DATA;
        unique case (emit_index[1:0])
          2'd0:    stage_fixed <= RESPONSE_START;
          2'd1:    stage_fixed <= opcode_byte;
          2'd2:    stage_fixed <= host_tag;
          default: stage_fixed <= {5'b0, status};
        endcase
      end

      if (stage_valid) begin
        if (stage_first) out_crc <= '0;
        else if (stage_kind != KIND_CRC) out_crc <= crc8_byte(out_crc, out_push_byte);
        if (stage_kind == KIND_CRC) framer_done <= 1'b1;
      end
    end

  assign out_push = stage_valid;

  always_comb
    unique case (stage_kind)
      KIND_DATA: out_push_byte = word_read[8 * stage_lane +: 8];
      KIND_CRC:  out_push_byte = out_crc;
      default:   out_push_byte = stage_fixed;
    endcase

  // CROSSINGS
  logic [77:0] command_entry;

  assign command_entry = {opcode_byte[1:0], tag, count, address, write_data};

  cdc_fifo #(.WIDTH(78), .DEPTH_LOG2(COMMAND_DEPTH_LOG2)) command_fifo (
    .write_clk   (usb_clk),
    .write_rst   (rst_host),
    .write_valid (command_push),
    .write_data  (command_entry),
    .write_ready (command_space),
    .read_clk    (clk_lane),
    .read_rst    (rst_bus),
    .read_valid  (command_valid),
    .read_data   (command),
    .read_ready  (command_ready)
  );

  // Entries are always taken, and dropped unless they answer the command in WAIT.
  cdc_fifo #(.WIDTH(40), .DEPTH_LOG2(RESPONSE_DEPTH_LOG2), .WRITE_STAGED(1'b1)) response_fifo (
    .write_clk   (clk_lane),
    .write_rst   (rst_bus),
    .write_valid (response_valid),
    .write_data  (response),
    .write_ready (response_ready),
    .read_clk    (usb_clk),
    .read_rst    (rst_host),
    .read_valid  (response_pop_valid),
    .read_data   (response_entry),
    .read_ready  (1'b1)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{data_index[10], opcode_byte[7:2]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

// Small first-word-fall-through FIFO of the bridge.
/* verilator lint_off DECLFILENAME */  // used by host_bridge alone
module host_byte_fifo #(
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                push,
  input  logic [7:0]          push_data,
  input  logic                pop,
  output logic                valid,
  output logic [7:0]          head,
  output logic [DEPTH_LOG2:0] count
);

  logic [7:0]            store [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;

  always_ff @(posedge clk)
    if (push) store[write_pointer] <= push_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= count + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
    end

  assign valid = count != '0;
  assign head  = store[read_pointer];

endmodule
/* verilator lint_on DECLFILENAME */
