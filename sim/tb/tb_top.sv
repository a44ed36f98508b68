// Testbench wrapper: the lane with the USB data bus resolved between it and the host model.
module tb_top #(
  parameter int VARIANT     = 0,
  parameter int DATA_CYCLES = 200,
  parameter int LINK_DWELL_WORDS = 32
) (
  input  logic        ref_clk,
  output logic [18:0] tx_data,
  output logic        tx_clk,
  input  logic [18:0] rx_data,
  input  logic        rx_clk,
  input  logic        usb_clk,
  input  logic [7:0]  host_byte,
  output logic [7:0]  usb_bus,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  input  logic        pps_in,
  output logic [3:0]  status_led
);

  wire [7:0] usb_data;

  // The host drives the bus only while the lane holds output enable low.
  assign usb_data = usb_oe_n ? 8'bz : host_byte;
  assign usb_bus  = usb_data;

  // A synthesized netlist has its parameters fixed already.
`ifdef NETLIST
  lane_top lane (
`else
  lane_top #(.VARIANT(VARIANT), .DATA_CYCLES(DATA_CYCLES), .LINK_DWELL_WORDS(LINK_DWELL_WORDS)) lane (
`endif
    .ref_clk, .tx_data, .tx_clk, .rx_data, .rx_clk,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .pps_in, .status_led
  );

  // PLANTED TAKE
  // Forces one client's offer at the builders' input onto an index that
  // names no stream of the client, so that the offer check of tx_builders
  // can be seen to stop the case.
`ifdef PLANT_TAKE
  initial force lane.role.choice_stream[`PLANT_TAKE_CLIENT] = lane_pkg::INDEX_BITS'(`PLANT_TAKE_INDEX);
`endif

endmodule
