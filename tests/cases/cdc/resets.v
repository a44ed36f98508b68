// Reset-domain probe: a unit reset of one clock domain feeding flops that it does and does not clear.
module reset_probe (
  input  clk_a,
  input  reset_pin,
  input  request_pin,
  input  data_pin,
  output out_a
);

  // DOMAIN RESET
  reg domain_reset = 1'b1;
  reg copy_reset = 1'b1;

  always @(posedge clk_a or posedge reset_pin)
    if (reset_pin) domain_reset <= 1'b1;
    else domain_reset <= 1'b0;

  always @(posedge clk_a or posedge domain_reset)
    if (domain_reset) copy_reset <= 1'b1;
    else copy_reset <= 1'b0;

  // UNIT RESET
  // Asserted by a request of its own as well as by the domain reset.
  reg unit_reset = 1'b1;

  always @(posedge clk_a or posedge domain_reset)
    if (domain_reset) unit_reset <= 1'b1;
    else unit_reset <= request_pin;

  // SOURCES
  reg flagged_source, same_source, listed_source, copy_source;

  always @(posedge clk_a or posedge unit_reset)
    if (unit_reset) begin
      flagged_source <= 1'b0;
      same_source    <= 1'b0;
      listed_source  <= 1'b0;
    end else begin
      flagged_source <= data_pin;
      same_source    <= !data_pin;
      listed_source  <= data_pin ^ request_pin;
    end

  always @(posedge clk_a or posedge copy_reset)
    if (copy_reset) copy_source <= 1'b0;
    else copy_source <= data_pin;

  // RECEIVERS
  reg flagged_capture, same_capture, listed_capture, copy_capture;

  always @(posedge clk_a or posedge domain_reset)
    if (domain_reset) flagged_capture <= 1'b0;
    else if (flagged_source) flagged_capture <= !flagged_capture;

  always @(posedge clk_a or posedge unit_reset)
    if (unit_reset) same_capture <= 1'b0;
    else same_capture <= same_source ^ same_capture;

  always @(posedge clk_a) listed_capture <= listed_source;

  always @(posedge clk_a) copy_capture <= copy_source ^ copy_capture;

  assign out_a = ^{flagged_capture, same_capture, listed_capture, copy_capture};

endmodule
