// Row of 4:2 compressors

module pbs_booth_compressor #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] row0,
  input  logic [WIDTH-1:0] row1,
  input  logic [WIDTH-1:0] row2,
  input  logic [WIDTH-1:0] row3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // First full adder of each column
  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] carry_out;

  assign partial = row0 ^ row1 ^ row2;

  // The carry out of a column depends on its own three inputs only, so it
  // never ripples further than the next column.
  assign carry_out = {(row0[WIDTH-2:0] & row1[WIDTH-2:0])
                    | (row0[WIDTH-2:0] & row2[WIDTH-2:0])
                    | (row1[WIDTH-2:0] & row2[WIDTH-2:0]), 1'b0};

  // Second full adder of each column
  assign sum = partial ^ row3 ^ carry_out;
  assign carry = {(partial[WIDTH-2:0] & row3[WIDTH-2:0])
                | (partial[WIDTH-2:0] & carry_out[WIDTH-2:0])
                | (row3[WIDTH-2:0] & carry_out[WIDTH-2:0]), 1'b0};

endmodule
