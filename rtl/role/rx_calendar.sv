// Receive frame search and lock, receive calendar selection and demapping of each position to its client.
module rx_calendar
  import lane_pkg::*;
#(
  parameter int VARIANT     = 0,
  parameter int DATA_CYCLES = FRAME_DATA,
  localparam int SLOTS      = slots_of(VARIANT),
  localparam int PAIR_BITS  = $clog2(SLOTS / 2)
) (
  input  logic                 clk_rx,
  input  logic                 rst_rx,

  input  logic [131:0]         rx_blocks,
  input  logic                 rx_valid,

  // RECEIVE CALENDAR MEMORY
  output logic [PAIR_BITS:0]   calendar_address,  // {calendar, slot pair}
  input  logic [1:0][6:0]      calendar_entry,    // even and odd slot, one cycle after the address

  // DEMAPPED BLOCKS
  output logic [1:0]           client_valid,
  output logic [1:0][6:0]      client_id,
  output logic [1:0][65:0]     client_block,
  output logic [1:0]           client_report,
  output logic                 resync,

  // OVERHEAD FOR THE SWITCH HANDSHAKE
  output logic                 oh_rx_valid,
  output logic [63:0]          oh_rx_fields,
  output logic                 rx_frame_locked,

  // STATUS
  output logic                 block_phase,
  output logic [5:0]           frame_index,
  output logic                 calendar_in_use,
  output logic                 calendar_known,
  output logic                 switch_armed,
  output logic                 oh_crc_error,
  output logic                 lock_lost
);

  localparam int HALF        = SLOTS / 2;
  localparam int ROUNDS      = DATA_CYCLES / HALF;
  localparam bit SPREAD      = ROUNDS < SLOTS;  // reports run on across frames
  localparam int STRIDE      = SPREAD ? 1 : ROUNDS / SLOTS;  // rounds between two client reports
  localparam int COUNT_BITS  = $clog2(DATA_CYCLES + 1);
  localparam int ROUND_BITS  = $clog2(STRIDE + 1);

  if (DATA_CYCLES % 40 != 0) begin : frame_check
    $error("DATA_CYCLES must be a multiple of 40");
  end

  function automatic logic is_overhead(input logic [17:0] head, input logic [7:0] marker);
    return head[1:0] == SYNC_CONTROL && head[9:2] == TYPE_OVERHEAD && head[17:10] == marker;
  endfunction

  // OVERHEAD CRC AS AN XOR MATRIX
  // The CRC runs over OH0 payload bits 8 to 63, then OH1 payload bits 8 to 47.
  // It is written out as one XOR per result bit because the bit-serial form
  // synthesizes into a chain about twelve LUTs deep.
  // Mask of result bit i in bits 96i + 95 to 96i, kept flat for Icarus.
  typedef logic [16*96-1:0] crc_masks_t;

  function automatic crc_masks_t overhead_masks();
    crc_masks_t  masks;
    logic [15:0] crc;
    masks = '0;
    for (int j = 0; j < 96; j++) begin
      crc = '0;
      for (int k = 0; k < 96; k++) crc = crc16_bit(crc, k == j);
      for (int i = 0; i < 16; i++) masks[96*i + j] = crc[i];
    end
    return masks;
  endfunction

  function automatic logic [15:0] overhead_seed();
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 0; k < 96; k++) crc = crc16_bit(crc, 1'b0);
    return crc;
  endfunction

  localparam crc_masks_t  OVERHEAD_MASKS = overhead_masks();
  localparam logic [15:0] OVERHEAD_SEED  = overhead_seed();

  // UNIT RESET
  logic unit_reset;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) unit_reset <= 1'b1;
    else unit_reset <= 1'b0;

  // INPUT REGISTERS
  logic        in_valid;
  logic [65:0] in_block0;
  logic [65:0] in_block1;

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) in_valid <= 1'b0;
    else in_valid <= rx_valid;

  always_ff @(posedge clk_rx)
    if (rx_valid) {in_block1, in_block0} <= rx_blocks;

  // OVERHEAD MARKERS
  // Each block is classified a cycle ahead of the search, so the lock state
  // sees only flags.
  logic        scan_valid;
  logic [65:0] scan_block0;
  logic [65:0] scan_block1;
  logic [1:0]  scan_oh0;
  logic [1:0]  scan_oh1;
  logic [65:0] last_block1;  // position 1 of the previous valid cycle
  logic        last_oh0;
  logic        last_present;

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      scan_valid   <= 1'b0;
      last_present <= 1'b0;
    end else begin
      scan_valid <= in_valid;
      if (scan_valid) last_present <= 1'b1;
    end

  always_ff @(posedge clk_rx) begin
    if (in_valid) begin
      scan_block0 <= in_block0;
      scan_block1 <= in_block1;
      scan_oh0    <= {is_overhead(in_block1[17:0], OH0_MARKER), is_overhead(in_block0[17:0], OH0_MARKER)};
      scan_oh1    <= {is_overhead(in_block1[17:0], OH1_MARKER), is_overhead(in_block0[17:0], OH1_MARKER)};
    end
    if (scan_valid) begin
      last_block1 <= scan_block1;
      last_oh0    <= scan_oh0[1];
    end
  end

  // OVERHEAD SEARCH IN BOTH PHASES
  logic [1:0] candidate;

  assign candidate[0] = scan_valid && scan_oh0[0] && scan_oh1[1];
  assign candidate[1] = scan_valid && last_present && last_oh0 && scan_oh1[0];

  // FRAME LOCK
  typedef enum logic [1:0] {SEARCH, CONFIRM, LOCKED} lock_state_t;

  lock_state_t           state, state_next;
  logic                  phase, phase_next;
  logic [COUNT_BITS-1:0] count, count_next;  // paired cycles since the last overhead position
  logic                  count_end, count_end_next;  // count is DATA_CYCLES
  logic [1:0]            misses, misses_next;
  logic                  overhead_cycle;
  logic                  gained;
  logic                  lost;

  always_comb begin
    state_next     = state;
    phase_next     = phase;
    count_next     = count;
    count_end_next = count_end;
    misses_next    = misses;
    overhead_cycle = 1'b0;
    gained         = 1'b0;
    lost           = 1'b0;

    if (scan_valid) begin
      count_next     = count + 1'b1;
      count_end_next = count == COUNT_BITS'(DATA_CYCLES - 1);
      unique case (state)
        SEARCH:
          if (|candidate) begin
            state_next = CONFIRM;
            phase_next     = !candidate[0];
            count_next     = '0;
            count_end_next = 1'b0;
          end
        CONFIRM:
          if (count_end) begin
            if (candidate[phase]) begin
              state_next     = LOCKED;
              count_next     = '0;
              count_end_next = 1'b0;
              misses_next    = '0;
              overhead_cycle = 1'b1;
              gained         = 1'b1;
            end else if (|candidate) begin
              phase_next     = !candidate[0];
              count_next     = '0;
              count_end_next = 1'b0;
            end else begin
              state_next = SEARCH;
            end
          end
        LOCKED:
          if (count_end) begin
            overhead_cycle = 1'b1;
            count_next     = '0;
            count_end_next = 1'b0;
            if (candidate[phase]) begin
              misses_next = '0;
            end else if (misses == 2'd2) begin
              state_next = SEARCH;
              lost       = 1'b1;
            end else begin
              misses_next = misses + 1'b1;
            end
          end
        default: state_next = SEARCH;
      endcase
    end
  end

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      state     <= SEARCH;
      phase     <= 1'b0;
      count     <= '0;
      count_end <= 1'b0;
      misses    <= '0;
    end else begin
      state     <= state_next;
      phase     <= phase_next;
      count     <= count_next;
      count_end <= count_end_next;
      misses    <= misses_next;
    end

  // RE-PAIRING
  // In phase 1 the overhead starts at position 1, so the previous cycle's
  // position 1 becomes position 0 of the paired cycle. The pairing follows the
  // registered phase. The phase changes only in cycles that end unlocked,
  // whose paired blocks nothing uses, and this keeps the search decision off
  // the select of 132 multiplexers.
  logic        paired_valid;
  logic [65:0] paired0;
  logic [65:0] paired1;
  logic        paired_overhead;
  logic        paired_found;
  logic        paired_locked;
  logic        paired_gained;
  logic        paired_lost;

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      paired_valid    <= 1'b0;
      paired_overhead <= 1'b0;
      paired_found    <= 1'b0;
      paired_locked   <= 1'b0;
      paired_gained   <= 1'b0;
      paired_lost     <= 1'b0;
    end else begin
      paired_valid    <= scan_valid;
      paired_overhead <= overhead_cycle;
      paired_found    <= candidate[phase];
      paired_locked   <= state_next == LOCKED;
      paired_gained   <= gained;
      paired_lost     <= lost;
    end

  always_ff @(posedge clk_rx) begin
    paired0 <= phase ? last_block1 : scan_block0;
    paired1 <= phase ? scan_block0 : scan_block1;
  end

  // OVERHEAD CRC
  logic [95:0] covered;
  logic [15:0] paired_crc;

  assign covered = {paired1[49:10], paired0[65:10]};

  for (genvar i = 0; i < 16; i++) begin : crc_bit
    assign paired_crc[i] = ^(covered & OVERHEAD_MASKS[96*i +: 96]) ^ OVERHEAD_SEED[i];
  end

  logic        frame_valid;
  logic [65:0] frame0;
  logic [65:0] frame1;
  logic        frame_overhead;
  logic        frame_found;
  logic        frame_locked;
  logic        frame_gained;
  logic        frame_lost;
  logic        frame_crc_ok;

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      frame_valid    <= 1'b0;
      frame_overhead <= 1'b0;
      frame_found    <= 1'b0;
      frame_locked   <= 1'b0;
      frame_gained   <= 1'b0;
      frame_lost     <= 1'b0;
      frame_crc_ok   <= 1'b0;
    end else begin
      frame_valid    <= paired_valid;
      frame_overhead <= paired_valid && paired_overhead;
      frame_found    <= paired_found;
      frame_locked   <= paired_locked;
      frame_gained   <= paired_valid && paired_gained;
      frame_lost     <= paired_valid && paired_lost;
      frame_crc_ok   <= paired_crc == paired1[65:50];
    end

  always_ff @(posedge clk_rx) begin
    frame0 <= paired0;
    frame1 <= paired1;
  end

  // CALENDAR IN USE
  logic       field_c;
  logic       field_sp;
  logic       field_spc;
  logic [5:0] field_index;
  logic       frame_start;
  logic       overhead_good;

  assign field_index   = frame0[23:18];
  assign field_c       = frame0[24];
  assign field_sp      = frame0[46];
  assign field_spc     = frame0[47];
  assign frame_start   = frame_overhead && frame_locked;
  assign overhead_good = frame_start && frame_found && frame_crc_ok;

  logic       in_use, in_use_next;
  logic       known, known_next;
  logic       armed, armed_next;
  logic       target, target_next;
  logic       mismatch, mismatch_next;
  logic       take_first, take_first_next;
  logic [5:0] index, index_next;

  always_comb begin
    in_use_next     = in_use;
    known_next      = known;
    armed_next      = armed && !frame_gained;
    target_next     = target;
    mismatch_next   = mismatch && !frame_gained;
    take_first_next = take_first || frame_gained;
    index_next      = index;

    if (frame_start) begin
      index_next = overhead_good ? field_index : (index >= 6'd39 ? 6'd0 : index + 1'b1);

      if (armed_next && index_next == 6'd0) begin
        in_use_next = target;
        armed_next  = 1'b0;
      end

      if (overhead_good) begin
        if (take_first_next) begin
          in_use_next     = field_c;
          known_next      = 1'b1;
          take_first_next = 1'b0;
        end

        if (field_sp && field_spc != in_use_next) begin
          armed_next  = 1'b1;
          target_next = field_spc;
        end

        // Two overheads in a row naming the other calendar win without an announcement.
        if (field_c == in_use_next || armed_next) begin
          mismatch_next = 1'b0;
        end else if (mismatch_next) begin
          in_use_next   = field_c;
          mismatch_next = 1'b0;
        end else begin
          mismatch_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      in_use     <= 1'b0;
      known      <= 1'b0;
      armed      <= 1'b0;
      target     <= 1'b0;
      mismatch   <= 1'b0;
      take_first <= 1'b1;
      index      <= '0;
    end else begin
      in_use     <= in_use_next;
      known      <= known_next;
      armed      <= armed_next;
      target     <= target_next;
      mismatch   <= mismatch_next;
      take_first <= take_first_next;
      index      <= index_next;
    end

  // OVERHEAD OUTPUTS AND STATUS
  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      oh_rx_valid     <= 1'b0;
      oh_crc_error    <= 1'b0;
      lock_lost       <= 1'b0;
      rx_frame_locked <= 1'b0;
    end else begin
      oh_rx_valid  <= overhead_good;
      oh_crc_error <= frame_start && frame_found && !frame_crc_ok;
      lock_lost    <= frame_lost;
      if (frame_valid) rx_frame_locked <= frame_locked;
    end

  always_ff @(posedge clk_rx)
    if (overhead_good) oh_rx_fields <= frame0[65:2];

  assign block_phase     = phase;
  assign frame_index     = index;
  assign calendar_in_use = in_use;
  assign calendar_known  = known;
  assign switch_armed    = armed;

  // SLOT PAIR AND REPORT ROUND
  // No data cycle is demapped from the gain of the lock until a good overhead
  // has named the calendar, because in_use may still hold the calendar of a
  // reset or of the last lock.
  logic                  frame_data;
  logic [PAIR_BITS-1:0]  pair;
  logic [ROUND_BITS-1:0] stride;
  logic [6:0]            report_client;

  assign frame_data       = frame_valid && frame_locked && !frame_overhead && !take_first;
  assign calendar_address = {in_use, pair};

  // With fewer rounds than clients (short testbench frames in variant B) the
  // report order is not restarted by the frame, so every client still reports
  // once in every ceil(SLOTS / rounds) frames and at most one client per round.
  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      pair          <= '0;
      stride        <= '0;
      report_client <= '0;
    end else if (frame_start) begin
      pair          <= '0;
      stride        <= '0;
      if (!SPREAD) report_client <= '0;
    end else if (frame_data && pair == PAIR_BITS'(HALF - 1)) begin
      pair <= '0;
      if (stride == ROUND_BITS'(STRIDE - 1)) begin
        stride <= '0;
        if (SPREAD && report_client == 7'(SLOTS - 1)) report_client <= '0;
        else if (report_client != 7'(SLOTS)) report_client <= report_client + 1'b1;
      end else begin
        stride <= stride + 1'b1;
      end
    end else if (frame_data) begin
      pair <= pair + 1'b1;
    end

  // DEMAP
  logic              entry_data;
  logic              entry_gained;
  logic [1:0][65:0]  entry_block;
  logic              entry_due;
  logic [6:0]        entry_report;

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      entry_data   <= 1'b0;
      entry_gained <= 1'b0;
      entry_due    <= 1'b0;
    end else begin
      entry_data   <= frame_data;
      entry_gained <= frame_gained;
      entry_due    <= stride == '0 && report_client != 7'(SLOTS);
    end

  always_ff @(posedge clk_rx) begin
    entry_block  <= {frame1, frame0};
    entry_report <= report_client;
  end

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      client_valid  <= '0;
      client_report <= '0;
      resync        <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        client_valid[p]  <= entry_data && calendar_entry[p] < 7'(SLOTS);
        client_report[p] <= entry_data && entry_due && calendar_entry[p] == entry_report;
      end
      resync <= entry_gained;
    end

  always_ff @(posedge clk_rx) begin
    client_id    <= calendar_entry;
    client_block <= entry_block;
  end

endmodule
