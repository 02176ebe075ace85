// Arithmetic of the XPIC: a parallel-prefix adder whose prefix levels are
// modules of their own, and a carry-save multiplier that ends in it.
//
// Synthesis keeps every module of the top as its own hierarchy and maps
// each module separately. A prefix adder written as one function was mapped
// by the area script as a ripple chain (45 cells from total_h_i[0] to
// total_h_i[31] on run top, staged write), and so were the multipliers'
// final adders. With each prefix level behind a module boundary, no carry
// can ripple through more than one level's cell.

// One Kogge-Stone level: bit i combines with bit i - DISTANCE. The levels
// alternate in polarity, so that each bit is one inverting cell: from true
// terms a level forms inverted ones (AOI and NAND), from inverted terms true
// ones (OAI and NOR). Bits below DISTANCE pass through inverted.
module sic_prefix_level #(
  parameter int WIDTH = 32,
  parameter int DISTANCE = 1,
  parameter bit INVERTED = 1'b0     // the inputs are inverted
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic [WIDTH-1:0] generate_out,
  output logic [WIDTH-1:0] propagate_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (index < DISTANCE) begin : g_pass
      assign generate_out[index] = ~generate_in[index];
      assign propagate_out[index] = ~propagate_in[index];
    end else if (INVERTED) begin : g_true
      assign generate_out[index] = ~(generate_in[index] & (propagate_in[index] | generate_in[index - DISTANCE]));
      assign propagate_out[index] = ~(propagate_in[index] | propagate_in[index - DISTANCE]);
    end else begin : g_inverted
      assign generate_out[index] = ~(generate_in[index] | (propagate_in[index] & generate_in[index - DISTANCE]));
      assign propagate_out[index] = ~(propagate_in[index] & propagate_in[index - DISTANCE]);
    end
  end

endmodule

// sum = a + b + carry_in, modulo 2^WIDTH
module sic_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half;
  logic [LEVELS-1:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] last_generate;
  logic [WIDTH-1:0] last_propagate;
  logic [WIDTH-1:0] carry;

  // The first level takes inverted terms (NAND and XNOR of the operands),
  // level k's inputs are inverted for even k.
  assign half = a ^ b;
  assign generate_bits[0] = ~((a & b) | {{(WIDTH - 1){1'b0}}, half[0] & carry_in});
  assign propagate_bits[0] = ~half;

  // All levels but the last, each a module
  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_level
    sic_prefix_level #(.WIDTH(WIDTH), .DISTANCE(1 << level), .INVERTED(level % 2 == 0)) u_level (
      .generate_in(generate_bits[level]),
      .propagate_in(propagate_bits[level]),
      .generate_out(generate_bits[level + 1]),
      .propagate_out(propagate_bits[level + 1])
    );
  end

  // The last level needs no propagate term. Its inputs come from a module,
  // so it adds one cell to each carry.
  localparam int LAST = 1 << (LEVELS - 1);
  localparam bit LAST_INVERTED = (LEVELS - 1) % 2 == 0;

  assign last_generate = LAST_INVERTED ? ~generate_bits[LEVELS-1] : generate_bits[LEVELS-1];
  assign last_propagate = LAST_INVERTED ? ~propagate_bits[LEVELS-1] : propagate_bits[LEVELS-1];

  for (genvar index = 0; index < WIDTH; index++) begin : g_carry
    if (index >= LAST) begin : g_combine
      assign carry[index] = last_generate[index] | (last_propagate[index] & last_generate[index - LAST]);
    end else begin : g_pass
      assign carry[index] = last_generate[index];
    end
  end

  assign sum = half ^ {carry[WIDTH-2:0], carry_in};

endmodule

// product = a * b, modulo 2^WIDTH, with b signed and a signed or not. One
// row of B_WIDTH bits per bit of a (a Baugh-Wooley array): the negative
// weight of a sign bit enters as its inverted bit and a constant, so that
// no row is sign-extended. The rows and the constant are reduced in
// carry-save steps to two words, which the prefix adder adds.
module sic_multiplier #(
  parameter int A_WIDTH = 8,
  parameter bit A_SIGNED = 1'b1,
  parameter int B_WIDTH = 12,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   product
);

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                   input logic [WIDTH-1:0] z);
    return {WIDTH'(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  // The sum of the constants: -2^(B_WIDTH-1+k) for each row k with a plain
  // a bit, and for the row of a signed a's sign bit -2^(A_WIDTH-1+j) for
  // each j below B's sign bit.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int row = 0; row < A_WIDTH; row++) begin
      if (A_SIGNED && row == A_WIDTH - 1) begin
        for (int column = 0; column < B_WIDTH - 1; column++) begin
          total = total - (WIDTH'(1) << (row + column));
        end
      end else begin
        total = total - (WIDTH'(1) << (row + B_WIDTH - 1));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  logic [WIDTH-1:0] rows [A_WIDTH];
  logic [WIDTH-1:0] left;
  logic [WIDTH-1:0] right;

  for (genvar row = 0; row < A_WIDTH; row++) begin : g_row
    logic [B_WIDTH-1:0] bits;

    if (A_SIGNED && row == A_WIDTH - 1) begin : g_sign
      assign bits = {a[row] & b[B_WIDTH-1], ~({(B_WIDTH - 1){a[row]}} & b[B_WIDTH-2:0])};
    end else begin : g_plain
      assign bits = {~(a[row] & b[B_WIDTH-1]), {(B_WIDTH - 1){a[row]}} & b[B_WIDTH-2:0]};
    end
    assign rows[row] = WIDTH'(bits) << row;
  end

  if (A_WIDTH == 8) begin : g_eight
    // 9 words, then 6, 4, 3 and 2
    logic [2*WIDTH-1:0] first [3];
    logic [2*WIDTH-1:0] second [2];
    logic [2*WIDTH-1:0] third;
    logic [2*WIDTH-1:0] fourth;

    assign first[0] = compress(rows[0], rows[1], rows[2]);
    assign first[1] = compress(rows[3], rows[4], rows[5]);
    assign first[2] = compress(rows[6], rows[7], CORRECTION);
    assign second[0] = compress(first[0][WIDTH-1:0], first[0][2*WIDTH-1:WIDTH], first[1][WIDTH-1:0]);
    assign second[1] = compress(first[1][2*WIDTH-1:WIDTH], first[2][WIDTH-1:0], first[2][2*WIDTH-1:WIDTH]);
    assign third = compress(second[0][WIDTH-1:0], second[0][2*WIDTH-1:WIDTH], second[1][WIDTH-1:0]);
    assign fourth = compress(third[WIDTH-1:0], third[2*WIDTH-1:WIDTH], second[1][2*WIDTH-1:WIDTH]);
    assign left = fourth[WIDTH-1:0];
    assign right = fourth[2*WIDTH-1:WIDTH];
  end else if (A_WIDTH == 10) begin : g_ten
    // 11 words, then 8, 6, 4, 3 and 2
    logic [2*WIDTH-1:0] first [3];
    logic [2*WIDTH-1:0] second [2];
    logic [2*WIDTH-1:0] third [2];
    logic [2*WIDTH-1:0] fourth;
    logic [2*WIDTH-1:0] fifth;

    assign first[0] = compress(rows[0], rows[1], rows[2]);
    assign first[1] = compress(rows[3], rows[4], rows[5]);
    assign first[2] = compress(rows[6], rows[7], rows[8]);
    assign second[0] = compress(first[0][WIDTH-1:0], first[0][2*WIDTH-1:WIDTH], first[1][WIDTH-1:0]);
    assign second[1] = compress(first[1][2*WIDTH-1:WIDTH], first[2][WIDTH-1:0], first[2][2*WIDTH-1:WIDTH]);
    assign third[0] = compress(second[0][WIDTH-1:0], second[0][2*WIDTH-1:WIDTH], second[1][WIDTH-1:0]);
    assign third[1] = compress(second[1][2*WIDTH-1:WIDTH], rows[9], CORRECTION);
    assign fourth = compress(third[0][WIDTH-1:0], third[0][2*WIDTH-1:WIDTH], third[1][WIDTH-1:0]);
    assign fifth = compress(fourth[WIDTH-1:0], fourth[2*WIDTH-1:WIDTH], third[1][2*WIDTH-1:WIDTH]);
    assign left = fifth[WIDTH-1:0];
    assign right = fifth[2*WIDTH-1:WIDTH];
  end else begin : g_unsupported
    $error("sic_multiplier: A_WIDTH must be 8 or 10");
  end

  sic_prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a(left),
    .b(right),
    .carry_in(1'b0),
    .sum(product)
  );

endmodule
