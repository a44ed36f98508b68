// Two-write, two-read memory built from four one-write, one-read banks and a live-value table.
module lvt_ram #(
  parameter int    DEPTH = 20,
  parameter int    WIDTH = 32,
  parameter string STYLE = "distributed"  // "distributed" or "block"
) (
  input  logic                     clk,

  input  logic [1:0]               write_enable,
  input  logic [1:0][$clog2(DEPTH)-1:0] write_address,
  input  logic [1:0][WIDTH-1:0]    write_data,

  input  logic [1:0][$clog2(DEPTH)-1:0] read_address,
  output logic [1:0][WIDTH-1:0]    read_data
);

  localparam int AW = $clog2(DEPTH);

  // BANKS
  // Bank [w][r] holds what write port w wrote, for read port r.
  logic [1:0][1:0][WIDTH-1:0] bank_data;

  for (genvar w = 0; w < 2; w++) begin : write_port
    for (genvar r = 0; r < 2; r++) begin : read_port
      lvt_bank #(.DEPTH(DEPTH), .WIDTH(WIDTH), .STYLE(STYLE)) bank (
        .clk,
        .write_enable (write_enable[w]),
        .write_address(write_address[w]),
        .write_data   (write_data[w]),
        .read_address (read_address[r]),
        .read_data    (bank_data[w][r])
      );
    end
  end

  // LIVE-VALUE TABLE
  // Port 1 wins when both ports write one address in the same cycle. The
  // table is updated a cycle after the banks from its own copy of the write
  // ports, so its decode starts at flops beside it instead of across the die.
  // The address copy loads only with a write, which keeps synthesis from
  // merging it with the writer's own flops of the same address.
  logic [1:0]         live_write;
  logic [1:0][AW-1:0] live_address;
  logic [DEPTH-1:0]   live;

  (* keep *)
  always_ff @(posedge clk) begin
    live_write <= write_enable;
    for (int p = 0; p < 2; p++)
      if (write_enable[p]) live_address[p] <= write_address[p];
  end

  always_ff @(posedge clk)
    for (int a = 0; a < DEPTH; a++)
      if (live_write[1] && live_address[1] == AW'(a)) live[a] <= 1'b1;
      else if (live_write[0] && live_address[0] == AW'(a)) live[a] <= 1'b0;

  // WRITE-FIRST FORWARDING
  // A read of an address written in the same cycle returns the new data, so a
  // client that comes back two cycles after its last block sees its own update.
  logic [1:0][WIDTH-1:0] forward_data;

  always_ff @(posedge clk)
    for (int r = 0; r < 2; r++) begin
      forward_data[r] <= 'x;
      if (write_enable[1] && write_address[1] == read_address[r]) forward_data[r] <= write_data[1];
      else if (write_enable[0] && write_address[0] == read_address[r]) forward_data[r] <= write_data[0];
    end

  // LIVE SELECT
  // Split over the read cycle and the next. The first stage picks the entry
  // within each span and masks every span but the addressed one, the second
  // ORs the spans. A write still waiting in the live-value table's own copy
  // is compared in the first stage and wins.
  localparam int SPAN  = DEPTH > 64 ? 16 : DEPTH > 16 ? 8 : 4;
  localparam int SPANS = (DEPTH + SPAN - 1) / SPAN;
  localparam int SPAN_BITS = $clog2(SPAN);

  logic [SPANS*SPAN-1:0] live_padded;

  assign live_padded = (SPANS * SPAN)'(live);

  // The selects are kept as one set of flops per 16 data bits, because a
  // single set would drive every output bit of a wide memory across its banks.
  localparam int GROUP  = 16;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [1:0][GROUPS-1:0]            forward;
  logic [1:0][GROUPS-1:0][SPANS-1:0] span_live;
  logic [1:0][GROUPS-1:0]            late;
  logic [1:0][GROUPS-1:0]            late_live;
  logic [1:0][GROUPS-1:0]            read_live;

  for (genvar g = 0; g < GROUPS; g++) begin : select_copy
    (* keep *)
    always_ff @(posedge clk)
      for (int r = 0; r < 2; r++) begin
        forward[r][g]   <= (write_enable[1] && write_address[1] == read_address[r])
                        || (write_enable[0] && write_address[0] == read_address[r]);
        late[r][g]      <= (live_write[1] && live_address[1] == read_address[r])
                        || (live_write[0] && live_address[0] == read_address[r]);
        late_live[r][g] <= live_write[1] && live_address[1] == read_address[r];
        for (int s = 0; s < SPANS; s++)
          span_live[r][g][s] <= 32'(read_address[r]) >> SPAN_BITS == s
                                && live_padded[s * SPAN + 32'(read_address[r][SPAN_BITS-1:0])];
      end
  end

  always_comb
    for (int r = 0; r < 2; r++)
      for (int g = 0; g < GROUPS; g++)
        read_live[r][g] = late[r][g] ? late_live[r][g] : |span_live[r][g];

  always_comb
    for (int r = 0; r < 2; r++)
      for (int b = 0; b < WIDTH; b++)
        read_data[r][b] = forward[r][b / GROUP] ? forward_data[r][b] : bank_data[read_live[r][b / GROUP]][r][b];

endmodule
