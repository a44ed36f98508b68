// Corrupts transmitted blocks and packets on the host's request, after both builders.
module error_injector
  import lane_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic            reg_err,

  input  logic [131:0]    blocks_in,        // tx_blocks of the builders
  input  logic [1:0][6:0] block_client,
  output logic [131:0]    blocks_out,       // one cycle later

  output logic [1:0]      inject_kind,      // to the builders: 1 FCS, 2 sequence skip, 3 sequence repeat
  output logic [6:0]      inject_client,
  input  logic            inject_done
);

  localparam logic [2:0] KIND_FCS       = 3'd1;
  localparam logic [2:0] KIND_HEADER    = 3'd2;
  localparam logic [2:0] KIND_CONTROL   = 3'd3;
  localparam logic [2:0] KIND_BITS      = 3'd4;
  localparam logic [2:0] KIND_SKIP      = 3'd5;
  localparam logic [2:0] KIND_REPEAT    = 3'd6;
  localparam logic [2:0] KIND_OVERHEAD  = 3'd7;

  // LOCAL RESET
  logic reset;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) reset <= 1'b1;
    else reset <= 1'b0;

  // SETTINGS
  logic [2:0]  kind;
  logic [6:0]  client;
  logic        armed;
  logic [15:0] count;       // injections left after the next one
  logic [31:0] mask;
  logic [31:0] injected;

  // BLOCK MATCH
  logic [1:0][65:0] block;
  logic [1:0]       hit;
  logic             overhead;

  assign block    = blocks_in;
  assign overhead = block[0][1:0] == SYNC_CONTROL && block[0][17:2] == {OH0_MARKER, TYPE_OVERHEAD}
                    && block[1][1:0] == SYNC_CONTROL && block[1][17:2] == {OH1_MARKER, TYPE_OVERHEAD};

  always_comb
    for (int p = 0; p < 2; p++) begin
      hit[p] = 1'b0;
      if (armed && block_client[p] == client)
        case (kind)
          KIND_HEADER:  hit[p] = 1'b1;
          KIND_CONTROL: hit[p] = block[p] == {56'h0, TYPE_IDLE, SYNC_CONTROL};
          KIND_BITS:    hit[p] = block[p][1:0] == SYNC_DATA;
          default:      hit[p] = 1'b0;
        endcase
    end

  logic overhead_done;

  assign overhead_done = armed && kind == KIND_OVERHEAD && overhead;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      blocks_out <= {2{56'h0, TYPE_IDLE, SYNC_CONTROL}};
    end else begin
      for (int p = 0; p < 2; p++) begin
        blocks_out[66*p +: 66] <= block[p];
        if (hit[p])
          case (kind)
            KIND_HEADER:  blocks_out[66*p +: 2]  <= 2'b00;
            KIND_CONTROL: blocks_out[66*p + 2 +: 8] <= 8'h00;
            default:      blocks_out[66*p + 2 +: 32] <= block[p][33:2] ^ mask;
          endcase
      end
      if (overhead_done) blocks_out[66 + 2 + 48] <= !block[1][2 + 48];
    end

  // PACKET KINDS
  // Registered for the builders, which are far away. The arm bit reaches
  // them a cycle late, which is safe because a client starts at most one
  // packet in any eleven of its visits.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      inject_kind   <= 2'd0;
      inject_client <= '0;
    end else begin
      inject_kind   <= 2'd0;
      inject_client <= client;
      if (armed)
        case (kind)
          KIND_FCS:    inject_kind <= 2'd1;
          KIND_SKIP:   inject_kind <= 2'd2;
          KIND_REPEAT: inject_kind <= 2'd3;
          default:     inject_kind <= 2'd0;
        endcase
    end

  // REGISTERS
  localparam logic [15:0] INJECT      = 16'h0000;
  localparam logic [15:0] INJECT_MASK = 16'h0004;
  localparam logic [15:0] INJECTED    = 16'h0008;

  logic setting;

  assign setting = reg_req && reg_write && reg_addr == INJECT;

  // The settings and the count see an injection a cycle late, and the hits
  // are registered before they are joined, so the builders' blocks reach no
  // counter enable in the cycle they arrive. A client never comes back in the
  // next cycle, so the late arm bit cannot hit twice. A host write wins over
  // an injection in the same cycle, which still counts, so a late injection
  // is dropped after a host write. A client sits at one position, so at most
  // one block hits per cycle.
  logic [1:0] block_done;
  logic       overhead_late;
  logic       packet_done;
  logic       setting_late;
  logic       done;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      block_done    <= '0;
      overhead_late <= 1'b0;
      packet_done   <= 1'b0;
      setting_late  <= 1'b0;
    end else begin
      block_done    <= hit;
      overhead_late <= overhead_done;
      packet_done   <= armed && inject_done;
      setting_late  <= setting;
    end

  assign done = |block_done || overhead_late || packet_done;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      kind     <= '0;
      client   <= '0;
      armed    <= 1'b0;
      count    <= '0;
      mask     <= '0;
      injected <= '0;
    end else begin
      if (done) injected <= injected + 32'd1;
      if (done && !setting_late) begin
        if (count == 16'd0) armed <= 1'b0;
        else count <= count - 16'd1;
      end
      if (setting) begin
        kind   <= reg_wdata[2:0];
        client <= reg_wdata[9:3];
        armed  <= reg_wdata[15] && reg_wdata[2:0] != 3'd0;
        count  <= reg_wdata[31:16];
      end
      if (reg_req && reg_write && reg_addr == INJECT_MASK) mask <= reg_wdata;
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (reg_req)
        case (reg_addr)
          INJECT:      reg_rdata <= {count, armed, 5'h0, client, kind};
          INJECT_MASK: reg_rdata <= mask;
          INJECTED:
            if (reg_write) reg_err <= 1'b1;
            else reg_rdata <= injected;
          default:     reg_err   <= 1'b1;
        endcase
    end

endmodule
