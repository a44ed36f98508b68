// Lane top level: the fixed shell and the variant's role behind it.
module lane_top #(
  parameter int VARIANT          = 0,      // 0 = A, 1 = B
  parameter int DATA_CYCLES      = 10240,
  parameter int LINK_DWELL_WORDS = 32
) (
  input  logic        ref_clk,
  output logic [18:0] tx_data,
  output logic        tx_clk,
  input  logic [18:0] rx_data,
  input  logic        rx_clk,
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  input  logic        pps_in,
  output logic [3:0]  status_led
);

  logic         clk_lane;
  logic         rst_lane;
  logic [47:0]  time_count;
  logic         rx_aligned_lane;
  logic         reg_req;
  logic         reg_write;
  logic [31:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [31:0]  build_word;
  logic [131:0] tx_blocks;
  logic         clk_rx;
  logic         rst_rx;
  logic [47:0]  time_count_rx;
  logic [131:0] rx_blocks;
  logic         rx_valid;

  shell_top #(.LINK_DWELL_WORDS(LINK_DWELL_WORDS)) shell (
    .ref_clk, .tx_data, .tx_clk, .rx_data, .rx_clk,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .pps_in, .status_led,
    .clk_lane, .rst_lane, .time_count, .rx_aligned_lane,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_err,
    .build_word, .tx_blocks,
    .clk_rx, .rst_rx, .time_count_rx, .rx_blocks, .rx_valid
  );

  lane_role #(.VARIANT(VARIANT), .DATA_CYCLES(DATA_CYCLES)) role (
    .clk_lane, .rst_lane, .time_count, .rx_aligned_lane,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_err,
    .build_word, .tx_blocks,
    .clk_rx, .rst_rx, .time_count_rx, .rx_blocks, .rx_valid
  );

endmodule
