// Transmit frame counter, overhead blocks and the A and B calendars with their switch handshake.
module tx_calendar
  import lane_pkg::*;
#(
  parameter int VARIANT     = 0,
  parameter int DATA_CYCLES = FRAME_DATA
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [15:0]     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     reg_wdata,       // upper bits carry no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic            reg_err,

  input  logic            oh_valid,        // good received overhead, from oh_cross
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     oh_fields,       // only the switch fields are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            rx_locked,
  input  logic            rx_aligned,

  output logic            sched_overhead,
  output logic            sched_data,
  output logic [1:0][6:0] sched_client,
  output logic [131:0]    oh_blocks        // held from the cycle after sched_overhead
);

  localparam int SLOTS      = slots_of(VARIANT);
  localparam int SLOT_PAIRS      = SLOTS / 2;
  localparam int CYCLE_BITS = $clog2(DATA_CYCLES + 1);
  localparam int PAIR_BITS  = $clog2(SLOT_PAIRS);
  localparam int SLOT_BITS  = $clog2(SLOTS);

  if (DATA_CYCLES % MULTIFRAME != 0 || DATA_CYCLES < MULTIFRAME) begin : bad_frame
    $error("DATA_CYCLES must be a positive multiple of 40");
  end

  // LOCAL RESETS
  // Each calendar and the rest of the unit take their own copy, so the shell's
  // reset reaches one flop here and leaves it a cycle later.
  logic [1:0] calendar_reset;
  logic       reset;

  for (genvar c = 0; c < 2; c++) begin : calendar_reset_copy
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) calendar_reset[c] <= 1'b1;
      else calendar_reset[c] <= 1'b0;
  end

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) reset <= 1'b1;
    else reset <= 1'b0;

  // FRAME COUNTER
  // The overhead cycle and the multiframe boundary are registered from the
  // last data cycle, to keep the cycle compare off the overhead fields.
  logic [CYCLE_BITS-1:0] cycle;  // 0 is the overhead cycle
  logic [PAIR_BITS-1:0]  pair;
  logic [5:0]            frame;
  logic                  overhead_cycle;
  logic                  boundary;
  logic                  last_cycle;

  assign last_cycle = cycle == CYCLE_BITS'(DATA_CYCLES);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      cycle          <= '0;
      pair           <= '0;
      frame          <= '0;
      overhead_cycle <= 1'b1;
      boundary       <= 1'b1;
    end else begin
      overhead_cycle <= last_cycle;
      boundary       <= last_cycle && frame == 6'(MULTIFRAME - 1);
      if (last_cycle) begin
        cycle <= '0;
        frame <= frame == 6'(MULTIFRAME - 1) ? '0 : frame + 6'd1;
      end else begin
        cycle <= cycle + 1'b1;
      end
      if (!overhead_cycle) pair <= pair == PAIR_BITS'(SLOT_PAIRS - 1) ? '0 : pair + 1'b1;
    end

  // CALENDARS
  logic [1:0][SLOTS-1:0][6:0]   calendar;
  logic [1:0][SLOTS-1:0]        used;        // client already holds a slot in that calendar
  logic                         in_use;

  // SWITCH STATE
  localparam logic [1:0] SWITCH_IDLE     = 2'd0;
  localparam logic [1:0] SWITCH_REQUEST  = 2'd1;
  localparam logic [1:0] SWITCH_ANNOUNCE = 2'd2;

  logic [1:0] switch_state;
  logic [7:0] switch_number;
  logic       acknowledge_mode;   // latched with the request
  logic       acknowledged;
  logic [7:0] wait_count;
  logic       switch_done;

  logic       announce_now;
  logic       switch_now;
  logic       waited;

  assign waited       = acknowledge_mode ? acknowledged : wait_count <= 8'd1;
  assign announce_now = boundary && switch_state == SWITCH_REQUEST && waited;
  assign switch_now   = boundary && switch_state == SWITCH_ANNOUNCE;

  // RECEIVED OVERHEAD
  // Registered at the input, because the alignment flag comes from the far
  // side of the die.
  logic        overhead_valid;
  logic [19:0] overhead_fields;   // switch fields, bits 43:24
  logic        locked;
  logic        aligned;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      overhead_valid <= 1'b0;
      locked         <= 1'b0;
      aligned        <= 1'b0;
    end else begin
      overhead_valid <= oh_valid;
      locked         <= rx_locked;
      aligned        <= rx_aligned;
    end

  always_ff @(posedge clk) overhead_fields <= oh_fields[43:24];

  logic       accept;
  logic       far_request;
  logic       far_request_cal;
  logic [7:0] far_request_number;
  logic       far_ack;
  logic       far_ack_cal;
  logic [7:0] far_ack_number;

  assign accept             = overhead_valid && locked && aligned;
  assign far_request        = overhead_fields[0];
  assign far_request_cal    = overhead_fields[1];
  assign far_request_number = overhead_fields[9:2];
  assign far_ack            = overhead_fields[10];
  assign far_ack_cal        = overhead_fields[11];
  assign far_ack_number     = overhead_fields[19:12];

  // Our own acknowledge, sent for the request on the line only.
  logic [1:0] rx_cal_ready;
  logic       reply;
  logic       reply_cal;
  logic [7:0] reply_number;
  logic [19:0] oh_status;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reply        <= 1'b0;
      reply_cal    <= 1'b0;
      reply_number <= '0;
      oh_status    <= '0;
    end else if (accept) begin
      oh_status <= {far_request_number, far_request_cal, far_request, far_ack_number, far_ack_cal, far_ack};
      if (far_request && rx_cal_ready[far_request_cal]) begin
        reply        <= 1'b1;
        reply_cal    <= far_request_cal;
        reply_number <= far_request_number;
      end else begin
        reply <= 1'b0;
      end
    end

  // REGISTER DECODE
  // A request is registered, its address decoded in the next cycle, its slot
  // entry and the used flag of its new client selected over the two cycles
  // after that, checked in the fifth and acted on in the sixth. A calendar
  // write lands a cycle after its answer. The lookups over 160 entries need
  // the two stages in variant B.
  localparam logic [15:0] CAL_CONTROL  = 16'h0000;
  localparam logic [15:0] CAL_STATUS   = 16'h0004;
  localparam logic [15:0] RX_CAL_READY = 16'h0008;
  localparam logic [15:0] OH_STATUS    = 16'h000C;

  // CAL_B starts on the first 256-byte page after CAL_A, which is 0x0300 with 80 slots.
  localparam logic [15:0] CAL_A_BASE = 16'h0100;
  localparam logic [15:0] CAL_B_BASE = 16'((32'h0100 + 4 * SLOTS + 32'hFF) & 32'hFF00);

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [15:0] access_data;

  always_ff @(posedge clk or posedge reset)
    if (reset) access_valid <= 1'b0;
    else access_valid <= reg_req;

  always_ff @(posedge clk)
    if (reg_req) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_data  <= reg_wdata[15:0];
    end

  logic        in_cal_a;
  logic        in_cal_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] slot_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_cal_a    = access_addr >= CAL_A_BASE && access_addr < CAL_A_BASE + 16'(4 * SLOTS);
  assign in_cal_b    = access_addr >= CAL_B_BASE && access_addr < CAL_B_BASE + 16'(4 * SLOTS);
  assign slot_offset = access_addr - (in_cal_b ? CAL_B_BASE : CAL_A_BASE);

  // An access is carried through the three lookup stages in one record.
  typedef struct packed {
    logic                 write;
    logic [15:0]          addr;
    logic [15:0]          data;
    logic                 slot_access;
    logic                 cal;
    logic [SLOT_BITS-1:0] slot;
  } access_t;

  logic    lookup_valid;
  access_t lookup;

  always_ff @(posedge clk or posedge reset)
    if (reset) lookup_valid <= 1'b0;
    else lookup_valid <= access_valid;

  always_ff @(posedge clk) begin
    lookup.write       <= access_write;
    lookup.addr        <= access_addr;
    lookup.data        <= access_data;
    lookup.slot_access <= (in_cal_a || in_cal_b) && access_addr[1:0] == 2'b00;
    lookup.cal         <= in_cal_b;
    lookup.slot        <= slot_offset[SLOT_BITS+1:2];
  end

  // SLOT LOOKUP
  // First stage picks within groups of eight slots, the second picks the group.
  // The first stage is an AND-OR of one-hot picks over the calendar and the
  // low slot bits, decoded once for every group, because it maps into fewer
  // LUT4 than a calendar select followed by an indexed one.
  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS      = (SLOTS + GROUP_SLOTS - 1) / GROUP_SLOTS;
  localparam int GROUP_BITS  = SLOT_BITS - 3;

  logic [1:0][GROUP_SLOTS-1:0] entry_pick;

  always_comb
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < GROUP_SLOTS; i++)
        entry_pick[c][i] = lookup.cal == 1'(c) && lookup.slot[2:0] == 3'(i);

  // Slot s of calendar c, with unused slots of the last group reading as empty
  function automatic logic [6:0] slot_entry_of(input logic [1:0][SLOTS-1:0][6:0] entries, input int c, input int s);
    return s < SLOTS ? entries[c][s] : NO_CLIENT;
  endfunction

  logic                   select_valid;
  access_t                select;
  logic [GROUPS-1:0][6:0] select_entry;
  logic [GROUPS-1:0]      select_used;

  always_ff @(posedge clk or posedge reset)
    if (reset) select_valid <= 1'b0;
    else select_valid <= lookup_valid;

  logic [GROUPS-1:0][6:0] slot_group_entry;

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      slot_group_entry[g] = '0;
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < GROUP_SLOTS; i++)
          slot_group_entry[g] |= {7{entry_pick[c][i]}} & slot_entry_of(calendar, c, g * GROUP_SLOTS + i);
    end

  always_ff @(posedge clk) begin
    select       <= lookup;
    select_entry <= slot_group_entry;
    for (int g = 0; g < GROUPS; g++) begin
      select_used[g] <= 1'b0;
      for (int i = 0; i < GROUP_SLOTS; i++)
        if (g * GROUP_SLOTS + i < SLOTS && lookup.data[2:0] == 3'(i))
          select_used[g] <= used[lookup.cal][g * GROUP_SLOTS + i];
    end
  end

  logic       check_valid;
  access_t    check;
  logic [6:0] lookup_entry;
  logic       lookup_used;   // new client already holds a slot

  always_ff @(posedge clk or posedge reset)
    if (reset) check_valid <= 1'b0;
    else check_valid <= select_valid;

  always_ff @(posedge clk) begin
    check        <= select;
    lookup_entry <= select_entry[GROUP_BITS'(select.slot >> 3)];
    lookup_used  <= select_used[GROUP_BITS'(select.data[SLOT_BITS-1:3])];
  end

  logic [6:0] new_entry;

  assign new_entry = check.data[6:0];

  logic                 request;       // decoded request, acted on in this cycle
  logic                 write;
  logic                 at_control;    // register decoded a stage early
  logic                 at_status;
  logic                 at_rx_ready;
  logic                 at_oh_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]          data;          // bit 7 carries no field
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 slot_access;
  logic                 slot_cal;
  logic [SLOT_BITS-1:0] slot;
  logic [6:0]           slot_entry;
  logic                 entry_legal;

  always_ff @(posedge clk or posedge reset)
    if (reset) request <= 1'b0;
    else request <= check_valid;

  always_ff @(posedge clk) begin
    write        <= check.write;
    at_control   <= check.addr == CAL_CONTROL;
    at_status    <= check.addr == CAL_STATUS;
    at_rx_ready  <= check.addr == RX_CAL_READY;
    at_oh_status <= check.addr == OH_STATUS;
    data        <= check.data;
    slot_access <= check.slot_access;
    slot_cal    <= check.cal;
    slot        <= check.slot;
    slot_entry  <= lookup_entry;
    entry_legal <= new_entry == NO_CLIENT
                   || (new_entry < 7'(SLOTS) && (!lookup_used || new_entry == lookup_entry));
  end

  logic cal_writable;
  logic request_write;

  assign cal_writable  = switch_state == SWITCH_IDLE && slot_cal != in_use;
  assign request_write = request && write && at_control && data[0];

  logic [7:0] wait_setting;
  logic       acknowledge_setting;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reg_ack             <= 1'b0;
      reg_err             <= 1'b0;
      reg_rdata           <= '0;
      wait_setting        <= 8'd1;
      acknowledge_setting <= 1'b1;
      rx_cal_ready        <= 2'b01;
    end else begin
      reg_ack   <= request;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (request) begin
        if (write) begin
          if (at_control) begin
            if (data[0] && switch_state != SWITCH_IDLE) begin
              reg_err <= 1'b1;
            end else begin
              acknowledge_setting <= data[1];
              wait_setting        <= data[15:8];
            end
          end else if (at_rx_ready) begin
            rx_cal_ready <= data[1:0];
          end else if (!slot_access || !cal_writable || !entry_legal) begin
            reg_err <= 1'b1;
          end
        end else begin
          if (at_control)        reg_rdata <= {16'h0, wait_setting, 6'h0, acknowledge_setting, 1'b0};
          else if (at_status)    reg_rdata <= {15'h0, switch_done, switch_number, 5'h0, switch_state, in_use};
          else if (at_rx_ready)  reg_rdata <= {30'h0, rx_cal_ready};
          else if (at_oh_status) reg_rdata <= {12'h0, oh_status};
          else if (slot_access)  reg_rdata <= {25'h0, slot_entry};
          else                   reg_err   <= 1'b1;
        end
      end
    end

  // CALENDAR WRITES
  // Registered before the write decode, because the 160 write enables are too
  // far from the legality check to share its cycle.
  logic                 calendar_write;
  logic [1:0]           commit;
  logic [SLOT_BITS-1:0] commit_slot;
  logic [6:0]           commit_entry;
  logic [6:0]           commit_old_entry;

  assign calendar_write = request && write && slot_access && cal_writable && entry_legal;

  always_ff @(posedge clk or posedge reset)
    if (reset) commit <= '0;
    else commit <= {calendar_write && slot_cal, calendar_write && !slot_cal};

  always_ff @(posedge clk) begin
    commit_slot      <= slot;
    commit_entry     <= data[6:0];
    commit_old_entry <= slot_entry;
  end

  for (genvar c = 0; c < 2; c++) begin : calendar_store
    logic [SLOTS-1:0][6:0] entries;
    logic [SLOTS-1:0]      taken;

    always_ff @(posedge clk or posedge calendar_reset[c])
      if (calendar_reset[c]) begin
        for (int s = 0; s < SLOTS; s++) entries[s] <= NO_CLIENT;
        taken <= '0;
      end else if (commit[c]) begin
        entries[commit_slot] <= commit_entry;
        if (commit_old_entry != NO_CLIENT) taken[commit_old_entry[SLOT_BITS-1:0]] <= 1'b0;
        if (commit_entry != NO_CLIENT) taken[commit_entry[SLOT_BITS-1:0]] <= 1'b1;
      end

    assign calendar[c] = entries;
    assign used[c]     = taken;
  end

  // SWITCH SEQUENCE
  logic status_read;

  assign status_read = request && !write && at_status;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      switch_state     <= SWITCH_IDLE;
      switch_number    <= '0;
      acknowledge_mode <= 1'b1;
      acknowledged     <= 1'b0;
      wait_count       <= '0;
      in_use           <= 1'b0;
      switch_done      <= 1'b0;
    end else begin
      if (status_read) switch_done <= 1'b0;

      case (switch_state)
        SWITCH_IDLE:
          if (request_write) begin
            switch_state     <= SWITCH_REQUEST;
            switch_number    <= switch_number + 8'd1;
            acknowledge_mode <= data[1];
            acknowledged     <= 1'b0;
            wait_count       <= data[15:8];
          end
        SWITCH_REQUEST: begin
          if (accept && far_ack && far_ack_cal == !in_use && far_ack_number == switch_number)
            acknowledged <= 1'b1;
          if (announce_now) switch_state <= SWITCH_ANNOUNCE;
          else if (boundary && !acknowledge_mode) wait_count <= wait_count - 8'd1;
        end
        default:
          if (switch_now) begin
            switch_state <= SWITCH_IDLE;
            in_use       <= !in_use;
            switch_done  <= 1'b1;
          end
      endcase
    end

  // SCHEDULE
  // Two stages, four pairs a group and then the group, so the schedule
  // follows the frame counter by two cycles. The first stage picks with a
  // one-hot word over the calendar in use and the low pair bits, as the slot
  // lookup does.
  localparam int GROUP_PAIRS      = 4;
  localparam int PAIR_GROUPS      = (SLOT_PAIRS + GROUP_PAIRS - 1) / GROUP_PAIRS;
  localparam int PAIR_GROUP_BITS  = PAIR_BITS - 2;

  logic                              early_overhead;
  logic                              early_data;
  logic [PAIR_GROUP_BITS-1:0]        early_group;
  logic [1:0][PAIR_GROUPS-1:0][6:0]  early_client;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      early_overhead <= 1'b0;
      early_data     <= 1'b0;
    end else begin
      early_overhead <= overhead_cycle;
      early_data     <= !overhead_cycle;
    end

  // Slot b of the pair that the low bits of a pair index pick in group g
  function automatic logic [6:0] group_entry(input logic [SLOTS-1:0][6:0] entries, input int g, input int b,
                                             input logic [1:0] low);
    group_entry = NO_CLIENT;
    for (int i = 0; i < GROUP_PAIRS; i++)
      if (g * GROUP_PAIRS + i < SLOT_PAIRS && low == 2'(i))
        group_entry = entries[2 * (g * GROUP_PAIRS + i) + b];
  endfunction

  logic [1:0][GROUP_PAIRS-1:0]      schedule_pick;
  logic [1:0][PAIR_GROUPS-1:0][6:0] schedule_entry;

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < GROUP_PAIRS; i++)
        schedule_pick[c][i] = in_use == 1'(c) && pair[1:0] == 2'(i);

    for (int p = 0; p < 2; p++)
      for (int g = 0; g < PAIR_GROUPS; g++) begin
        schedule_entry[p][g] = '0;
        for (int c = 0; c < 2; c++)
          for (int i = 0; i < GROUP_PAIRS; i++)
            schedule_entry[p][g] |= {7{schedule_pick[c][i]}}
                                    & slot_entry_of(calendar, c, 2 * (g * GROUP_PAIRS + i) + p);
      end
  end

  always_ff @(posedge clk) begin
    early_group  <= pair[PAIR_BITS-1:2];
    early_client <= schedule_entry;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      sched_overhead <= 1'b0;
      sched_data     <= 1'b0;
      sched_client   <= {NO_CLIENT, NO_CLIENT};
    end else begin
      sched_overhead <= early_overhead;
      sched_data     <= early_data;
      for (int p = 0; p < 2; p++)
        sched_client[p] <= early_data ? early_client[p][early_group] : NO_CLIENT;
    end

  // OVERHEAD FIELDS
  logic       requesting;
  logic       pending;
  logic [7:0] entry_a0, entry_a1, entry_b0, entry_b1;

  assign requesting = switch_state == SWITCH_REQUEST
                      || (switch_state == SWITCH_ANNOUNCE && !switch_now);
  assign pending    = announce_now || (switch_state == SWITCH_ANNOUNCE && !switch_now);

  // The entries are looked up a frame ahead, during the data cycles, because
  // the lookup by frame index is too deep for the overhead cycle itself. The
  // next frame's index has a register of its own, so no adder comes first.
  logic [5:0] next_frame;

  always_ff @(posedge clk or posedge reset)
    if (reset) next_frame <= 6'd1;
    else if (last_cycle) next_frame <= next_frame == 6'(MULTIFRAME - 1) ? '0 : next_frame + 6'd1;

  // The lookup itself takes two stages like the schedule's, four pairs a
  // group and then the group. The entries reach the overhead from the
  // calendar as it stood two cycles before the overhead cycle.
  logic [1:0][1:0][PAIR_GROUPS-1:0][6:0] entry_group;   // by calendar, slot of the pair, group

  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++)
      for (int b = 0; b < 2; b++)
        for (int g = 0; g < PAIR_GROUPS; g++)
          entry_group[c][b][g] <= group_entry(calendar[c], g, b, next_frame[1:0]);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      entry_a0 <= {1'b0, NO_CLIENT};
      entry_a1 <= {1'b0, NO_CLIENT};
      entry_b0 <= {1'b0, NO_CLIENT};
      entry_b1 <= {1'b0, NO_CLIENT};
    end else if (!overhead_cycle) begin
      entry_a0 <= {1'b0, NO_CLIENT};
      entry_a1 <= {1'b0, NO_CLIENT};
      entry_b0 <= {1'b0, NO_CLIENT};
      entry_b1 <= {1'b0, NO_CLIENT};
      if (next_frame < 6'(SLOT_PAIRS)) begin
        entry_a0 <= {1'b0, entry_group[0][0][next_frame[PAIR_BITS-1:2]]};
        entry_a1 <= {1'b0, entry_group[0][1][next_frame[PAIR_BITS-1:2]]};
        entry_b0 <= {1'b0, entry_group[1][0][next_frame[PAIR_BITS-1:2]]};
        entry_b1 <= {1'b0, entry_group[1][1][next_frame[PAIR_BITS-1:2]]};
      end
    end

  logic [63:0] oh0_payload;
  logic [47:0] oh1_payload;  // without its CRC

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      oh0_payload <= '0;
      oh1_payload <= '0;
    end else if (overhead_cycle) begin
      oh0_payload <= {18'h0,
                      pending && !in_use, pending,
                      reply ? reply_number : 8'h0, reply && reply_cal, reply,
                      requesting ? switch_number : 8'h0, requesting && !in_use, requesting,
                      !(locked && aligned),
                      switch_now ? !in_use : in_use,
                      frame, OH0_MARKER, TYPE_OVERHEAD};
      oh1_payload <= {entry_b1, entry_b0, entry_a1, entry_a0, OH1_MARKER, TYPE_OVERHEAD};
    end

  // OVERHEAD CRC
  // Two stages, OH0 then OH1, because the builders use the blocks only six
  // cycles after the overhead is scheduled.
  logic [15:0] oh0_crc;
  logic [15:0] oh0_crc_next;
  logic [15:0] oh_crc;

  always_comb begin
    oh0_crc_next = 16'hFFFF;
    for (int i = 8; i < 64; i++) oh0_crc_next = crc16_bit(oh0_crc_next, oh0_payload[i]);
    oh_crc = oh0_crc;
    for (int i = 8; i < 48; i++) oh_crc = crc16_bit(oh_crc, oh1_payload[i]);
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      oh0_crc   <= '0;
      oh_blocks <= '0;
    end else begin
      oh0_crc   <= oh0_crc_next;
      oh_blocks <= {oh_crc, oh1_payload, SYNC_CONTROL, oh0_payload, SYNC_CONTROL};
    end

endmodule
