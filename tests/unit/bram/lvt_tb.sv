// Random colliding traffic into lvt_ram, checked every cycle against a plain two-write, two-read array.
module lvt_tb #(
  parameter int    DEPTH = 20,
  parameter int    WIDTH = 33,
  parameter string STYLE = "distributed",
  parameter int    CYCLES = 20000
);
  localparam int AW = $clog2(DEPTH);

  logic                   clk = 1'b0;
  logic [1:0]             write_enable;
  logic [1:0][AW-1:0]     write_address;
  logic [1:0][WIDTH-1:0]  write_data;
  logic [1:0][AW-1:0]     read_address;
  logic [1:0][WIDTH-1:0]  read_data;

  lvt_ram #(.DEPTH(DEPTH), .WIDTH(WIDTH), .STYLE(STYLE)) memory (.*);

  always #5 clk = ~clk;

  // REFERENCE
  logic [WIDTH-1:0] model [DEPTH];
  logic [DEPTH-1:0] written = '0;
  logic [1:0][WIDTH-1:0] expected;
  logic [1:0]            check = '0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
    return word;
  endfunction

  // A few hot addresses make the reads meet writes of the same and the previous cycles.
  function automatic logic [AW-1:0] random_address();
    return $urandom_range(2) == 0 ? AW'($urandom_range(DEPTH - 1)) : AW'($urandom_range(3));
  endfunction

  int errors = 0;
  int compared = 0;

  initial begin
    write_enable = '0;
    repeat (CYCLES) begin
      @(negedge clk);
      for (int p = 0; p < 2; p++) begin
        write_enable[p]  = $urandom_range(1);
        write_address[p] = random_address();
        write_data[p]    = random_word();
        read_address[p]  = random_address();
      end

      // write-first, port 1 wins
      for (int p = 0; p < 2; p++)
        if (write_enable[p]) begin
          model[write_address[p]]   = write_data[p];
          written[write_address[p]] = 1'b1;
        end
      for (int r = 0; r < 2; r++) begin
        check[r]    = written[read_address[r]];
        expected[r] = model[read_address[r]];
      end

      @(posedge clk);
      #1;
      for (int r = 0; r < 2; r++)
        if (check[r]) begin
          compared++;
          if (read_data[r] !== expected[r]) begin
            errors++;
            if (errors <= 5) $display("FAIL port %0d: read %h, expected %h", r, read_data[r], expected[r]);
          end
        end
    end
    if (errors == 0 && compared > CYCLES / 2)
      $display("PASS lvt_ram %0d x %0d %s, %0d reads compared", DEPTH, WIDTH, STYLE, compared);
    else
      $display("FAIL lvt_ram %0d x %0d %s, %0d of %0d reads differ", DEPTH, WIDTH, STYLE, errors, compared);
    $finish;
  end
endmodule
