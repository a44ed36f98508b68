// Transmit role units wired as the role wires them, with the windows decoded from one register port.
module tx_harness
  import lane_pkg::*;
#(
  parameter int  VARIANT     = 0,
  parameter int  DATA_CYCLES = 40,
  localparam int CLIENTS     = slots_of(VARIANT)
) (
  input  logic                    clk_lane,
  input  logic                    rst_lane,
  input  logic                    clk_rx,
  input  logic                    rst_rx,
  input  logic [47:0]             time_count,
  input  logic                    rx_aligned_lane,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [31:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_err,

  input  logic                    oh_rx_valid,
  input  logic [63:0]             oh_rx_fields,
  input  logic                    rx_frame_locked,

  input  logic [CLIENTS-1:0]      choice_valid,
  input  logic [CLIENTS-1:0][INDEX_BITS-1:0] choice_stream,
  output logic [1:0]              take_valid,
  output logic [1:0][6:0]         take_client,
  output logic [1:0][INDEX_BITS-1:0] take_stream,
  output logic [1:0]              tx_start_valid,
  output logic [1:0][7:0]         tx_start_stream,

  output logic [131:0]            tx_blocks,        // after the error injector
  output logic [1:0][6:0]         tx_block_client   // aligned with the builders' output, a cycle earlier
);

  // WINDOWS
  logic        calendar_req, builder_req, injector_req;
  logic        calendar_ack, builder_ack, injector_ack;
  logic [31:0] calendar_rdata, builder_rdata, injector_rdata;
  logic        calendar_err, builder_err, injector_err;
  logic        stray_ack;

  assign calendar_req = reg_req && reg_addr[31:16] == 16'h0001;
  assign builder_req  = reg_req && reg_addr[31:16] == 16'h0003;
  assign injector_req = reg_req && reg_addr[31:16] == 16'h0005;

  always_ff @(posedge clk_lane or posedge rst_lane)
    if (rst_lane) stray_ack <= 1'b0;
    else stray_ack <= reg_req && !calendar_req && !builder_req && !injector_req;

  assign reg_ack   = calendar_ack || builder_ack || injector_ack || stray_ack;
  assign reg_err   = calendar_err || builder_err || injector_err || stray_ack;
  assign reg_rdata = calendar_ack ? calendar_rdata : builder_ack ? builder_rdata
                   : injector_ack ? injector_rdata : 32'h0;

  // OVERHEAD CROSSING
  logic        oh_valid;
  logic [63:0] oh_fields;
  logic        rx_locked;

  oh_cross crossing (
    .clk_rx,
    .rst_rx,
    .oh_rx_valid,
    .oh_rx_fields,
    .rx_frame_locked,
    .clk_lane,
    .rst_lane,
    .oh_valid,
    .oh_fields,
    .rx_locked
  );

  // CALENDAR
  logic            sched_overhead;
  logic            sched_data;
  logic [1:0][6:0] sched_client;
  logic [131:0]    oh_blocks;

  tx_calendar #(.VARIANT(VARIANT), .DATA_CYCLES(DATA_CYCLES)) calendar (
    .clk        (clk_lane),
    .rst        (rst_lane),
    .reg_req    (calendar_req),
    .reg_write,
    .reg_addr   (reg_addr[15:0]),
    .reg_wdata,
    .reg_ack    (calendar_ack),
    .reg_rdata  (calendar_rdata),
    .reg_err    (calendar_err),
    .oh_valid,
    .oh_fields,
    .rx_locked,
    .rx_aligned (rx_aligned_lane),
    .sched_overhead,
    .sched_data,
    .sched_client,
    .oh_blocks
  );

  // BUILDERS
  logic [1:0]   inject_kind;
  logic [6:0]   inject_client;
  logic         inject_done;
  logic [131:0] built_blocks;

  tx_builders #(.VARIANT(VARIANT)) builders (
    .clk        (clk_lane),
    .rst        (rst_lane),
    .time_count,
    .reg_req    (builder_req),
    .reg_write,
    .reg_addr   (reg_addr[15:0]),
    .reg_wdata,
    .reg_ack    (builder_ack),
    .reg_rdata  (builder_rdata),
    .reg_err    (builder_err),
    .sched_overhead,
    .sched_data,
    .sched_client,
    .oh_blocks,
    .choice_valid,
    .choice_stream,
    .take_valid,
    .take_client,
    .take_stream,
    .tx_start_valid,
    .tx_start_stream,
    .inject_kind,
    .inject_client,
    .inject_done,
    .tx_blocks  (built_blocks),
    .tx_block_client
  );

  // ERROR INJECTOR
  error_injector injector (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .reg_req      (injector_req),
    .reg_write,
    .reg_addr     (reg_addr[15:0]),
    .reg_wdata,
    .reg_ack      (injector_ack),
    .reg_rdata    (injector_rdata),
    .reg_err      (injector_err),
    .blocks_in    (built_blocks),
    .block_client (tx_block_client),
    .blocks_out   (tx_blocks),
    .inject_kind,
    .inject_client,
    .inject_done
  );

endmodule
