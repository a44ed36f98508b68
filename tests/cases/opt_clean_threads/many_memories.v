// Twelve small memories, each with its own write enable, read to the outputs.
module many_memories (
  input             clk,
  input      [11:0] we,
  input      [3:0]  wa,
  input      [3:0]  ra,
  input      [7:0]  wd,
  output     [95:0] rd
);

  genvar i;
  for (i = 0; i < 12; i = i + 1) begin : bank
    reg [7:0] words [0:15];

    always @(posedge clk)
      if (we[i]) words[wa] <= wd;

    assign rd[8*i +: 8] = words[ra];
  end

endmodule
