// Domain resets of the shell, each asserted at once and released on its own clock.
module reset_ctrl #(
  parameter int PULSE_CYCLES    = 16,  // RESET_CONTROL pulse width
  parameter int USB_LOST_CYCLES = 32   // lane cycles without a usb_clk edge
) (
  // LANE
  input  logic clk_lane,
  input  logic lane_reset,          // from clocking, released in clk_lane
  input  logic lane_reset_request,  // RESET_CONTROL bit 1
  input  logic rx_reset_request,    // RESET_CONTROL bit 0
  input  logic rx_clock_lost,
  output logic rst_shell,           // bus, bridge lane side, time base, link
  output logic rst_lane,            // role
  output logic role_in_reset,       // rst_lane held two cycles longer, for the bus master
  output logic link_role_reset,     // copy of rst_lane for the transmit link
  output logic rx_restart,          // to clocking, restarts the receive PLL and gearing
  output logic host_reset_lane,

  // RECEIVE
  input  logic clk_rx,
  input  logic rx_reset,            // from clocking, released in clk_rx
  input  logic rx_pll_locked,       // asynchronous
  input  logic rx_aligned,
  output logic rst_rx_link,         // receive link control
  output logic rst_rx,              // role receive side

  // HOST
  input  logic usb_clk,
  output logic rst_host,
  output logic lane_reset_host
);

  localparam int PULSE_BITS = $clog2(PULSE_CYCLES + 1);
  localparam int LOST_BITS  = $clog2(USB_LOST_CYCLES + 1);

  assign rst_shell = lane_reset;

  // RESET_CONTROL PULSES
  logic [PULSE_BITS-1:0] lane_pulse;
  logic [PULSE_BITS-1:0] rx_pulse;

  always_ff @(posedge clk_lane or posedge rst_shell)
    if (rst_shell) begin
      lane_pulse <= '0;
      rx_pulse   <= '0;
    end else begin
      if (lane_reset_request) lane_pulse <= PULSE_BITS'(PULSE_CYCLES);
      else if (lane_pulse != '0) lane_pulse <= lane_pulse - 1'b1;

      if (rx_reset_request) rx_pulse <= PULSE_BITS'(PULSE_CYCLES);
      else if (rx_pulse != '0) rx_pulse <= rx_pulse - 1'b1;
    end

  // LANE RESET
  logic rx_hold;

  always_ff @(posedge clk_lane or posedge rst_shell)
    if (rst_shell) begin
      rst_lane   <= 1'b1;
      rx_hold    <= 1'b1;
      rx_restart <= 1'b0;
    end else begin
      rst_lane   <= lane_pulse != '0;
      rx_hold    <= rst_lane || lane_pulse != '0 || rx_pulse != '0 || rx_clock_lost;
      rx_restart <= lane_pulse != '0 || rx_pulse != '0;
    end

  // ROLE RESET DEPTH
  // The role passes rst_lane through two flops of its own before any unit
  // runs, so the bus master sees the role in reset for two more cycles.
  // role_in_reset is a flop of its own, set from the same pulse as rst_lane,
  // so that it can be placed at the bus master and not beside the role.
  logic rst_lane_last;

  always_ff @(posedge clk_lane or posedge rst_shell)
    if (rst_shell) begin
      rst_lane_last <= 1'b1;
      role_in_reset <= 1'b1;
    end else begin
      rst_lane_last <= rst_lane;
      role_in_reset <= lane_pulse != '0 || rst_lane || rst_lane_last;
    end

  // The transmit link loads its idle blocks from its own copy of rst_lane.
  (* keep *)
  always_ff @(posedge clk_lane or posedge rst_shell)
    if (rst_shell) link_role_reset <= 1'b1;
    else link_role_reset <= lane_pulse != '0;

  // RECEIVE RESETS
  // rx_clock_lost holds the receive domain but does not restart the receive
  // PLL, because the monitor watches clk_rx and would never see it return.
  logic rx_link_cause;
  logic [1:0] rx_link_stages;

  assign rx_link_cause = rx_reset || rx_hold || !rx_pll_locked;

  always_ff @(posedge clk_rx or posedge rx_link_cause)
    if (rx_link_cause) rx_link_stages <= '0;
    else rx_link_stages <= {rx_link_stages[0], 1'b1};

  assign rst_rx_link = !rx_link_stages[1];

  always_ff @(posedge clk_rx or posedge rst_rx_link)
    if (rst_rx_link) rst_rx <= 1'b1;
    else rst_rx <= !rx_aligned;

  // USB CLOCK MONITOR
  // The toggle has no reset so that it keeps running while the host domain
  // is held, otherwise a lost clock could never be seen to return.
  /* verilator lint_off PROCASSINIT */
  logic usb_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic usb_toggle_lane;
  logic usb_toggle_last;
  logic [LOST_BITS-1:0] usb_quiet;
  logic usb_clock_lost;

  always_ff @(posedge usb_clk) usb_toggle <= !usb_toggle;

  sync_bit usb_toggle_sync (.clk(clk_lane), .rst(rst_shell), .in(usb_toggle), .out(usb_toggle_lane));

  always_ff @(posedge clk_lane or posedge rst_shell)
    if (rst_shell) begin
      usb_toggle_last <= 1'b0;
      usb_quiet       <= '0;
      usb_clock_lost  <= 1'b0;
    end else begin
      usb_toggle_last <= usb_toggle_lane;
      if (usb_toggle_lane != usb_toggle_last) usb_quiet <= '0;
      else if (usb_quiet != LOST_BITS'(USB_LOST_CYCLES)) usb_quiet <= usb_quiet + 1'b1;
      usb_clock_lost <= usb_quiet == LOST_BITS'(USB_LOST_CYCLES);
    end

  // HOST RESET
  // The stages start at zero from configuration, which is the power-on reset
  // of the host domain.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] host_stages = 3'b000;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge usb_clk or posedge usb_clock_lost)
    if (usb_clock_lost) host_stages <= '0;
    else host_stages <= {host_stages[1:0], 1'b1};

  assign rst_host = !host_stages[2];

  // RESETS SEEN ACROSS
  sync_bit #(.RESET_VALUE(1'b1)) host_reset_sync (
    .clk(clk_lane), .rst(rst_host), .in(1'b0), .out(host_reset_lane)
  );

  sync_bit #(.RESET_VALUE(1'b1)) lane_reset_sync (
    .clk(usb_clk), .rst(rst_shell), .in(1'b0), .out(lane_reset_host)
  );

endmodule
