// Register request decoder that hands role addresses to the units' 64 KiB windows.
module role_regs #(
  parameter int UNITS = 8  // windows 0x0000 to 0x0007, window 0 is the shell's and never selected
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [31:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_err,

  input  logic [UNITS-1:0]           unit_present,
  output logic [UNITS-1:0]           unit_req,
  output logic [UNITS-1:0]           unit_write,
  output logic [UNITS-1:0][15:0]     unit_addr,
  output logic [UNITS-1:0][31:0]     unit_wdata,
  input  logic [UNITS-1:0]           unit_ack,
  input  logic [UNITS-1:0][31:0]     unit_rdata,
  input  logic [UNITS-1:0]           unit_err
);

  localparam int WINDOW_BITS = $clog2(UNITS);

  // RESET
  logic rst_copy;

  always_ff @(posedge clk or posedge rst)
    if (rst) rst_copy <= 1'b1;
    else rst_copy <= 1'b0;

  // PORT REGISTERS
  // The shell's request is taken into flops next to the decoder before any
  // logic looks at it, because the bus crosses much of the die.
  logic        request;
  logic        request_write;
  logic [31:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk or posedge rst_copy)
    if (rst_copy) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request <= reg_req;
      if (reg_req) begin
        request_write   <= reg_write;
        request_address <= reg_addr;
        request_data    <= reg_wdata;
      end
    end

  // WINDOW DECODE
  logic [15:0]            window;
  logic [WINDOW_BITS-1:0] window_index;
  logic                   window_valid;

  assign window       = request_address[31:16];
  assign window_index = window[WINDOW_BITS-1:0];
  assign window_valid = window < 16'(UNITS) && window != 16'd0 && unit_present[window_index];

  // WINDOW REQUESTS
  // Every window gets its own copy of the request, so that no flop drives
  // units on both sides of the die.
  for (genvar u = 0; u < UNITS; u++) begin : copy
    (* keep *) always_ff @(posedge clk or posedge rst_copy)
      if (rst_copy) begin
        unit_req[u]   <= 1'b0;
        unit_write[u] <= 1'b0;
        unit_addr[u]  <= '0;
        unit_wdata[u] <= '0;
      end else begin
        unit_req[u] <= 1'b0;
        if (request && window_valid) begin
          unit_req[u]   <= window_index == WINDOW_BITS'(u);
          unit_write[u] <= request_write;
          unit_addr[u]  <= request_address[15:0];
          unit_wdata[u] <= request_data;
        end
      end
  end

  // RESPONSE CAPTURE
  // Only one access is outstanding, so each unit's answer is masked by its own
  // acknowledge here and the words are ORed in the next stage.
  logic [UNITS-1:0]       answer;
  logic [UNITS-1:0]       answer_error;
  logic [UNITS-1:0][31:0] answer_data;
  logic                   refused;

  always_ff @(posedge clk or posedge rst_copy)
    if (rst_copy) begin
      answer       <= '0;
      answer_error <= '0;
      answer_data  <= '0;
      refused      <= 1'b0;
    end else begin
      refused <= request && !window_valid;
      for (int u = 0; u < UNITS; u++) begin
        answer[u]       <= unit_ack[u];
        answer_error[u] <= unit_ack[u] && unit_err[u];
        answer_data[u]  <= unit_ack[u] ? unit_rdata[u] : '0;
      end
    end

  // RESPONSE
  logic [31:0] merged_data;

  always_comb begin
    merged_data = '0;
    for (int u = 0; u < UNITS; u++) merged_data |= answer_data[u];
  end

  always_ff @(posedge clk or posedge rst_copy)
    if (rst_copy) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_err   <= 1'b0;
    end else begin
      reg_ack   <= refused || |answer;
      reg_rdata <= merged_data;
      reg_err   <= refused || |answer_error;
    end

endmodule
