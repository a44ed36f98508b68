// Both packet builders with the client state they share and the stream settings behind them.
module tx_builders
  import lane_pkg::*;
#(
  parameter int  VARIANT = 0,
  localparam int CLIENTS      = slots_of(VARIANT),
  localparam int ADDRESS_BITS = $clog2(streams_of(VARIANT) * (template_bytes_of(VARIANT) / 8 + 1))
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [47:0]             time_count,

  input  logic                    reg_req,           // packet builder window
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_err,

  input  logic                    sched_overhead,
  input  logic                    sched_data,
  input  logic [1:0][6:0]         sched_client,
  input  logic [131:0]            oh_blocks,

  input  logic [CLIENTS-1:0]      choice_valid,
  input  logic [CLIENTS-1:0][INDEX_BITS-1:0] choice_stream,
  output logic [1:0]              take_valid,
  output logic [1:0][6:0]         take_client,
  output logic [1:0][INDEX_BITS-1:0] take_stream,

  output logic [1:0]              tx_start_valid,
  output logic [1:0][7:0]         tx_start_stream,

  input  logic [1:0]              inject_kind,       // 1 FCS, 2 sequence skip, 3 sequence repeat
  input  logic [6:0]              inject_client,
  output logic                    inject_done,

  output logic [131:0]            tx_blocks,
  output logic [1:0][6:0]         tx_block_client
);

  localparam int    CLIENT_BITS    = $clog2(CLIENTS);
  localparam int    STATE_BITS     = 34;  // without the CRC
  localparam int    SIGNATURE_BITS = 96;
  localparam string STATE_STYLE    = VARIANT == 0 ? "distributed" : "block";

  // LOCAL RESETS
  // One copy for each builder, one for the settings and one for the state
  // flags, each kept apart so that synthesis does not merge them.
  logic [1:0] builder_reset;
  logic       settings_reset;
  logic       state_reset;

  for (genvar p = 0; p < 2; p++) begin : builder_reset_copy
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) builder_reset[p] <= 1'b1;
      else builder_reset[p] <= 1'b0;
  end

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) settings_reset <= 1'b1;
    else settings_reset <= 1'b0;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) state_reset <= 1'b1;
    else state_reset <= 1'b0;

  // SCHEDULE INPUT
  // The calendar sits far from the builders, so its schedule is registered
  // here before any decode. Each position keeps three copies of its client
  // (builder, state read and signature read) because each fans out widely,
  // and one copy of its low bits for each group of the builder's choice
  // select.
  localparam int CHOICE_GROUPS = (CLIENTS + (1 << CHOICE_GROUP_BITS) - 1) >> CHOICE_GROUP_BITS;

  logic [1:0]      schedule_overhead;
  logic [1:0]      schedule_data;
  logic [1:0][6:0] schedule_client;
  logic [1:0][6:0] state_read_client;
  logic [1:0][6:0] signature_read_client;
  logic [1:0][CHOICE_GROUPS-1:0][CHOICE_GROUP_BITS-1:0] choice_index;

  for (genvar p = 0; p < 2; p++) begin : schedule_copy
    (* keep *) always_ff @(posedge clk or posedge builder_reset[p])
      if (builder_reset[p]) begin
        schedule_overhead[p] <= 1'b0;
        schedule_data[p]     <= 1'b0;
        schedule_client[p]   <= NO_CLIENT;
      end else begin
        schedule_overhead[p] <= sched_overhead;
        schedule_data[p]     <= sched_data;
        schedule_client[p]   <= sched_client[p];
      end

    (* keep *) always_ff @(posedge clk) state_read_client[p] <= sched_client[p];
    (* keep *) always_ff @(posedge clk) signature_read_client[p] <= sched_client[p];

    for (genvar g = 0; g < CHOICE_GROUPS; g++) begin : choice_copy
      (* keep *) always_ff @(posedge clk) choice_index[p][g] <= sched_client[p][CHOICE_GROUP_BITS-1:0];
    end
  end

  // CLIENT STATE
  logic [1:0]                        state_pending;
  logic [1:0][6:0]                   state_pending_client;
  logic [1:0]                        state_write;
  logic [1:0][6:0]                   state_client;
  logic [1:0][STATE_BITS-1:0]        state_data;
  logic [1:0][CLIENT_BITS-1:0]       state_write_address;
  logic [1:0][CLIENT_BITS-1:0]       read_address;
  logic [1:0][CLIENT_BITS-1:0]       signature_read_address;
  logic [1:0][STATE_BITS-1:0]        state_read;

  for (genvar p = 0; p < 2; p++) begin : address
    assign state_write_address[p]    = state_client[p][CLIENT_BITS-1:0];
    assign read_address[p]           = state_read_client[p][CLIENT_BITS-1:0];
    assign signature_read_address[p] = signature_read_client[p][CLIENT_BITS-1:0];
  end

  lvt_ram #(.DEPTH(CLIENTS), .WIDTH(STATE_BITS), .STYLE(STATE_STYLE)) states (
    .clk,
    .write_enable (state_write),
    .write_address(state_write_address),
    .write_data   (state_data),
    .read_address (read_address),
    .read_data    (state_read)
  );

  // Memory contents are not reset, so a client reads as ready until its
  // first state write after reset.
  logic [CLIENTS-1:0] written;
  logic [1:0]         state_valid;

  always_ff @(posedge clk or posedge state_reset)
    if (state_reset) begin
      written     <= '0;
      state_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (state_write[p]) written[state_write_address[p]] <= 1'b1;
        state_valid[p] <= written[read_address[p]]
                          || (state_write[0] && state_write_address[0] == read_address[p])
                          || (state_write[1] && state_write_address[1] == read_address[p]);
      end
    end

  logic [1:0][STATE_BITS-1:0] recent_state;

  always_ff @(posedge clk) recent_state <= state_data;

  // The CRC is written a cycle after the rest of the state, once its step over
  // the template word is done, and read in the builders' fetch stage.
  logic [1:0]                  crc_write;
  logic [1:0][6:0]             crc_client;
  logic [1:0][31:0]            crc_data;
  logic [1:0][6:0]             crc_read_client;
  logic [1:0][CLIENT_BITS-1:0] crc_write_address;
  logic [1:0][CLIENT_BITS-1:0] crc_read_address;
  logic [1:0][31:0]            crc_read;

  for (genvar p = 0; p < 2; p++) begin : crc_port
    assign crc_write_address[p] = crc_client[p][CLIENT_BITS-1:0];
    assign crc_read_address[p]  = crc_read_client[p][CLIENT_BITS-1:0];
  end

  lvt_ram #(.DEPTH(CLIENTS), .WIDTH(32), .STYLE(STATE_STYLE)) crcs (
    .clk,
    .write_enable (crc_write),
    .write_address(crc_write_address),
    .write_data   (crc_data),
    .read_address (crc_read_address),
    .read_data    (crc_read)
  );

  // SIGNATURE FIELDS
  // Written once per packet and read long after, so block RAM in both variants.
  logic [1:0]                     signature_write;
  logic [1:0][6:0]                signature_client;
  logic [1:0][SIGNATURE_BITS-1:0] signature_data;
  logic [1:0][CLIENT_BITS-1:0]    signature_address;
  logic [1:0][SIGNATURE_BITS-1:0] signature_read;

  for (genvar p = 0; p < 2; p++) begin : signature_port
    assign signature_address[p] = signature_client[p][CLIENT_BITS-1:0];
  end

  lvt_ram #(.DEPTH(CLIENTS), .WIDTH(SIGNATURE_BITS), .STYLE("block")) signatures (
    .clk,
    .write_enable (signature_write),
    .write_address(signature_address),
    .write_data   (signature_data),
    .read_address (signature_read_address),
    .read_data    (signature_read)
  );

  // STREAM SETTINGS
  logic [1:0][ADDRESS_BITS-1:0] memory_address;
  logic [1:0][63:0] memory_data;
  logic [1:0]       start;
  logic [1:0][7:0]  start_stream;
  logic [1:0][7:0]  next_start_stream;
  logic [1:0][1:0]  start_adjust;
  logic [1:0][31:0] start_sequence;
  logic [1:0]       start_allowed;

  builder_settings #(.VARIANT(VARIANT)) settings (
    .clk,
    .rst           (settings_reset),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .reg_err,
    .read_address  (memory_address),
    .read_data     (memory_data),
    .start,
    .start_stream,
    .next_start_stream,
    .start_adjust,
    .start_sequence,
    .start_allowed
  );

  // OFFER CHECK
  // stream_number_of folds every index past a client's last stream onto
  // another stream's number, so a simulation stops on an offer of one
  // rather than build packets under that number. Not synthesized.
`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst)
      for (int c = 0; c < CLIENTS; c++)
        if (choice_valid[c] && int'(choice_stream[c]) >= streams_in_client(VARIANT, c))
          $error("client %0d offers stream index %0d, which names no stream of the client (%0d streams)",
                 c, choice_stream[c], streams_in_client(VARIANT, c));
`endif

  // BUILDERS
  logic [1:0]        done;
  logic [1:0][65:0]  block;

  for (genvar p = 0; p < 2; p++) begin : position
    packet_builder #(.VARIANT(VARIANT), .STATE_BITS(STATE_BITS)) builder (
      .clk,
      .rst              (builder_reset[p]),
      .time_count,
      .sched_overhead   (schedule_overhead[p]),
      .sched_data       (schedule_data[p]),
      .sched_client     (schedule_client[p]),
      .sched_index      (choice_index[p]),
      .overhead_block   (oh_blocks[66*p +: 66]),
      .choice_valid,
      .choice_stream,
      .take_valid       (take_valid[p]),
      .take_client      (take_client[p]),
      .take_stream      (take_stream[p]),
      .state_valid      (state_valid[p]),
      .state_read       (state_read[p]),
      .signature_read   (signature_read[p]),
      .pending_valid    (state_pending),
      .pending_client   (state_pending_client),
      .current_valid    (state_write),
      .current_client   (state_client),
      .current_state    (state_data),
      .recent_state,
      .state_pending        (state_pending[p]),
      .state_pending_client (state_pending_client[p]),
      .state_write      (state_write[p]),
      .state_client     (state_client[p]),
      .state_data       (state_data[p]),
      .crc_read_client  (crc_read_client[p]),
      .crc_read         (crc_read[p]),
      .crc_current      (crc_data),
      .crc_write        (crc_write[p]),
      .crc_client       (crc_client[p]),
      .crc_data         (crc_data[p]),
      .signature_write  (signature_write[p]),
      .signature_client (signature_client[p]),
      .signature_data   (signature_data[p]),
      .memory_address   (memory_address[p]),
      .memory_data      (memory_data[p]),
      .start            (start[p]),
      .start_stream     (start_stream[p]),
      .next_start_stream(next_start_stream[p]),
      .start_adjust     (start_adjust[p]),
      .start_sequence   (start_sequence[p]),
      .start_allowed    (start_allowed[p]),
      .inject_kind,
      .inject_client,
      .inject_done      (done[p]),
      .tx_start_valid   (tx_start_valid[p]),
      .tx_start_stream  (tx_start_stream[p]),
      .block            (block[p]),
      .block_client     (tx_block_client[p])
    );
  end

  assign inject_done = |done;
  assign tx_blocks   = {block[1], block[0]};

endmodule
