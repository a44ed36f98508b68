// Rebuilds the packets of the clients at one block position and checks order, FCS and signature.
module rx_checker
  import lane_pkg::*;
#(
  parameter int  VARIANT     = 0,
  parameter int  STATE_BITS  = 274,
  localparam int SLOTS       = slots_of(VARIANT),
  localparam int CLIENT_BITS = $clog2(SLOTS)
) (
  input  logic                   clk_rx,
  input  logic                   rst_rx,

  input  logic                   block_valid,
  input  logic [CLIENT_BITS-1:0] block_client,
  input  logic [65:0]            block,
  input  logic                   block_report,
  input  logic [47:0]            time_now,

  // PER-CLIENT STATE
  output logic                   next_valid,          // write of the next cycle
  output logic [CLIENT_BITS-1:0] next_client,
  input  logic [STATE_BITS-1:0]  state_read_data,     // one cycle after block_client
  output logic [2:0]             state_write_enable,  // three copies
  output logic [2:0][CLIENT_BITS-1:0] state_write_address,
  output logic [STATE_BITS-1:0]  state_write_data,

  // PER-CLIENT FLAGS
  input  logic                   flag_valid,          // with the state read data
  input  logic                   flag_synced,
  input  logic                   flag_foreign,
  input  logic                   flag_fcs,
  output logic                   write_synced,        // with the state write
  output logic                   take_foreign,
  output logic                   take_fcs,

  // FRAME VERDICTS
  output logic                   verdict_valid,
  output logic [CLIENT_BITS-1:0] verdict_client,
  output logic                   verdict_foreign,
  output logic                   verdict_fcs,

  // EVENTS
  output logic                   packet_valid,
  output rx_event_t              packet_event,
  output logic                   report_valid,
  output rx_event_t              report_event
);

  typedef struct packed {
    logic        in_packet;
    logic [2:0]  blocks;          // data blocks so far, saturating at 4
    logic [5:0]  pattern_at;      // pattern found for a terminate with k = 0 to 5 bytes next
    logic [15:0] tail;            // bytes 6 and 7 of the third-last data block
    logic [63:0] previous;        // second-last data block
    logic [63:0] last;            // last data block
    logic [31:0] crc;
    logic [23:0] start_time;      // low bits of the time at the start block
    logic [15:0] header_errors;
    logic [15:0] order_errors;
    logic [15:0] foreign_frames;
    logic [15:0] fcs_errors;
  } client_state_t;

  if ($bits(client_state_t) != STATE_BITS) begin : width_check
    $error("STATE_BITS must be %0d", $bits(client_state_t));
  end

  localparam logic [31:0] PATTERN_WORD  = {SIGNATURE_PATTERN[7:0], SIGNATURE_PATTERN[15:8],
                                           SIGNATURE_PATTERN[23:16], SIGNATURE_PATTERN[31:24]};
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // The terminate bytes go through the client loop's CRC padded with zeros to
  // eight, so a good frame leaves the residue advanced by 8 - k zero bytes.
  function automatic logic [31:0] padded_residue(input int count);
    logic [31:0] result;
    result = CRC32_RESIDUE;
    for (int b = count; b < 8; b++) result = crc32_byte(result, 8'h00);
    return result;
  endfunction

  // The carry out of the increment marks the saturated count.
  function automatic logic [15:0] saturating_increment(input logic [15:0] count);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'd1;
    return sum[16] ? count : sum[15:0];
  endfunction

  // CRCS AS XOR MATRICES
  // Each result bit is one XOR over its inputs, since the byte-serial form
  // synthesizes into a deeper chain than the client loop can afford.
  // Mask of result bit i in bits 96i + 95 to 96i, kept flat for Icarus.
  typedef logic [32*96-1:0] word_masks_t;
  typedef logic [16*96-1:0] check_masks_t;

  function automatic word_masks_t word_masks();
    word_masks_t masks;
    logic [95:0] unit;
    logic [31:0] crc;
    masks = '0;
    for (int j = 0; j < 96; j++) begin
      unit = 96'(1) << j;
      crc  = unit[31:0];
      for (int b = 0; b < 8; b++) crc = crc32_byte(crc, unit[32 + 8*b +: 8]);
      for (int i = 0; i < 32; i++) masks[96*i + j] = crc[i];
    end
    return masks;
  endfunction

  function automatic check_masks_t check_masks();
    check_masks_t masks;
    logic [15:0]  crc;
    masks = '0;
    for (int j = 0; j < 96; j++) begin
      crc = '0;
      for (int k = 0; k < 96; k++) crc = crc16_bit(crc, k == j);
      for (int i = 0; i < 16; i++) masks[96*i + j] = crc[i];
    end
    return masks;
  endfunction

  function automatic logic [15:0] check_seed();
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 0; k < 96; k++) crc = crc16_bit(crc, 1'b0);
    return crc;
  endfunction

  localparam word_masks_t  WORD_MASKS  = word_masks();
  localparam check_masks_t CHECK_MASKS = check_masks();
  localparam logic [15:0]  CHECK_SEED  = check_seed();

  // READ
  logic                   read_valid;
  logic [CLIENT_BITS-1:0] read_client;
  logic [65:0]            read_block;
  logic                   read_report;
  logic [6:0]             read_kept;
  logic [63:0]            crc_data;
  logic                   is_data;
  logic                   is_control;
  logic                   is_start;
  logic                   is_idle;
  logic                   is_terminate;
  logic [2:0]             terminate_count;

  // CRC input, the terminate's frame bytes moved down to byte 0. The CRC-32
  // of eight bytes is split into the part from the data, done ahead of the
  // loop, and the part from the running CRC. Byte b of a terminate is kept
  // when the terminate has more than b bytes. The type is decoded before the
  // read register and the bytes are selected after it, so neither stage
  // holds both the decode and the XOR matrix. The read stage also takes the
  // other block types decoded, for the order decisions.
  //
  // The type matches and the byte count are kept as nets. Without them
  // synthesis shared the kept flags into an OR chain seven LUTs deep.
  (* keep *) logic [7:0] type_match;
  (* keep *) logic [2:0] type_count;
  logic       block_terminate;
  logic [6:0] byte_kept;

  always_comb begin
    for (int k = 0; k < 8; k++)
      type_match[k] = block[1:0] == SYNC_CONTROL && block[9:2] == terminate_type(3'(k));

    type_count = '0;
    for (int k = 1; k < 8; k++)
      if (type_match[k]) type_count = type_count | 3'(k);

    block_terminate = |type_match;
    for (int b = 0; b < 7; b++) byte_kept[b] = type_count > 3'(b);
  end

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) read_valid <= 1'b0;
    else read_valid <= block_valid;

  always_ff @(posedge clk_rx) begin
    read_client     <= block_client;
    read_block      <= block;
    read_report     <= block_report;
    read_kept       <= byte_kept;
    is_data         <= block[1:0] == SYNC_DATA;
    is_control      <= block[1:0] == SYNC_CONTROL;
    is_start        <= block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_START;
    is_idle         <= block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_IDLE;
    is_terminate    <= block_terminate;
    terminate_count <= type_count;
  end

  assign next_valid  = read_valid;
  assign next_client = read_client;

  always_comb begin
    crc_data = read_block[65:2];
    if (is_terminate) begin
      crc_data[63:56] = 8'h00;
      for (int b = 0; b < 7; b++) crc_data[8*b +: 8] = read_kept[b] ? read_block[10 + 8*b +: 8] : 8'h00;
    end
  end

  logic [31:0] crc_term;

  for (genvar i = 0; i < 32; i++) begin : data_term
    assign crc_term[i] = ^(crc_data & WORD_MASKS[96*i + 32 +: 64]);
  end

  // ORDER DECISIONS
  // Of the state, only its in-packet bit is used in the read cycle. The order
  // rules and the count selects are decided here and registered, so the write
  // cycle only selects fields and no decision fans out across it. The bit
  // arrives late, behind the table's read multiplexer, so the other inputs of
  // each decision are combined first in kept nets, for both of its values
  // where the order rules need it.
  logic          read_in_packet;  // top bit of the state
  logic          synced;
  logic          shift;
  logic          next_in_packet;
  logic          header_error;
  logic          frame_end;
  logic [1:0]    order_case;      // order error outside and inside a packet

  (* keep *) logic [1:0][5:0] order_selects;  // order count selects for each case
  (* keep *) logic            data_synced;
  (* keep *) logic            terminate_synced;

  // Count selects, one-hot or zero: keep, bump and first for the report, then
  // the same for the write, which is zero after a report. Keep takes the held
  // count, bump its saturating increment and first the value 1.
  function automatic logic [5:0] count_selects(input logic bump, input logic valid,
                                               input logic report);
    return {valid && !bump, valid && bump, !valid && bump,
            valid && !bump && !report, valid && bump && !report, !valid && bump && !report};
  endfunction

  assign read_in_packet = state_read_data[STATE_BITS-1];
  assign synced         = flag_valid && flag_synced;

  always_comb
    for (int i = 0; i < 2; i++) begin
      logic in_packet;
      in_packet = i == 1 && synced;
      if (!is_data && !is_control) order_case[i] = in_packet;
      else if (is_data) order_case[i] = !in_packet && synced;
      else if (is_start) order_case[i] = in_packet;
      else if (is_terminate) order_case[i] = synced && !in_packet;
      else order_case[i] = in_packet || !is_idle;  // idle, or an unknown control type
    end

  always_comb
    for (int i = 0; i < 2; i++) order_selects[i] = count_selects(order_case[i], flag_valid, read_report);

  assign data_synced      = is_data && synced;
  assign terminate_synced = is_terminate && synced;

  assign shift          = data_synced && read_in_packet;
  assign next_in_packet = is_start || shift;
  assign frame_end      = terminate_synced && read_in_packet;
  assign header_error   = !is_data && !is_control;

  // HOLD
  // Apart from its in-packet bit, the state read is only registered here.
  // Block RAM leaves little of this cycle, so every field update is made in
  // the write cycle that follows.
  logic                   hold_valid;
  logic [CLIENT_BITS-1:0] hold_client;
  logic                   hold_report;
  client_state_t          held;
  logic                   hold_start;
  logic                   hold_in_packet;  // in packet after this block
  logic                   hold_frame_end;
  logic [3:0]             hold_shift;      // copies of shift, one per field group
  logic [2:0]             hold_count;
  logic [63:0]            hold_payload;
  logic [31:0]            hold_crc_term;
  logic [47:0]            hold_time;
  logic [3:0][5:0]        hold_selects;    // header, order, foreign and FCS counts

  logic [2:0]                  write_valid;   // copies of hold_valid
  logic [2:0][CLIENT_BITS-1:0] write_client;  // copies of hold_client

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) hold_valid <= 1'b0;
    else hold_valid <= read_valid;

  // The write copies have no reset, because yosys merges copies that have
  // one. They are low from the first clock of a reset, as read_valid is.
  for (genvar copy = 0; copy < 3; copy++) begin : write_copy
    (* keep *) always_ff @(posedge clk_rx) begin
      write_valid[copy]  <= read_valid;
      write_client[copy] <= read_client;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : shift_copy
    (* keep *) always_ff @(posedge clk_rx)
      hold_shift[copy] <= shift;
  end

  always_ff @(posedge clk_rx) begin
    hold_client    <= read_client;
    hold_report    <= read_report;
    held           <= state_read_data;
    hold_start     <= is_start;
    hold_in_packet <= next_in_packet;
    hold_frame_end <= frame_end;
    hold_count     <= terminate_count;
    hold_payload   <= read_block[65:2];
    hold_crc_term  <= crc_term;
    hold_time      <= time_now;
    write_synced   <= synced || is_start || is_idle;
    take_foreign   <= flag_foreign;
    take_fcs       <= flag_fcs;

    hold_selects[3] <= count_selects(header_error, flag_valid, read_report);
    hold_selects[2] <= order_selects[read_in_packet];
    hold_selects[1] <= count_selects(flag_foreign, flag_valid, read_report);
    hold_selects[0] <= count_selects(flag_fcs, flag_valid, read_report);
  end

  // CLIENT STATE UPDATE
  client_state_t    next;
  logic [3:0][15:0] count_next;
  logic [3:0][15:0] count_stored;

  function automatic logic [15:0] pick_count(input logic keep, input logic bump,
                                             input logic first, input logic [15:0] count);
    return ({16{keep}} & count) | ({16{bump}} & saturating_increment(count)) | 16'(first);
  endfunction

  always_comb
    for (int c = 0; c < 4; c++) begin
      count_next[c]   = pick_count(hold_selects[c][5], hold_selects[c][4], hold_selects[c][3],
                                   held[16*c +: 16]);
      count_stored[c] = pick_count(hold_selects[c][2], hold_selects[c][1], hold_selects[c][0],
                                   held[16*c +: 16]);
    end

  // The advance is built from kept partial XORs of eight bits each. Without
  // them synthesis shared terms between result bits and took five LUT levels
  // where four are enough. The pattern matches are kept whole, so the
  // packet select is not merged into their compare.
  logic [31:0]            crc_step;
  (* keep *) logic [5:0]  pattern_next;

  always_comb
    for (int k = 0; k < 6; k++)
      pattern_next[k] = 32'({held.last, held.previous} >> (8 * (2 + k))) == PATTERN_WORD;

  for (genvar i = 0; i < 32; i++) begin : advance
    (* keep *) logic [3:0] partial;

    for (genvar g = 0; g < 4; g++) begin : part
      assign partial[g] = ^(held.crc[8*g +: 8] & WORD_MASKS[96*i + 8*g +: 8]);
    end

    assign crc_step[i] = ^partial ^ hold_crc_term[i];
  end

  always_comb begin
    next           = held;
    next.in_packet = hold_in_packet;

    if (hold_shift[0]) next.crc = crc_step;
    if (hold_shift[1]) next.last = hold_payload;
    if (hold_shift[2]) begin
      next.tail     = held.previous[63:48];
      next.previous = held.last;
    end
    if (hold_shift[3]) begin
      next.pattern_at = pattern_next;
      if (held.blocks != 3'd4) next.blocks = held.blocks + 1'b1;
    end

    if (hold_start) begin
      next.blocks     = '0;
      next.crc        = 32'hFFFF_FFFF;
      next.start_time = hold_time[23:0];
    end

    for (int c = 0; c < 4; c++) next[16*c +: 16] = count_next[c];
  end

  // WRITE
  assign state_write_enable  = write_valid;
  assign state_write_address = write_client;

  always_comb begin
    state_write_data = next;
    for (int c = 0; c < 4; c++) state_write_data[16*c +: 16] = count_stored[c];
  end

  // REPORT
  // The counts are registered before the test for a nonzero count, so the
  // report leaves one cycle after the write.
  logic                   report_due;
  logic [CLIENT_BITS-1:0] report_client;
  logic [63:0]            report_counts;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) begin
      report_due   <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      report_due   <= hold_valid && hold_report;
      report_valid <= report_due && report_counts != '0;
    end

  always_ff @(posedge clk_rx) begin
    report_client       <= hold_client;
    report_counts       <= {next.header_errors, next.order_errors, next.foreign_frames, next.fcs_errors};
    report_event.kind   <= EVENT_CLIENT;
    report_event.id     <= 8'(report_client);
    report_event.a      <= report_counts[63:32];
    report_event.b      <= report_counts[31:0];
    report_event.fcs_ok <= 1'b0;
  end

  // FRAME END, KEPT OUT OF THE CLIENT LOOP
  logic                   end_valid;
  logic [CLIENT_BITS-1:0] end_client;
  logic [2:0]             end_count;
  logic [55:0]            end_bytes;
  logic [31:0]            end_crc;         // CRC over the frame and the padded terminate bytes
  logic [5:0]             end_pattern_at;
  logic [15:0]            end_tail;
  logic [63:0]            end_previous;
  logic [63:0]            end_last;
  logic [2:0]             end_blocks;
  logic [23:0]            end_start_time;
  logic [47:0]            end_time;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) end_valid <= 1'b0;
    else end_valid <= hold_valid && hold_frame_end;

  always_ff @(posedge clk_rx) begin
    end_client     <= hold_client;
    end_count      <= hold_count;
    end_bytes      <= hold_payload[63:8];
    end_crc        <= crc_step;
    end_pattern_at <= held.pattern_at;
    end_tail       <= held.tail;
    end_previous   <= held.previous;
    end_last       <= held.last;
    end_blocks     <= held.blocks;
    end_start_time <= held.start_time;
    end_time       <= hold_time;
  end

  // Signature cut out of the last 25 frame bytes. Byte q of the window is
  // frame byte 8m - 18 + q for a frame of m data blocks.
  logic [31:0]  residue_expected;
  logic [199:0] window;
  logic [111:0] signature;  // signature bytes 4 to 17, byte 4 in bits 7:0
  logic         pattern_ok;
  logic         long_enough;

  always_comb begin
    residue_expected = padded_residue(0);
    for (int k = 1; k < 8; k++)
      if (end_count == 3'(k)) residue_expected = padded_residue(k);
  end

  assign window      = {end_bytes, end_last, end_previous, end_tail};
  assign signature   = 112'(window >> (8 * end_count));
  assign pattern_ok  = end_count < 3'd6 ? end_pattern_at[end_count]
                                        : 32'(window >> (8 * (end_count - 3'd4))) == PATTERN_WORD;
  assign long_enough = end_blocks == 3'd4 || (end_blocks == 3'd3 && end_count >= 3'd2);

  logic                   cut_valid;
  logic [CLIENT_BITS-1:0] cut_client;
  logic                   cut_fcs_ok;
  logic [111:0]           cut_signature;
  logic                   cut_pattern_ok;
  logic                   cut_long_enough;
  logic [47:0]            cut_time;
  logic [23:0]            cut_start_time;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) cut_valid <= 1'b0;
    else cut_valid <= end_valid;

  always_ff @(posedge clk_rx) begin
    cut_client      <= end_client;
    cut_fcs_ok      <= end_crc == residue_expected;
    cut_signature   <= signature;
    cut_pattern_ok  <= pattern_ok;
    cut_long_enough <= long_enough;
    cut_time        <= end_time;
    cut_start_time  <= end_start_time;
  end

  // SIGNATURE CHECK AND LATENCY
  // The start time keeps only its low 24 bits, so the time of the start block
  // is rebuilt from the time of the terminate block and the packet's duration.
  logic [15:0] stream;
  logic [31:0] sequence_number;
  logic [47:0] timestamp;
  logic [15:0] check;
  logic [15:0] check_crc;

  for (genvar i = 0; i < 16; i++) begin : check_bit
    assign check_crc[i] = ^(cut_signature[95:0] & CHECK_MASKS[96*i +: 96]) ^ CHECK_SEED[i];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) stream[15 - 8*b -: 8] = cut_signature[8*b +: 8];
    for (int b = 0; b < 4; b++) sequence_number[31 - 8*b -: 8] = cut_signature[8*(2 + b) +: 8];
    for (int b = 0; b < 6; b++) timestamp[47 - 8*b -: 8] = cut_signature[8*(6 + b) +: 8];
    for (int b = 0; b < 2; b++) check[15 - 8*b -: 8] = cut_signature[8*(12 + b) +: 8];
  end

  logic                   sum_valid;
  logic [CLIENT_BITS-1:0] sum_client;
  logic                   sum_shape_ok;      // pattern found and frame long enough
  logic [15:0]            sum_check_crc;
  logic [15:0]            sum_check;
  logic                   sum_fcs_ok;
  logic [15:0]            sum_stream;
  logic [31:0]            sum_sequence;
  logic [47:0]            sum_elapsed;
  logic [23:0]            sum_duration;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) sum_valid <= 1'b0;
    else sum_valid <= cut_valid;

  always_ff @(posedge clk_rx) begin
    sum_client       <= cut_client;
    sum_shape_ok     <= cut_pattern_ok && cut_long_enough;
    sum_check_crc    <= check_crc;
    sum_check        <= check;
    sum_fcs_ok       <= cut_fcs_ok;
    sum_stream       <= stream;
    sum_sequence     <= sequence_number;
    sum_elapsed      <= cut_time - timestamp;
    sum_duration     <= cut_time[23:0] - cut_start_time;
  end

  // EVENT
  logic [47:0] latency;
  logic [31:0] latency_saturated;
  logic        signature_ok;

  assign latency           = sum_elapsed - 48'(sum_duration);
  assign latency_saturated = latency[47] ? 32'h0 : |latency[46:32] ? 32'hFFFF_FFFF : latency[31:0];
  assign signature_ok      = sum_shape_ok && sum_check_crc == sum_check && sum_stream < 16'(streams_of(VARIANT));

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) begin
      packet_valid  <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      packet_valid  <= sum_valid && signature_ok;
      verdict_valid <= sum_valid;
    end

  always_ff @(posedge clk_rx) begin
    packet_event.kind   <= EVENT_PACKET;
    packet_event.id     <= sum_stream[7:0];
    packet_event.a      <= sum_sequence;
    packet_event.b      <= latency_saturated;
    packet_event.fcs_ok <= sum_fcs_ok;
    verdict_client      <= sum_client;
    verdict_foreign     <= !signature_ok;
    verdict_fcs         <= !sum_fcs_ok;
  end

endmodule
