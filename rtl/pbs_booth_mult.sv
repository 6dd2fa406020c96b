// Radix-4 Booth multiplier

module pbs_booth_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int RECODED_WIDTH = 2 * DIGITS;
  localparam int PARTIAL_WIDTH = A_WIDTH + 1;
  localparam int ROWS = DIGITS + 1;

  // Extend the operands
  logic signed [A_WIDTH-1:0] a_signed;
  logic signed [B_WIDTH-1:0] b_signed;
  logic [PARTIAL_WIDTH-1:0]  multiplicand;
  logic [PARTIAL_WIDTH-1:0]  multiplicand_double;
  logic [RECODED_WIDTH:0]    recoded_bits;

  assign a_signed = a;
  assign b_signed = b;
  assign multiplicand = PARTIAL_WIDTH'(a_signed);
  assign multiplicand_double = {a, 1'b0};
  assign recoded_bits = {RECODED_WIDTH'(b_signed), 1'b0};

  // Recode b in radix 4 and select each partial product. The sign extension
  // of every row is replaced by its inverted sign and constant ones, which
  // add up to the same product modulo 2**PRODUCT_WIDTH. The +1 of a negative
  // digit goes into the free bit below the next row, and that of the last
  // digit into a row of its own.
  logic [DIGITS-1:0]             negative;
  logic [ROWS*PRODUCT_WIDTH-1:0] rows;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0]               window;
    logic                     one;
    logic                     two;
    logic [PARTIAL_WIDTH-1:0] partial;
    logic                     sign;

    assign window = recoded_bits[2*digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window == 3'b100) || (window == 3'b011);
    assign negative[digit] = window[2];
    assign partial = (({PARTIAL_WIDTH{one}} & multiplicand) | ({PARTIAL_WIDTH{two}} & multiplicand_double))
                   ^ {PARTIAL_WIDTH{window[2]}};
    assign sign = partial[PARTIAL_WIDTH-1];

    if (digit == 0) begin : gen_first
      assign rows[0 +: PRODUCT_WIDTH] = PRODUCT_WIDTH'({~sign, sign, sign, partial[PARTIAL_WIDTH-2:0]});
    end else begin : gen_next
      assign rows[digit*PRODUCT_WIDTH +: PRODUCT_WIDTH] =
        PRODUCT_WIDTH'({1'b1, ~sign, partial[PARTIAL_WIDTH-2:0], 1'b0, negative[digit-1]}) << (2*digit - 2);
    end
  end

  assign rows[DIGITS*PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(negative[DIGITS-1]) << (2*DIGITS - 2);

  // Reduce to two rows
  logic [PRODUCT_WIDTH-1:0] tree_sum;
  logic [PRODUCT_WIDTH-1:0] tree_carry;

  pbs_booth_tree #(
    .ROWS (ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  // Register the two rows. The final carry-propagate add would otherwise
  // dominate the tree (Singh, Kumar and Kumar, "A Multiplier Generator for
  // Xilinx FPGA's", section 3, "Results"), so it gets a stage of its own.
  logic [PRODUCT_WIDTH-1:0] sum_row;
  logic [PRODUCT_WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
  end

  // Add the rows
  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
