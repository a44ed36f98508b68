// Builds the block of one position from its client's state, two cycles per client update.
module packet_builder
  import lane_pkg::*;
#(
  parameter int  VARIANT    = 0,
  parameter int  STATE_BITS = 34,
  localparam int CLIENTS      = slots_of(VARIANT),
  localparam int ADDRESS_BITS = $clog2(streams_of(VARIANT) * (template_bytes_of(VARIANT) / 8 + 1)),
  localparam int GROUP_BITS   = CHOICE_GROUP_BITS,
  localparam int GROUPS       = (CLIENTS + (1 << GROUP_BITS) - 1) >> GROUP_BITS
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [47:0]                   time_count,

  input  logic                          sched_overhead,
  input  logic                          sched_data,
  input  logic [6:0]                    sched_client,
  input  logic [GROUPS-1:0][GROUP_BITS-1:0] sched_index,  // low bits of sched_client, one copy per group
  input  logic [65:0]                   overhead_block,

  input  logic [CLIENTS-1:0]            choice_valid,
  input  logic [CLIENTS-1:0][INDEX_BITS-1:0] choice_stream,
  output logic                          take_valid,
  output logic [6:0]                    take_client,
  output logic [INDEX_BITS-1:0]         take_stream,

  input  logic                          state_valid,      // read at the schedule, one cycle later
  input  logic [STATE_BITS-1:0]         state_read,
  input  logic [95:0]                   signature_read,
  input  logic [1:0]                    pending_valid,    // state writes of both builders, next cycle
  input  logic [1:0][6:0]               pending_client,
  input  logic [1:0]                    current_valid,    // this cycle
  input  logic [1:0][6:0]               current_client,
  input  logic [1:0][STATE_BITS-1:0]    current_state,
  input  logic [1:0][STATE_BITS-1:0]    recent_state,     // and of the previous cycle
  output logic                          state_pending,
  output logic [6:0]                    state_pending_client,
  output logic                          state_write,
  output logic [6:0]                    state_client,
  output logic [STATE_BITS-1:0]         state_data,
  output logic [6:0]                    crc_read_client,  // in the fetch stage
  input  logic [31:0]                   crc_read,         // in the decide stage
  input  logic [1:0][31:0]              crc_current,      // both builders' CRC writes
  output logic                          crc_write,
  output logic [6:0]                    crc_client,
  output logic [31:0]                   crc_data,
  output logic                          signature_write,
  output logic [6:0]                    signature_client,
  output logic [95:0]                   signature_data,

  output logic [ADDRESS_BITS-1:0]       memory_address,   // in the fetch stage
  input  logic [63:0]                   memory_data,      // in the decide stage
  output logic                          start,
  output logic [7:0]                    start_stream,
  output logic [7:0]                    next_start_stream,  // in the fetch stage
  output logic [1:0]                    start_adjust,
  input  logic [31:0]                   start_sequence,
  input  logic                          start_allowed,

  input  logic [1:0]                    inject_kind,      // 1 FCS, 2 sequence skip, 3 sequence repeat
  input  logic [6:0]                    inject_client,
  output logic                          inject_done,

  output logic                          tx_start_valid,
  output logic [7:0]                    tx_start_stream,

  output logic [65:0]                   block,
  output logic [6:0]                    block_client
);

  localparam int STREAMS        = streams_of(VARIANT);
  localparam int TEMPLATE_BYTES = template_bytes_of(VARIANT);
  localparam int TEMPLATE_WORDS = TEMPLATE_BYTES / 8;
  localparam int SETTINGS_BASE  = STREAMS * TEMPLATE_WORDS;
  localparam int WORD_SHIFT     = $clog2(TEMPLATE_WORDS);
  localparam int CLIENT_BITS    = $clog2(CLIENTS);

  // The start block leaves at tx_blocks three cycles after the time count is sampled.
  localparam logic [47:0] TIMESTAMP_OFFSET = 48'd3;

  // CLIENT STATE
  localparam logic [1:0] PHASE_READY  = 2'd0;
  localparam logic [1:0] PHASE_PACKET = 2'd1;
  localparam logic [1:0] PHASE_GAP    = 2'd2;  // idle block due after a terminate

  typedef struct packed {
    logic [1:0]  phase;
    logic [INDEX_BITS-1:0] stream;  // index within the client
    logic        corrupt;    // flip FCS bit 0
    logic [13:0] remaining;  // frame bytes from this block on, L - 8k
    logic [7:0]  header;     // template bytes from this block on
    logic [4:0]  block;      // k mod 32
  } client_state_t;

  if ($bits(client_state_t) != STATE_BITS) begin : bad_state_width
    $error("STATE_BITS does not match the client state");
  end

  localparam client_state_t READY_STATE = '{phase: PHASE_READY, default: '0};

  localparam logic [2:0] KIND_EMPTY     = 3'd0;
  localparam logic [2:0] KIND_OVERHEAD  = 3'd1;
  localparam logic [2:0] KIND_IDLE      = 3'd2;
  localparam logic [2:0] KIND_START     = 3'd3;
  localparam logic [2:0] KIND_DATA      = 3'd4;
  localparam logic [2:0] KIND_TERMINATE = 3'd5;
  localparam logic [2:0] KIND_READY     = 3'd6;  // start or idle, decided a stage later

  // CRC HELPERS
  // Every CRC here is linear in its inputs, so each is turned into a matrix at
  // elaboration and each output bit becomes one balanced XOR tree. Written as
  // bit-serial loops they synthesize into chains of twenty and more LUTs.
  function automatic logic [31:0] serial_word_step(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] result;
    result = crc;
    for (int b = 0; b < 8; b++) result = crc32_byte(result, word[8*b +: 8]);
    return result;
  endfunction

  // Undoes the CRC-32 of trailing zero bytes, one bit step at a time.
  function automatic logic [31:0] serial_unzero(input logic [31:0] crc, input int bytes);
    logic [31:0] result;
    logic        low;
    result = crc;
    for (int i = 0; i < 8 * bytes; i++) begin
      low    = result[31];
      result = result ^ (low ? 32'hEDB8_8320 : 32'h0);
      result = {result[30:0], low};
    end
    return result;
  endfunction

  function automatic logic [15:0] serial_check(input logic [95:0] fields);
    logic [15:0] result;
    result = 16'h0000;
    for (int i = 0; i < 12; i++) result = crc16_byte(result, fields[95 - 8*i -: 8]);
    return result;
  endfunction

  function automatic logic [31:0][95:0] word_step_matrix();
    logic [31:0][95:0] matrix;
    logic [95:0]       unit;
    logic [31:0]       column;
    for (int j = 0; j < 96; j++) begin
      unit   = 96'(1) << j;
      column = serial_word_step(unit[95:64], unit[63:0]);
      for (int i = 0; i < 32; i++) matrix[i][j] = column[i];
    end
    return matrix;
  endfunction

  function automatic logic [31:0][31:0] unzero_matrix(input int bytes);
    logic [31:0][31:0] matrix;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = serial_unzero(32'(1) << j, bytes);
      for (int i = 0; i < 32; i++) matrix[i][j] = column[i];
    end
    return matrix;
  endfunction

  function automatic logic [15:0][95:0] check_matrix();
    logic [15:0][95:0] matrix;
    logic [15:0]       column;
    for (int j = 0; j < 96; j++) begin
      column = serial_check(96'(1) << j);
      for (int i = 0; i < 16; i++) matrix[i][j] = column[i];
    end
    return matrix;
  endfunction

  localparam logic [31:0][95:0] WORD_STEP  = word_step_matrix();
  localparam logic [31:0][31:0] UNZERO_ONE = unzero_matrix(1);
  localparam logic [31:0][31:0] UNZERO_TWO = unzero_matrix(2);
  localparam logic [31:0][31:0] UNZERO_FOUR = unzero_matrix(4);
  localparam logic [15:0][95:0] CHECK      = check_matrix();

  // The check starts from 0xFFFF, which adds the CRC of twelve zero bytes.
  localparam logic [15:0] CHECK_SEED = crc16_byte(crc16_byte(crc16_byte(crc16_byte(crc16_byte(crc16_byte(
                                       crc16_byte(crc16_byte(crc16_byte(crc16_byte(crc16_byte(crc16_byte(
                                       16'hFFFF, 8'h0), 8'h0), 8'h0), 8'h0), 8'h0), 8'h0), 8'h0), 8'h0),
                                       8'h0), 8'h0), 8'h0), 8'h0);

  function automatic logic [31:0] word_step(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^({crc, word} & WORD_STEP[i]);
    return result;
  endfunction

  function automatic logic [31:0] apply(input logic [31:0][31:0] matrix, input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(value & matrix[i]);
    return result;
  endfunction

  function automatic logic [15:0] signature_check(input logic [7:0]  stream,
                                                  input logic [31:0] sequence_number,
                                                  input logic [47:0] timestamp);
    logic [95:0] fields;
    logic [15:0] result;
    fields = {8'h00, stream, sequence_number, timestamp};
    for (int i = 0; i < 16; i++) result[i] = CHECK_SEED[i] ^ (^(fields & CHECK[i]));
    return result;
  endfunction

  // SCHEDULE
  localparam int GROUP_SIZE = 1 << GROUP_BITS;

  logic                   read_overhead;
  logic                   read_active;
  logic [6:0]             read_client;

  // The scheduled client's choice is an 80-to-1 select in variant B, and its
  // inputs come from pacers all over the die, so it is split between the
  // read and fetch stages: the read stage selects within each group of eight
  // clients by the low three bits of the client, and the fetch stage selects
  // the group by the rest. Both halves see the choices of the same cycle, so
  // the result is the one a single select in the read stage gave. Each
  // group takes the low bits from its own copy of the scheduled client, so
  // no single flop drives the selects of every group.
  localparam int HIGH_BITS   = CLIENT_BITS > GROUP_BITS ? CLIENT_BITS - GROUP_BITS : 1;
  localparam int GROUP_SLOTS = 1 << HIGH_BITS;

  logic [GROUP_SLOTS*GROUP_SIZE-1:0]      padded_valid;
  logic [GROUP_SLOTS*GROUP_SIZE-1:0][INDEX_BITS-1:0] padded_stream;
  logic [GROUP_SLOTS-1:0]                 read_group_choice;
  logic [GROUP_SLOTS-1:0][INDEX_BITS-1:0]            read_group_stream;
  logic [HIGH_BITS-1:0]                   read_group;
  logic [GROUP_SLOTS-1:0][GROUP_BITS-1:0] group_index;

  always_comb begin
    padded_valid  = '0;
    padded_stream = '0;
    group_index   = '0;
    padded_valid[CLIENTS-1:0]  = choice_valid;
    padded_stream[CLIENTS-1:0] = choice_stream;
    group_index[GROUPS-1:0]    = sched_index;
  end

  assign read_group = HIGH_BITS'(read_client >> GROUP_BITS);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_overhead <= 1'b0;
      read_active   <= 1'b0;
    end else begin
      read_overhead <= sched_overhead;
      read_active   <= sched_data && sched_client < 7'(CLIENTS);
    end

  always_ff @(posedge clk) begin
    read_client <= sched_client;
    for (int g = 0; g < GROUP_SLOTS; g++) begin
      read_group_choice[g] <= padded_valid[g * GROUP_SIZE + 32'(group_index[g])];
      read_group_stream[g] <= padded_stream[g * GROUP_SIZE + 32'(group_index[g])];
    end
  end

  // READ
  logic          fetch_overhead;
  logic          fetch_active;
  logic [6:0]    fetch_client;
  logic          fetch_choice;
  logic [INDEX_BITS-1:0] fetch_choice_stream;
  client_state_t fetch_state;
  logic [95:0]   fetch_signature;
  logic [1:0]    fetch_from_current;   // forwarding selects, one-hot with the next
  logic [1:0]    fetch_from_recent;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_overhead <= 1'b0;
      fetch_active   <= 1'b0;
    end else begin
      fetch_overhead <= read_overhead;
      fetch_active   <= read_active;
    end

  always_ff @(posedge clk) begin
    fetch_client        <= read_client;
    fetch_choice        <= read_group_choice[read_group];
    fetch_choice_stream <= read_group_stream[read_group];
    fetch_state         <= state_valid ? client_state_t'(state_read) : READY_STATE;
    fetch_signature     <= signature_read;
    for (int q = 0; q < 2; q++) begin
      fetch_from_current[q] <= pending_valid[q] && pending_client[q] == read_client;
      fetch_from_recent[q]  <= current_valid[q] && current_client[q] == read_client;
    end
  end

  // FORWARDING
  // A state write lands two stages after the fetch, so a client that comes
  // back two or three cycles after its last block was read before that write.
  // Both writes are still in registers here and replace the memory data. The
  // selects are compared a stage early, and a client is never written in two
  // consecutive cycles, so at most one is set.
  client_state_t state;
  logic [STATE_BITS-1:0] forwarded;

  always_comb begin
    forwarded = '0;
    for (int q = 0; q < 2; q++)
      forwarded = forwarded | ({STATE_BITS{fetch_from_current[q]}} & current_state[q])
                            | ({STATE_BITS{fetch_from_recent[q]}} & recent_state[q]);
    state = |{fetch_from_current, fetch_from_recent} ? client_state_t'(forwarded) : fetch_state;
  end

  // BLOCK KIND
  // A ready client becomes a start or an idle block in the next stage, once
  // the settings word has been read.
  logic [2:0] fetch_kind;

  always_comb begin
    fetch_kind = KIND_IDLE;
    if (fetch_overhead) fetch_kind = KIND_OVERHEAD;
    else if (!fetch_active) fetch_kind = KIND_EMPTY;
    else
      case (state.phase)
        PHASE_PACKET: fetch_kind = |state.remaining[13:3] ? KIND_DATA : KIND_TERMINATE;
        PHASE_READY:  fetch_kind = KIND_READY;
        default:      fetch_kind = KIND_IDLE;
      endcase
  end

  logic       in_packet;
  logic [7:0] stream_number;   // of the packet under way
  logic [7:0] choice_number;   // of the stream the pacer offers

  assign in_packet     = fetch_kind == KIND_DATA || fetch_kind == KIND_TERMINATE;
  assign stream_number = stream_number_of(VARIANT, fetch_client, state.stream);
  assign choice_number = stream_number_of(VARIANT, fetch_client, fetch_choice_stream);

  // SETTINGS AND TEMPLATE READ
  // The word is addressed from the forwarded state, so neither memory output
  // drives the other's address. A ready client reads its offered stream's
  // settings whether or not it starts.
  assign memory_address = state.phase == PHASE_READY
                          ? ADDRESS_BITS'(SETTINGS_BASE + 32'(choice_number))
                          : ADDRESS_BITS'((32'(stream_number) << WORD_SHIFT) + 32'(state.block[WORD_SHIFT-1:0]));

  // NEXT STATE
  client_state_t next_state;

  always_comb begin
    next_state           = state;
    next_state.remaining = state.remaining - 14'd8;
    next_state.header    = state.header > 8'd8 ? state.header - 8'd8 : 8'd0;
    next_state.block     = state.block + 5'd1;
    case (fetch_kind)
      KIND_DATA:      next_state.phase = PHASE_PACKET;
      KIND_TERMINATE: next_state.phase = PHASE_GAP;
      default:        next_state.phase = PHASE_READY;
    endcase
  end

  // CRC READ
  // The CRC is read here and written a cycle after the rest of the state, so
  // only a client that comes back two cycles after its last block reads it
  // before the write. The decide stage then takes the CRC write register.
  logic [1:0] decide_crc_from_current;

  assign crc_read_client = fetch_client;

  always_ff @(posedge clk)
    for (int q = 0; q < 2; q++)
      decide_crc_from_current[q] <= current_valid[q] && current_client[q] == fetch_client;

  // DECIDE REGISTERS
  logic [2:0]    decide_kind;
  logic [6:0]    decide_client;
  logic          decide_choice;
  logic [INDEX_BITS-1:0] decide_choice_stream;
  logic [7:0]    decide_choice_number;
  client_state_t decide_next;
  logic [13:0]   decide_remaining;
  logic [7:0]    decide_header;
  logic          decide_near_end;   // remaining below 32
  logic [4:0]    decide_block;
  logic          decide_in_packet;
  logic [7:0]    decide_stream_number;
  logic [95:0]   decide_signature;

  // The write flags of the state, CRC and signature are registered one stage
  // ahead, so each memory's write decode starts at a flop.
  logic decide_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decide_kind    <= KIND_EMPTY;
      decide_pending <= 1'b0;
    end else begin
      decide_kind    <= fetch_kind;
      decide_pending <= fetch_kind == KIND_READY || fetch_kind == KIND_IDLE || fetch_kind == KIND_DATA
                        || fetch_kind == KIND_TERMINATE;
    end

  always_ff @(posedge clk) begin
    decide_client        <= fetch_client;
    decide_choice        <= fetch_choice;
    decide_choice_stream <= fetch_choice_stream;
    decide_choice_number <= choice_number;
    decide_next          <= next_state;
    decide_remaining     <= state.remaining;
    decide_near_end      <= ~|state.remaining[13:5];
    decide_header        <= state.header;
    decide_block         <= state.block;
    decide_in_packet     <= in_packet;
    decide_stream_number <= stream_number;
    decide_signature     <= fetch_signature;
  end

  // DECIDE
  logic       starting;
  logic [2:0] kind;
  logic       inject_match;

  assign starting     = decide_kind == KIND_READY && decide_choice && start_allowed;
  assign kind         = decide_kind == KIND_READY ? (starting ? KIND_START : KIND_IDLE) : decide_kind;
  assign inject_match = starting && inject_kind != 2'd0 && inject_client == decide_client;

  assign start             = starting;
  assign start_stream      = decide_choice_number;
  assign next_start_stream = choice_number;
  assign start_adjust      = inject_match && inject_kind == 2'd2 ? 2'd1
                           : inject_match && inject_kind == 2'd3 ? 2'd2 : 2'd0;

  // The settings port keeps every word legal, so it is taken as read.
  client_state_t start_state;

  always_comb begin
    start_state           = READY_STATE;
    start_state.phase     = PHASE_PACKET;
    start_state.stream    = decide_choice_stream;
    start_state.corrupt   = inject_match && inject_kind == 2'd1;
    start_state.remaining = memory_data[13:0];
    start_state.header    = memory_data[23:16];
    start_state.block     = 5'd0;
  end

  logic [31:0] crc_before;   // up to the end of the previous block

  always_comb begin
    crc_before = crc_read;
    for (int q = 0; q < 2; q++)
      if (decide_crc_from_current[q]) crc_before = crc_current[q];
  end

  // FRAME BYTES
  // Byte b of the block is frame byte 8k + b, and remaining - b bytes of the
  // frame are left from it: 1 to 4 is the FCS, 5 to 22 the signature.
  logic             covered;      // the block holds bytes under the FCS
  logic [7:0]       template_lane;
  logic [7:0]       signature_lane;
  logic [7:0]       fill_lane;
  logic [63:0]      nontemplate_word;
  logic [63:0]      template_mask;
  logic [17:0][7:0] signature_bytes;

  // Compares are written on bit fields so that they map to LUTs, not carry chains.
  assign covered = decide_in_packet && (|decide_remaining[13:3] || decide_remaining[2:0] >= 3'd5);

  always_comb begin
    signature_bytes[0]  = SIGNATURE_PATTERN[31:24];
    signature_bytes[1]  = SIGNATURE_PATTERN[23:16];
    signature_bytes[2]  = SIGNATURE_PATTERN[15:8];
    signature_bytes[3]  = SIGNATURE_PATTERN[7:0];
    signature_bytes[4]  = 8'h00;
    signature_bytes[5]  = decide_stream_number;
    for (int i = 0; i < 4; i++) signature_bytes[6 + i]  = decide_signature[95 - 8*i -: 8];
    for (int i = 0; i < 6; i++) signature_bytes[10 + i] = decide_signature[63 - 8*i -: 8];
    signature_bytes[16] = decide_signature[15:8];
    signature_bytes[17] = decide_signature[7:0];
  end

  // Each lane's class and signature byte are selected by the low five bits
  // of remaining directly, from tables built at elaboration. Computed as
  // remaining - b and compared, they mapped to carry chains that the full
  // lane placed tens of tiles from the byte multiplexer.
  function automatic logic [7:0][31:0][1:0] lane_class_table();
    logic [7:0][31:0][1:0] classes;
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 32; r++) begin
        classes[b][r][1] = r - b >= 5 && r - b <= 4 + SIGNATURE_BYTES;   // signature
        classes[b][r][0] = r - b <= 4;                  // FCS or past the end
      end
    return classes;
  endfunction

  localparam logic [7:0][31:0][1:0] LANE_CLASSES = lane_class_table();

  logic [7:0][31:0][7:0] lane_choices;
  logic [7:0][7:0]       lane_signature_byte;

  always_comb
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 32; r++)
        lane_choices[b][r] = LANE_CLASSES[b][r][1] ? signature_bytes[4 + SIGNATURE_BYTES - (r - b)] : 8'h00;
      lane_signature_byte[b] = lane_choices[b][decide_remaining[4:0]];
    end

  always_comb
    for (int b = 0; b < 8; b++) begin
      template_lane[b]  = decide_in_packet && (|decide_header[7:3] || decide_header[2:0] > 3'(b));
      signature_lane[b] = decide_in_packet && decide_near_end && LANE_CLASSES[b][decide_remaining[4:0]][1];
      fill_lane[b]      = decide_in_packet && !template_lane[b] && !signature_lane[b]
                          && !(decide_near_end && LANE_CLASSES[b][decide_remaining[4:0]][0]);
      template_mask[8*b +: 8] = {8{template_lane[b]}};
      if (signature_lane[b])  nontemplate_word[8*b +: 8] = lane_signature_byte[b];
      else if (fill_lane[b])  nontemplate_word[8*b +: 8] = {decide_block, 3'(b)};
      else                    nontemplate_word[8*b +: 8] = 8'h00;
    end

  // WRITE REGISTERS
  logic [2:0]    write_kind;
  logic [6:0]    write_client;
  client_state_t write_state;
  logic [7:0]    write_stream_number;
  logic [13:0]   write_remaining;
  logic [63:0]   write_nontemplate;
  logic [63:0]   write_template_mask;
  logic [63:0]   write_memory;
  logic          write_covered;
  logic [31:0]   write_crc;

  logic write_enable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_kind     <= KIND_EMPTY;
      write_enable   <= 1'b0;
      take_valid     <= 1'b0;
      tx_start_valid <= 1'b0;
      inject_done    <= 1'b0;
    end else begin
      write_kind     <= kind;
      write_enable   <= decide_pending;
      take_valid     <= starting;
      tx_start_valid <= starting;
      inject_done    <= inject_match;
    end

  always_ff @(posedge clk) begin
    write_client        <= decide_client;
    write_state         <= starting ? start_state : decide_next;
    write_stream_number <= decide_choice_number;
    write_remaining     <= decide_remaining;
    write_nontemplate   <= nontemplate_word;
    write_template_mask <= template_mask;
    write_memory        <= memory_data;
    write_covered       <= covered;
    write_crc           <= crc_before;
    take_client         <= decide_client;
    take_stream         <= decide_choice_stream;
    tx_start_stream     <= decide_choice_number;
  end

  // STATE WRITE
  assign state_pending        = decide_pending;
  assign state_pending_client = decide_client;
  assign state_write          = write_enable;
  assign state_client = write_client;
  assign state_data   = write_state;

  // CRC STEP
  // One XOR matrix over the CRC and the whole word, template bytes from block
  // RAM included.
  logic [63:0] word;
  logic [31:0] crc;

  assign word = write_nontemplate | (write_memory & write_template_mask);

  always_comb
    if (write_kind == KIND_START) crc = 32'hFFFF_FFFF;
    else if (write_covered)       crc = word_step(write_crc, word);
    else                          crc = write_crc;

  // FCS BYTE LANES
  // Found two stages ahead of the insertion, from a table over the low bits
  // so that no carry chain is built. Lane b carries an FCS byte when
  // remaining - b is 1 to 4.
  function automatic logic [7:0][15:0] fcs_lane_table();
    logic [7:0][15:0] lanes;
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 16; r++) lanes[b][r] = r < 12 && r - b >= 1 && r - b <= 4;
    return lanes;
  endfunction

  localparam logic [7:0][15:0] FCS_LANES = fcs_lane_table();

  logic [7:0]      lane_carries_fcs;
  logic [7:0][1:0] lane_fcs_byte;

  always_comb
    for (int b = 0; b < 8; b++) begin
      lane_carries_fcs[b] = ~|write_remaining[13:4] && FCS_LANES[b][write_remaining[3:0]];
      lane_fcs_byte[b]    = 2'(b) - write_remaining[1:0];
    end

  // FCS REGISTERS
  logic [2:0]      fcs_kind;
  logic [6:0]      fcs_client;
  logic [63:0]     fcs_word;
  logic [31:0]     fcs_crc;
  logic [2:0]      fcs_remaining;
  logic            fcs_corrupt;
  logic [7:0]      fcs_stream_number;
  logic [47:0]     fcs_timestamp;
  logic [7:0]      fcs_lane;
  logic [7:0][1:0] fcs_lane_byte;
  logic [2:0]      fcs_unzero_bytes;   // zero bytes after the last covered byte
  logic [31:0]     fcs_unzero_crc;

  logic fcs_enable;
  logic fcs_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fcs_kind   <= KIND_EMPTY;
      fcs_enable <= 1'b0;
      fcs_start  <= 1'b0;
    end else begin
      fcs_kind   <= write_kind;
      fcs_enable <= write_enable;
      fcs_start  <= write_kind == KIND_START;
    end

  always_ff @(posedge clk) begin
    fcs_client        <= write_client;
    fcs_word          <= word;
    fcs_crc           <= crc;
    fcs_remaining     <= write_remaining[2:0];
    fcs_corrupt       <= write_state.corrupt;
    fcs_stream_number <= write_stream_number;
    fcs_timestamp     <= time_count + TIMESTAMP_OFFSET;
    fcs_lane          <= lane_carries_fcs;
    fcs_lane_byte     <= lane_fcs_byte;
    fcs_unzero_bytes  <= 3'(3'd4 - write_remaining[2:0]);
  end

  // The zero-byte removal takes its own copy of the CRC, because fcs_crc
  // also drives the CRC table and both builders' forwarding and is placed
  // between them. The copy loads only in a packet, which keeps synthesis
  // from merging it back into fcs_crc.
  always_ff @(posedge clk)
    if (write_kind == KIND_DATA || write_kind == KIND_TERMINATE) fcs_unzero_crc <= crc;

  // BLOCK BASE
  // The block is laid out here, a stage ahead, with the FCS byte lanes empty,
  // and each block lane gets a one-hot choice of FCS byte. The output stage
  // then only ORs the FCS into place, so the zero-byte removal is followed
  // by two levels instead of a byte select and the kind multiplexer.
  logic [65:0]     block_base;
  logic [7:0][3:0] block_fcs_select;   // block lane, FCS byte
  logic [63:0]     word_without_fcs;

  always_comb begin
    for (int b = 0; b < 8; b++) word_without_fcs[8*b +: 8] = fcs_lane[b] ? 8'h00 : fcs_word[8*b +: 8];
    case (fcs_kind)
      KIND_OVERHEAD:  block_base = overhead_block;
      KIND_START:     block_base = {PREAMBLE_BYTES, SYNC_CONTROL};
      KIND_DATA:      block_base = {word_without_fcs, SYNC_DATA};
      KIND_TERMINATE: block_base = {word_without_fcs[55:0], terminate_type(fcs_remaining[2:0]), SYNC_CONTROL};
      default:        block_base = {56'h0, TYPE_IDLE, SYNC_CONTROL};
    endcase
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 4; k++)
        block_fcs_select[b][k] = fcs_kind == KIND_DATA ? fcs_lane[b] && fcs_lane_byte[b] == 2'(k)
                               : fcs_kind == KIND_TERMINATE && b > 0 && fcs_lane[b - 1] && fcs_lane_byte[b - 1] == 2'(k);
  end

  // CRC WRITE
  assign crc_write  = fcs_enable;
  assign crc_client = fcs_client;
  assign crc_data   = fcs_crc;

  // FCS
  // The CRC ran over whole eight-byte words, so the zero bytes after the last
  // covered byte are taken out again, over two stages.
  logic [31:0] unzero_four;
  logic [31:0] unzero_two;

  assign unzero_four = fcs_unzero_bytes[2] ? apply(UNZERO_FOUR, fcs_unzero_crc) : fcs_unzero_crc;
  assign unzero_two  = fcs_unzero_bytes[1] ? apply(UNZERO_TWO, unzero_four) : unzero_four;

  logic [2:0]      output_kind;
  logic [6:0]      output_client;
  logic [65:0]     output_base;
  logic [31:0]     output_crc;
  logic            output_unzero_one;
  logic [7:0][3:0] output_fcs_select;
  logic            output_corrupt;
  logic [7:0]      output_stream_number;
  logic [31:0]     output_sequence;
  logic [47:0]     output_timestamp;

  logic output_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      output_kind  <= KIND_EMPTY;
      output_start <= 1'b0;
    end else begin
      output_kind  <= fcs_kind;
      output_start <= fcs_start;
    end

  always_ff @(posedge clk) begin
    output_client        <= fcs_client;
    output_base          <= block_base;
    output_crc           <= unzero_two;
    output_unzero_one    <= fcs_unzero_bytes[0];
    output_fcs_select    <= block_fcs_select;
    output_corrupt       <= fcs_corrupt;
    output_stream_number <= fcs_stream_number;
    output_sequence      <= start_sequence;
    output_timestamp     <= fcs_timestamp;
  end

  // SIGNATURE RECORD
  // The sequence number arrives two cycles after the start decision.
  assign signature_write  = output_start;
  assign signature_client = output_client;
  assign signature_data   = {output_sequence, output_timestamp,
                             signature_check(output_stream_number, output_sequence, output_timestamp)};

  logic [31:0] fcs;
  logic [65:0] block_next;

  always_comb begin
    fcs    = ~(output_unzero_one ? apply(UNZERO_ONE, output_crc) : output_crc);
    fcs[0] = fcs[0] ^ output_corrupt;
    block_next = output_base;
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 4; k++)
        block_next[2 + 8*b +: 8] = block_next[2 + 8*b +: 8] | ({8{output_fcs_select[b][k]}} & fcs[8*k +: 8]);
  end

  // BLOCK OUTPUT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block        <= {56'h0, TYPE_IDLE, SYNC_CONTROL};
      block_client <= NO_CLIENT;
    end else begin
      block        <= block_next;
      block_client <= NO_CLIENT;
      if (output_kind != KIND_OVERHEAD && output_kind != KIND_EMPTY) block_client <= output_client;
    end

endmodule
