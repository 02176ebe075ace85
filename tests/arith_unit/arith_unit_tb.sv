// Unit bench of the XPIC's arithmetic (sic_arith.sv): every operand pair of
// the three multipliers that the XPIC instantiates (8-bit signed and
// unsigned by 12-bit signed, 10-bit signed by 12-bit signed) against the
// simulator's product, and the 32-bit and 23-bit prefix adders on random
// operands, on carry-chain operands (b = ~a, where a carry in runs the
// whole width) and on given corners, against the simulator's sum.
module arith_unit_tb;
  localparam int ADDER_PAIRS = 2000000;

  logic [7:0]  a8;
  logic [9:0]  a10;
  logic [11:0] b;
  logic [19:0] signed8;
  logic [19:0] unsigned8;
  logic [21:0] signed10;
  logic [31:0] x32;
  logic [31:0] y32;
  logic [31:0] s32;
  logic [22:0] x23;
  logic [22:0] y23;
  logic [22:0] s23;
  logic        carry_in;

  sic_multiplier #(.A_WIDTH(8), .A_SIGNED(1'b1), .B_WIDTH(12)) u_signed8 (.a(a8), .b(b), .product(signed8));
  sic_multiplier #(.A_WIDTH(8), .A_SIGNED(1'b0), .B_WIDTH(12)) u_unsigned8 (.a(a8), .b(b), .product(unsigned8));
  sic_multiplier #(.A_WIDTH(10), .A_SIGNED(1'b1), .B_WIDTH(12)) u_signed10 (.a(a10), .b(b), .product(signed10));
  sic_prefix_adder #(.WIDTH(32)) u_adder32 (.a(x32), .b(y32), .carry_in(carry_in), .sum(s32));
  sic_prefix_adder #(.WIDTH(23)) u_adder23 (.a(x23), .b(y23), .carry_in(carry_in), .sum(s23));

  longint products = 0;
  longint sums = 0;
  longint chains = 0;
  int     failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 10) $display("FAIL %s", what);
  endtask

  task automatic check_sums();
    #1;
    sums++;
    if (y32 == ~x32 && carry_in) chains++;
    if (s32 !== x32 + y32 + 32'(carry_in))
      fail($sformatf("adder32 a=%h b=%h c=%0d sum=%h", x32, y32, carry_in, s32));
    if (s23 !== 23'(x23 + y23 + 23'(carry_in)))
      fail($sformatf("adder23 a=%h b=%h c=%0d sum=%h", x23, y23, carry_in, s23));
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Every operand pair: a10 and b run through all 2^22 pairs, a8 through
    // the low 8 bits of a10, so all 2^20 pairs of the 8-bit multipliers
    // come in the first 2^20 steps.
    for (int step = 0; step < (1 << 22); step++) begin
      {a10, b} = 22'(step);
      a8 = a10[7:0];
      #1;
      products++;
      if (signed10 !== 22'($signed(a10) * $signed(b)))
        fail($sformatf("signed10 a=%h b=%h product=%h", a10, b, signed10));
      if (step < (1 << 20)) begin
        if (signed8 !== 20'($signed(a8) * $signed(b)))
          fail($sformatf("signed8 a=%h b=%h product=%h", a8, b, signed8));
        if (unsigned8 !== 20'($signed({1'b0, a8}) * $signed(b)))
          fail($sformatf("unsigned8 a=%h b=%h product=%h", a8, b, unsigned8));
      end
    end

    // Corners, then random and carry-chain operands
    for (int corner = 0; corner < 16; corner++) begin
      x32 = corner[0] ? 32'hffff_ffff : 32'h0000_0000;
      y32 = corner[1] ? 32'hffff_ffff : 32'h8000_0000;
      x23 = corner[0] ? 23'h7f_ffff : 23'h00_0000;
      y23 = corner[1] ? 23'h7f_ffff : 23'h40_0000;
      carry_in = corner[2];
      check_sums();
    end
    for (int pair = 0; pair < ADDER_PAIRS; pair++) begin
      x32 = $urandom;
      y32 = pair % 4 == 0 ? ~x32 : $urandom;
      x23 = 23'($urandom);
      y23 = pair % 4 == 0 ? ~x23 : 23'($urandom);
      carry_in = 1'($urandom);
      check_sums();
    end

    $display("SUMMARY products=%0d sums=%0d chains=%0d failures=%0d", products, sums, chains, failures);
    $display("END");
    $finish;
  end
endmodule
