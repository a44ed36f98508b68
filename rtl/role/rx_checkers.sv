// Two receive checkers, one per block position, sharing the per-client state.
module rx_checkers
  import lane_pkg::*;
#(
  parameter int  VARIANT     = 0,
  localparam int SLOTS       = slots_of(VARIANT),
  localparam int CLIENT_BITS = $clog2(SLOTS)
) (
  input  logic              clk_rx,
  input  logic              rst_rx,

  input  logic [1:0]        client_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // valid client numbers fit in CLIENT_BITS
  input  logic [1:0][6:0]   client_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][65:0]  client_block,
  input  logic [1:0]        client_report,
  input  logic              resync,
  input  logic [47:0]       time_count_rx,

  output logic [1:0]        packet_valid,
  output rx_event_t [1:0]   packet_event,
  output logic [1:0]        report_valid,
  output rx_event_t [1:0]   report_event
);

  localparam int    STATE_BITS = 274;
  localparam string STYLE      = VARIANT == 0 ? "distributed" : "block";
  localparam int    GROUPS     = 4;  // copies of each read select
  localparam int    GROUP_BITS = (STATE_BITS + GROUPS - 1) / GROUPS;

  // UNIT RESETS
  // One copy for each checker and one for the shared tables.
  logic checker_reset0;
  logic checker_reset1;
  logic table_reset;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) checker_reset0 <= 1'b1;
    else checker_reset0 <= 1'b0;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) checker_reset1 <= 1'b1;
    else checker_reset1 <= 1'b0;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) table_reset <= 1'b1;
    else table_reset <= 1'b0;

  // INPUT REGISTERS
  // The client number is registered once for each bank, once for the
  // live-value lookup, once for the flag lookup and once for the checker, so
  // no flop drives read addresses spread over the whole state. The time count
  // gets one stage more than the blocks to make up for the marker stage of
  // the calendar, which keeps the latency figure unchanged.
  logic [1:0]                  in_valid;
  logic [1:0][65:0]            in_block;
  logic [1:0]                  in_report;
  logic                        in_resync;
  logic [47:0]                 time_early;
  logic [47:0]                 time_late;
  logic [47:0]                 time_now;

  logic [1:0][1:0][GROUPS-1:0][CLIENT_BITS-1:0] bank_address;  // by write port, read port and slice
  logic [1:0][CLIENT_BITS-1:0] table_address;
  logic [1:0][CLIENT_BITS-1:0] flag_address;
  logic [1:0][CLIENT_BITS-1:0] in_client;

  always_ff @(posedge clk_rx or posedge table_reset)
    if (table_reset) begin
      in_valid  <= '0;
      in_report <= '0;
      in_resync <= 1'b0;
    end else begin
      in_valid  <= client_valid;
      in_report <= client_report;
      in_resync <= resync;
    end

  always_ff @(posedge clk_rx) begin
    in_block   <= client_block;
    time_early <= time_count_rx;
    time_late  <= time_early;
    time_now   <= time_late;
  end

  (* keep *) always_ff @(posedge clk_rx)
    for (int r = 0; r < 2; r++) begin
      table_address[r] <= client_id[r][CLIENT_BITS-1:0];
      in_client[r]     <= client_id[r][CLIENT_BITS-1:0];
    end

  (* keep *) always_ff @(posedge clk_rx)
    for (int r = 0; r < 2; r++)
      flag_address[r] <= client_id[r][CLIENT_BITS-1:0];

  // One read address per bank slice, each in a kept block of its own, so that
  // no address flop reaches more than a quarter of a bank.
  for (genvar w = 0; w < 2; w++) begin : address_write
    for (genvar r = 0; r < 2; r++) begin : address_read
      for (genvar g = 0; g < GROUPS; g++) begin : address_slice
        (* keep *) always_ff @(posedge clk_rx)
          bank_address[w][r][g] <= client_id[r][CLIENT_BITS-1:0];
      end
    end
  end

  // PER-CLIENT STATE
  // Two writes and two reads a cycle through four banks and a live-value
  // table. Bank [w][r] holds what write port w wrote, for read port r. Variant
  // A builds the banks from LUT RAM, variant B from block RAM.
  logic [1:0][1:0][STATE_BITS-1:0]    bank_data;
  logic [1:0][2:0]                    write_enable;   // copies: read port 0 banks, read port 1 banks, tables
  logic [1:0][2:0][CLIENT_BITS-1:0]   write_address;
  logic [1:0][STATE_BITS-1:0]         write_data;
  logic [1:0]                         next_valid;     // the writes of the next cycle
  logic [1:0][CLIENT_BITS-1:0]        next_client;
  logic [1:0][STATE_BITS-1:0]         read_data;

  // Each bank is built as one slice per group of state bits.
  for (genvar w = 0; w < 2; w++) begin : write_port
    for (genvar r = 0; r < 2; r++) begin : read_port
      for (genvar g = 0; g < GROUPS; g++) begin : slice
        localparam int LOW   = g * GROUP_BITS;
        localparam int WIDTH = g == GROUPS - 1 ? STATE_BITS - LOW : GROUP_BITS;

        lvt_bank #(.DEPTH(SLOTS), .WIDTH(WIDTH), .STYLE(STYLE)) bank (
          .clk          (clk_rx),
          .write_enable (write_enable[w][r]),
          .write_address(write_address[w][r]),
          .write_data   (write_data[w][LOW +: WIDTH]),
          .read_address (bank_address[w][r][g]),
          .read_data    (bank_data[w][r][LOW +: WIDTH])
        );
      end
    end
  end

  // LIVE-VALUE TABLE
  // Port 1 wins when both ports write one client in the same cycle.
  logic [SLOTS-1:0] live;

  always_ff @(posedge clk_rx)
    for (int c = 0; c < SLOTS; c++)
      if (write_enable[1][2] && write_address[1][2] == CLIENT_BITS'(c)) live[c] <= 1'b1;
      else if (write_enable[0][2] && write_address[0][2] == CLIENT_BITS'(c)) live[c] <= 1'b0;

  // WRITE-FIRST FORWARDING
  // A read of a client written in the same cycle returns the new data, so a
  // client that comes back two cycles after its last block sees its own
  // update. The address compare is made a cycle early from the registers that
  // feed both sides, and every select is copied per group of state bits. The
  // compare is registered per pair of address bits, with the valid bit in the
  // last pair, so the wire from the calendar meets one LUT before a flop.
  localparam int BIT_PAIRS = (CLIENT_BITS + 2) / 2;

  function automatic logic [BIT_PAIRS-1:0] pair_match(input logic                   valid,
                                                      input logic [CLIENT_BITS-1:0] written,
                                                      input logic [CLIENT_BITS-1:0] read);
    logic [2*BIT_PAIRS-1:0] write_side;
    logic [2*BIT_PAIRS-1:0] read_side;
    logic [BIT_PAIRS-1:0]   match;
    write_side = (2*BIT_PAIRS)'({valid, written});
    read_side  = (2*BIT_PAIRS)'({1'b1, read});
    for (int k = 0; k < BIT_PAIRS; k++) match[k] = write_side[2*k +: 2] == read_side[2*k +: 2];
    return match;
  endfunction

  logic [1:0][GROUPS-1:0][BIT_PAIRS-1:0] match0;  // read port r against the write of port 0
  logic [1:0][GROUPS-1:0][BIT_PAIRS-1:0] match1;
  logic [1:0][GROUPS-1:0]                hit0;
  logic [1:0][GROUPS-1:0]                hit1;
  logic [1:0][GROUPS-1:0]                forward;
  logic [1:0][GROUPS-1:0]                read_live;
  logic [1:0][STATE_BITS-1:0]            forward_data;

  // Each copy is a block of its own and has no reset, because yosys folds
  // equal bits of one register, and copies with a reset, into one flop even
  // under keep. The matches are low from the first clock of a reset, since
  // the checkers hold next_valid low.
  for (genvar g = 0; g < GROUPS; g++) begin : select_copy
    (* keep *) always_ff @(posedge clk_rx)
      for (int r = 0; r < 2; r++) begin
        match0[r][g] <= pair_match(next_valid[0], next_client[0], client_id[r][CLIENT_BITS-1:0]);
        match1[r][g] <= pair_match(next_valid[1], next_client[1], client_id[r][CLIENT_BITS-1:0]);
      end

    always_comb
      for (int r = 0; r < 2; r++) begin
        hit0[r][g] = &match0[r][g];
        hit1[r][g] = &match1[r][g];
      end

    (* keep *) always_ff @(posedge clk_rx)
      for (int r = 0; r < 2; r++) begin
        forward[r][g]   <= hit0[r][g] || hit1[r][g];
        read_live[r][g] <= live[table_address[r]];
      end
  end

  always_ff @(posedge clk_rx)
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < STATE_BITS; b++)
        forward_data[r][b] <= hit1[r][b / GROUP_BITS] ? write_data[1][b] : write_data[0][b];

  always_comb
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < STATE_BITS; b++)
        read_data[r][b] = forward[r][b / GROUP_BITS] ? forward_data[r][b]
                        : bank_data[read_live[r][b / GROUP_BITS]][r][b];

  // PER-CLIENT FLAGS
  // valid: the state has been written since reset, so its counts mean something.
  // synced: the client has seen a start or idle block since frame lock was gained.
  // Foreign and FCS verdicts arrive after the client loop has written the frame
  // end, so each is held as a toggle pair and added at the client's next block.
  logic [SLOTS-1:0]            valid;
  logic [SLOTS-1:0]            synced;
  logic [SLOTS-1:0]            foreign_set;
  logic [SLOTS-1:0]            foreign_seen;
  logic [SLOTS-1:0]            fcs_set;
  logic [SLOTS-1:0]            fcs_seen;

  logic [1:0]                  flag_valid;
  logic [1:0]                  flag_synced;
  logic [1:0]                  flag_foreign;
  logic [1:0]                  flag_fcs;
  logic [1:0]                  write_synced;
  logic [1:0]                  take_foreign;
  logic [1:0]                  take_fcs;
  logic [1:0]                  verdict_valid;
  logic [1:0][CLIENT_BITS-1:0] verdict_client;
  logic [1:0]                  verdict_foreign;
  logic [1:0]                  verdict_fcs;

  // FLAG LOOKUP
  // The flags are looked up a cycle before the checker's read stage and
  // registered, with the writes of that cycle's end merged in as the tables
  // below apply them, so the checker gets them from flops. The merge keeps
  // the tables' order: port 1 after port 0, and a resync last.
  logic [1:0][1:0] write_hit;    // by position, then writing port
  logic [1:0][1:0] verdict_hit;

  always_comb
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 2; q++) begin
        write_hit[p][q]   = write_enable[q][2] && write_address[q][2] == flag_address[p];
        verdict_hit[p][q] = verdict_valid[q] && verdict_client[q] == flag_address[p];
      end

  always_ff @(posedge clk_rx or posedge table_reset)
    if (table_reset) begin
      flag_valid   <= '0;
      flag_synced  <= '0;
      flag_foreign <= '0;
      flag_fcs     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        flag_valid[p] <= valid[flag_address[p]] || write_hit[p][0] || write_hit[p][1];

        if (in_resync) flag_synced[p] <= 1'b0;
        else if (write_hit[p][1]) flag_synced[p] <= write_synced[1];
        else if (write_hit[p][0]) flag_synced[p] <= write_synced[0];
        else flag_synced[p] <= synced[flag_address[p]];

        flag_foreign[p] <= foreign_set[flag_address[p]] ^ foreign_seen[flag_address[p]]
                         ^ (write_hit[p][1] ? take_foreign[1] : write_hit[p][0] && take_foreign[0])
                         ^ (verdict_hit[p][1] ? verdict_foreign[1] : verdict_hit[p][0] && verdict_foreign[0]);
        flag_fcs[p]     <= fcs_set[flag_address[p]] ^ fcs_seen[flag_address[p]]
                         ^ (write_hit[p][1] ? take_fcs[1] : write_hit[p][0] && take_fcs[0])
                         ^ (verdict_hit[p][1] ? verdict_fcs[1] : verdict_hit[p][0] && verdict_fcs[0]);
      end
    end

  // FLAG TABLES
  always_ff @(posedge clk_rx or posedge table_reset)
    if (table_reset) begin
      valid        <= '0;
      synced       <= '0;
      foreign_set  <= '0;
      foreign_seen <= '0;
      fcs_set      <= '0;
      fcs_seen     <= '0;
    end else begin
      for (int c = 0; c < SLOTS; c++) begin
        for (int p = 0; p < 2; p++) begin
          if (write_enable[p][2] && write_address[p][2] == CLIENT_BITS'(c)) begin
            valid[c]        <= 1'b1;
            synced[c]       <= write_synced[p];
            foreign_seen[c] <= foreign_seen[c] ^ take_foreign[p];
            fcs_seen[c]     <= fcs_seen[c] ^ take_fcs[p];
          end
          if (verdict_valid[p] && verdict_client[p] == CLIENT_BITS'(c)) begin
            foreign_set[c] <= foreign_set[c] ^ verdict_foreign[p];
            fcs_set[c]     <= fcs_set[c] ^ verdict_fcs[p];
          end
        end
        if (in_resync) synced[c] <= 1'b0;
      end
    end

  // CHECKERS
  for (genvar p = 0; p < 2; p++) begin : position
    rx_checker #(.VARIANT(VARIANT), .STATE_BITS(STATE_BITS)) position_checker (
      .clk_rx,
      .rst_rx             (p == 0 ? checker_reset0 : checker_reset1),
      .block_valid        (in_valid[p]),
      .block_client       (in_client[p]),
      .block              (in_block[p]),
      .block_report       (in_report[p]),
      .time_now,
      .next_valid         (next_valid[p]),
      .next_client        (next_client[p]),
      .state_read_data    (read_data[p]),
      .state_write_enable (write_enable[p]),
      .state_write_address(write_address[p]),
      .state_write_data   (write_data[p]),
      .flag_valid         (flag_valid[p]),
      .flag_synced        (flag_synced[p]),
      .flag_foreign       (flag_foreign[p]),
      .flag_fcs           (flag_fcs[p]),
      .write_synced       (write_synced[p]),
      .take_foreign       (take_foreign[p]),
      .take_fcs           (take_fcs[p]),
      .verdict_valid      (verdict_valid[p]),
      .verdict_client     (verdict_client[p]),
      .verdict_foreign    (verdict_foreign[p]),
      .verdict_fcs        (verdict_fcs[p]),
      .packet_valid       (packet_valid[p]),
      .packet_event       (packet_event[p]),
      .report_valid       (report_valid[p]),
      .report_event       (report_event[p])
    );
  end

endmodule
