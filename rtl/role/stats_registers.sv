// Register window of the statistics: row latch, row clear, control and status.
module stats_registers #(
  parameter int STREAMS = 160,
  parameter int CLIENTS = 20
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  // Only the control bits of the write data are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,

  output logic             host_valid,
  output logic             host_clear,
  output logic [8:0]       host_row,
  input  logic             host_ready,
  input  logic             host_done,
  input  logic [7:0][63:0] host_counters,

  output logic             flush_all,
  output logic             clear_all,
  input  logic             overflow
);

  localparam logic [15:0] STATS_CONTROL = 16'hF000;
  localparam logic [15:0] STATS_STATUS  = 16'hF004;

  // An access passes three register stages (request, decode, select) before
  // it is answered or reaches the counter pipeline. The bus allows one access
  // at a time, so the latch cannot change while an access is in them.

  // REQUEST
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [1:0]  request_control;

  always_ff @(posedge clk or posedge rst)
    if (rst) request <= 1'b0;
    else request <= reg_req;

  always_ff @(posedge clk)
    if (reg_req) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_control <= reg_wdata[1:0];
    end

  // DECODE
  logic       is_row;
  logic [8:0] row;
  logic [2:0] counter;
  logic       high;

  always_comb begin
    is_row  = 1'b0;
    row     = '0;
    counter = request_address[5:3];
    high    = request_address[2];
    if (request_address[15] == 1'b0) begin
      is_row = 32'(request_address[14:6]) < STREAMS;
      row    = request_address[14:6];
    end else if (request_address[15:12] != 4'hF) begin
      is_row  = 32'(request_address[14:5]) < CLIENTS;
      row     = 9'(256 + 32'(request_address[14:5]));
      counter = {1'b0, request_address[4:3]};
    end
    if (request_address[1:0] != 2'b00) is_row = 1'b0;
  end

  logic       decoded;
  logic       decoded_write;
  logic       decoded_row_valid;
  logic [8:0] decoded_row;
  logic [2:0] decoded_counter;
  logic       decoded_high;
  logic       decoded_control;
  logic       decoded_status;
  logic [1:0] decoded_bits;
  logic [15:0] decoded_word;  // one-hot latched word, counter and high half

  always_ff @(posedge clk or posedge rst)
    if (rst) decoded <= 1'b0;
    else decoded <= request;

  always_ff @(posedge clk) begin
    decoded_write     <= request_write;
    decoded_row_valid <= is_row;
    decoded_row       <= row;
    decoded_counter   <= counter;
    decoded_high      <= high;
    decoded_control   <= request_address == STATS_CONTROL && request_write;
    decoded_status    <= request_address == STATS_STATUS;
    decoded_bits      <= request_control;
    decoded_word      <= 16'(1) << {counter, high};
  end

  // LATCH
  logic             latch_valid;
  logic [8:0]       latch_row;
  logic [7:0][63:0] latch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      latch_valid <= 1'b0;
      latch_row   <= '0;
    end else if (host_done && !host_clear) begin
      latch_valid <= 1'b1;
      latch_row   <= host_row;
    end

  always_ff @(posedge clk)
    if (host_done && !host_clear) latch <= host_counters;

  // SELECT
  logic        selected;
  logic        selected_write;
  logic        selected_access;   // latching read or row clear
  logic        selected_latched;  // word answered from the latch
  logic        selected_control;
  logic        selected_status;
  logic [1:0]  selected_bits;
  logic [31:0] selected_word;
  logic [15:0][31:0] latched;
  logic [31:0] latched_word;

  // The word is picked by an AND-OR over the one-hot select, which is
  // shallower than a multiplexer on the binary counter number.
  assign latched = latch;

  always_comb begin
    latched_word = '0;
    for (int k = 0; k < 16; k++)
      if (decoded_word[k]) latched_word = latched_word | latched[k];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) selected <= 1'b0;
    else selected <= decoded;

  always_ff @(posedge clk) begin
    selected_write   <= decoded_write;
    selected_access  <= decoded_row_valid && decoded_counter == '0 && !decoded_high;
    selected_latched <= decoded_row_valid && !decoded_write && latch_valid && latch_row == decoded_row;
    selected_control <= decoded_control;
    selected_status  <= decoded_status;
    selected_bits    <= decoded_bits;
    selected_word    <= latched_word;
  end

  // ANSWER
  // A latching read or a clear goes through the counter pipeline and is
  // answered when its row has passed it. Everything else answers at once.
  // The counter pipeline issues a cycle before it reads the row, so it is
  // offered the access from the decode stage. The row is then still read in
  // the cycle after the select stage.
  logic access;

  assign access = decoded && decoded_row_valid && decoded_counter == '0 && !decoded_high;

  logic waiting;
  logic overflow_seen;
  logic overflow_taken;  // the loss pulse, registered at the window boundary

  always_ff @(posedge clk or posedge rst)
    if (rst) overflow_taken <= 1'b0;
    else overflow_taken <= overflow;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      reg_err       <= 1'b0;
      host_valid    <= 1'b0;
      host_clear    <= 1'b0;
      host_row      <= '0;
      waiting       <= 1'b0;
      flush_all     <= 1'b0;
      clear_all     <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_err   <= 1'b0;
      flush_all <= 1'b0;
      clear_all <= 1'b0;

      if (host_ready) host_valid <= 1'b0;
      if (access) begin
        host_valid <= 1'b1;
        host_clear <= decoded_write;
        host_row   <= decoded_row;
      end

      if (waiting && host_done) begin
        waiting   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= host_clear ? '0 : host_counters[0][31:0];
      end

      if (selected) begin
        if (selected_access) begin
          waiting <= 1'b1;
        end else if (selected_latched) begin
          reg_ack   <= 1'b1;
          reg_rdata <= selected_word;
        end else if (selected_control) begin
          reg_ack   <= 1'b1;
          flush_all <= selected_bits[0];
          clear_all <= selected_bits[1];
        end else if (selected_status) begin
          reg_ack   <= 1'b1;
          reg_rdata <= {31'b0, overflow_seen};
        end else begin
          reg_ack <= 1'b1;
          reg_err <= 1'b1;
        end
      end

      // An overflow that arrives with the clearing write is kept.
      if (overflow_taken) overflow_seen <= 1'b1;
      else if (selected && selected_status && selected_write) overflow_seen <= 1'b0;
    end

endmodule
