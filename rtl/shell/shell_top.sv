// Shell of the lane: link gearing and control, clocks, resets, host bridge, register bus and time base.
module shell_top #(
  parameter int LINK_DWELL_WORDS = 32   // words judged per delay position
) (
  // PINS
  input  logic         ref_clk,
  output logic [18:0]  tx_data,
  output logic         tx_clk,
  input  logic [18:0]  rx_data,
  input  logic         rx_clk,
  input  logic         usb_clk,
  inout  wire  [7:0]   usb_data,
  input  logic         usb_rxf_n,
  input  logic         usb_txe_n,
  output logic         usb_rd_n,
  output logic         usb_oe_n,
  output logic         usb_wr_n,
  output logic         usb_siwu_n,
  input  logic         pps_in,
  output logic [3:0]   status_led,

  // ROLE SIDE
  input  logic [31:0]  build_word,       // BUILD register, a constant of the variant
  output logic         clk_lane,
  output logic         rst_lane,
  output logic [47:0]  time_count,
  output logic         rx_aligned_lane,
  output logic         reg_req,
  output logic         reg_write,
  output logic [31:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_err,
  input  logic [131:0] tx_blocks,
  output logic         clk_rx,
  output logic         rst_rx,
  output logic [47:0]  time_count_rx,
  output logic [131:0] rx_blocks,
  output logic         rx_valid
);

  import lane_pkg::*;

  // CLOCKS
  logic eclk_tx, lane_pll_locked, tx_gear_reset, clocking_lane_reset;
  logic eclk_rx, rx_pll_locked, rx_gear_reset, clocking_rx_reset;
  logic rx_restart;

  lane_clocking clocks (
    .ref_clk,
    .rx_clk,
    .por_reset       (1'b0),
    .rx_restart,
    .eclk_tx,
    .clk_lane,
    .lane_pll_locked,
    .tx_gear_reset,
    .lane_reset      (clocking_lane_reset),
    .eclk_rx,
    .clk_rx,
    .rx_pll_locked,
    .rx_gear_reset,
    .rx_reset        (clocking_rx_reset)
  );

  // RESETS
  logic rst_shell, rst_rx_link, rst_host, host_reset_lane, lane_reset_host, role_in_reset, link_role_reset;
  logic lane_reset_request, rx_reset_request;
  logic rx_clock_lost, rx_aligned;

  reset_ctrl resets (
    .clk_lane,
    .lane_reset         (clocking_lane_reset),
    .lane_reset_request,
    .rx_reset_request,
    .rx_clock_lost,
    .rst_shell,
    .rst_lane,
    .role_in_reset,
    .link_role_reset,
    .rx_restart,
    .host_reset_lane,
    .clk_rx,
    .rx_reset           (clocking_rx_reset),
    .rx_pll_locked,
    .rx_aligned,
    .rst_rx_link,
    .rst_rx,
    .usb_clk,
    .rst_host,
    .lane_reset_host
  );

  // TRANSMIT LINK
  logic         rx_not_aligned, rx_not_aligned_lane;
  logic [132:0] word_tx;

  sync_bit #(.RESET_VALUE(1'b1)) not_aligned_sync (
    .clk(clk_lane), .rst(rst_shell), .in(rx_not_aligned), .out(rx_not_aligned_lane)
  );

  tx_link transmit_link (
    .clk                   (clk_lane),
    .rst                   (rst_shell),
    .tx_blocks,
    .role_in_reset         (link_role_reset),
    .status_rx_not_aligned (rx_not_aligned_lane),
    .word_tx
  );

  tx_serdes transmit_gearing (
    .clk_lane,
    .eclk_tx,
    .reset   (tx_gear_reset),
    .word_tx,
    .tx_data,
    .tx_clk
  );

  // RECEIVE LINK
  logic [132:0]         word_rx;
  logic [PAIRS-1:0]     delay_limit, slip, delay_move, delay_load;
  logic                 train_request, link_sync, retrain_start, crc_error;
  logic [2:0]           link_state;
  logic [7:0]           status_byte;
  logic [5:0]           cause;
  logic [PAIRS*13-1:0]  pair_status;
  logic [7:0]           run_min;
  logic [4:0]           run_min_pair;

  rx_serdes receive_gearing (
    .clk_rx,
    .eclk_rx,
    .reset   (rx_gear_reset),
    .rx_data,
    .slip,
    .delay_move,
    .delay_direction ('0),
    .delay_load,
    .word_rx,
    .delay_limit
  );

  rx_link #(.DWELL_WORDS(LINK_DWELL_WORDS)) receive_link (
    .clk             (clk_rx),
    .rst             (rst_rx_link),
    .word_rx,
    .delay_limit,
    .rx_pll_locked,
    .train_request,
    .slip,
    .delay_move,
    .delay_load,
    .rx_blocks,
    .rx_valid,
    .aligned         (rx_aligned),
    .rx_not_aligned,
    .link_sync,
    .state           (link_state),
    .status_byte,
    .retrain_start,
    .cause,
    .crc_error,
    .pair_status,
    .run_min,
    .run_min_pair
  );

  rx_clock_monitor receive_clock_monitor (
    .clk           (clk_lane),
    .rst           (rst_shell),
    .clk_rx,
    .rx_clock_lost
  );

  // LINK REGISTERS
  logic        link_req, link_write, link_ack, link_err;
  logic [15:0] link_addr;
  logic [31:0] link_wdata, link_rdata;

  link_status link_registers (
    .clk              (clk_lane),
    .rst              (rst_shell),
    .reg_req          (link_req),
    .reg_write        (link_write),
    .reg_addr         (link_addr),
    .reg_wdata        (link_wdata),
    .reg_ack          (link_ack),
    .reg_rdata        (link_rdata),
    .reg_err          (link_err),
    .tx_pll_locked    (lane_pll_locked),
    .rx_pll_locked,
    .rx_clock_lost,
    .rx_aligned_lane,
    .clk_rx,
    .rx_aligned,
    .rx_link_sync     (link_sync),
    .rx_state         (link_state),
    .rx_status_byte   (status_byte),
    .rx_retrain_start (retrain_start),
    .rx_cause         (cause),
    .rx_crc_error     (crc_error),
    .rx_pair_status   (pair_status),
    .rx_run_min       (run_min),
    .rx_run_min_pair  (run_min_pair),
    .train_request
  );

  // TIME BASE
  logic [47:0] pps_time;
  logic [31:0] pps_edges;
  logic        pps_seen;

  time_base time_keeper (
    .clk           (clk_lane),
    .rst           (rst_shell),
    .pps_in,
    .time_count,
    .pps_time,
    .pps_edges,
    .pps_seen,
    .clk_rx,
    .time_count_rx
  );

  // HOST BRIDGE
  logic [7:0]  usb_data_out, usb_data_drive;
  logic        command_seen;
  logic        command_valid, command_ready, response_valid, response_ready;
  logic [77:0] command;
  logic [39:0] response;

  host_bridge bridge (
    .usb_clk,
    .rst_host,
    .lane_reset_host,
    .usb_data_in    (usb_data),
    .usb_data_out,
    .usb_data_drive,
    .usb_rxf_n,
    .usb_txe_n,
    .usb_rd_n,
    .usb_oe_n,
    .usb_wr_n,
    .usb_siwu_n,
    .command_seen,
    .clk_lane,
    .rst_bus        (rst_shell),
    .command_valid,
    .command_ready,
    .command,
    .response_valid,
    .response_ready,
    .response
  );

  for (genvar i = 0; i < 8; i++) begin : data_pin
    assign usb_data[i] = usb_data_drive[i] ? usb_data_out[i] : 1'bz;
  end

  // REGISTER BUS
  reg_master bus_master (
    .clk                (clk_lane),
    .rst                (rst_shell),
    .lane_reset         (role_in_reset),
    .host_reset         (host_reset_lane),
    .command_valid,
    .command_ready,
    .command,
    .response_valid,
    .response_ready,
    .response,
    .role_req           (reg_req),
    .role_write         (reg_write),
    .role_addr          (reg_addr),
    .role_wdata         (reg_wdata),
    .role_ack           (reg_ack),
    .role_rdata         (reg_rdata),
    .role_err           (reg_err),
    .link_req,
    .link_write,
    .link_addr,
    .link_wdata,
    .link_ack,
    .link_rdata,
    .link_err,
    .build_word,
    .time_count,
    .pps_time,
    .pps_edges,
    .lane_reset_request,
    .rx_reset_request
  );

  // STATUS LEDS
  // Host commands and PPS edges light their LED for about 70 and 110 ms.
  logic [21:0] command_glow;
  logic [22:0] pps_glow;
  logic        aligned_led;

  always_ff @(posedge usb_clk or posedge rst_host)
    if (rst_host) command_glow <= '0;
    else if (command_seen) command_glow <= '1;
    else if (command_glow != '0) command_glow <= command_glow - 1'b1;

  always_ff @(posedge clk_lane or posedge rst_shell)
    if (rst_shell) begin
      pps_glow    <= '0;
      aligned_led <= 1'b0;
    end else begin
      aligned_led <= rx_aligned_lane;
      if (pps_seen) pps_glow <= '1;
      else if (pps_glow != '0) pps_glow <= pps_glow - 1'b1;
    end

  assign status_led = {pps_glow != '0, command_glow != '0, aligned_led, lane_pll_locked};

endmodule
