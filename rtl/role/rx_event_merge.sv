// Merges the packet and client events of both checkers into one stream of at most one event a cycle.
module rx_event_merge
  import lane_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic                 clk_rx,
  input  logic                 rst_rx,

  input  logic [1:0]           packet_valid,
  input  rx_event_t [1:0]      packet_event,
  input  logic [1:0]           report_valid,
  input  rx_event_t [1:0]      report_event,

  output logic                 rx_event_valid,
  output rx_event_t            rx_event,
  output logic                 event_overflow  // an event was dropped, never expected
);

  // UNIT RESET
  logic unit_reset;

  (* keep *) always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) unit_reset <= 1'b1;
    else unit_reset <= 1'b0;

  // Queue 0 holds packet events, queue 1 client reports. Each takes two events
  // a cycle into two interleaved banks, so a bank sees at most one write.
  localparam int PACKET_DEPTH = VARIANT == 0 ? 32 : 64;
  localparam int REPORT_DEPTH = 4;

  logic [1:0]            queue_ready;
  rx_event_t [1:0]       queue_head;
  logic [1:0]            queue_pop;
  logic [1:0]            queue_overflow;

  for (genvar q = 0; q < 2; q++) begin : queue
    localparam int DEPTH = q == 0 ? PACKET_DEPTH : REPORT_DEPTH;
    localparam int BITS  = $clog2(DEPTH);

    logic [1:0]      in_valid;
    rx_event_t [1:0] in_event;
    logic [BITS:0]   write_pointer;
    logic [BITS:0]   read_pointer;
    logic [BITS:0]   used;
    logic [1:0]      arriving;
    logic [1:0]      accepted;
    rx_event_t       first;
    rx_event_t       second;

    assign in_valid = q == 0 ? packet_valid : report_valid;
    assign in_event = q == 0 ? packet_event : report_event;
    assign used     = write_pointer - read_pointer;

    // COMPACT
    always_comb begin
      arriving = '0;
      first    = in_event[0];
      second   = in_event[1];
      if (in_valid == 2'b11) begin
        arriving = 2'd2;
      end else if (in_valid != 2'b00) begin
        arriving = 2'd1;
        first    = in_valid[1] ? in_event[1] : in_event[0];
      end
      accepted = arriving;
      if (32'(used) + 32'(arriving) > DEPTH) accepted = 2'(DEPTH - 32'(used));
    end

    // BANKS
    rx_event_t bank_head [2];

    for (genvar b = 0; b < 2; b++) begin : bank
      rx_event_t memory [DEPTH / 2];
      logic      write;
      rx_event_t data;

      // The first arrival goes to the bank the write pointer names, the second to the other.
      assign write = write_pointer[0] == 1'(b) ? accepted != 2'd0 : accepted == 2'd2;
      assign data  = write_pointer[0] == 1'(b) ? first : second;

      logic [BITS-2:0] index;

      assign index = (BITS-1)'((write_pointer + (BITS+1)'(write_pointer[0] != 1'(b))) >> 1);

      always_ff @(posedge clk_rx)
        if (write) memory[index] <= data;

      assign bank_head[b] = memory[read_pointer[BITS-1:1]];
    end

    always_ff @(posedge clk_rx or posedge unit_reset)
      if (unit_reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        write_pointer <= write_pointer + (BITS+1)'(accepted);
        read_pointer  <= read_pointer + (BITS+1)'(queue_pop[q]);
      end

    assign queue_ready[q]    = used != '0;
    assign queue_head[q]     = bank_head[read_pointer[0]];
    assign queue_overflow[q] = accepted != arriving;
  end

  // OUTPUT
  // Reports go first. They come at most once a calendar round, so they delay
  // the packet queue by at most that much.
  assign queue_pop[1] = queue_ready[1];
  assign queue_pop[0] = queue_ready[0] && !queue_ready[1];

  always_ff @(posedge clk_rx or posedge unit_reset)
    if (unit_reset) begin
      rx_event_valid <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      rx_event_valid <= |queue_pop;
      event_overflow <= |queue_overflow;
    end

  always_ff @(posedge clk_rx)
    rx_event <= queue_pop[1] ? queue_head[1] : queue_head[0];

endmodule
