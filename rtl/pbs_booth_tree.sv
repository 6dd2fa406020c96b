// Partial product tree

module pbs_booth_tree #(
  parameter int ROWS = 9,
  parameter int WIDTH = 32
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // The reduction follows the addition tree of Thornton, Gaiche and Lemieux,
  // "Multiplier Architectures in Programmable Logic", section 2.5, built here
  // from 4:2 compressors. Each level instantiates the next until two rows remain.
  if (ROWS == 2) begin : gen_done
    assign sum = rows[0 +: WIDTH];
    assign carry = rows[WIDTH +: WIDTH];
  end else begin : gen_level
    localparam int GROUPS = ROWS / 4;
    localparam int LEFT = ROWS % 4;
    localparam int NEXT_ROWS = 2 * GROUPS + ((LEFT == 3) ? 2 : LEFT);

    logic [NEXT_ROWS*WIDTH-1:0] next_rows;

    // Compress groups of four
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      pbs_booth_compressor #(
        .WIDTH(WIDTH)
      ) u_compressor (
        .row0 (rows[(4*group)*WIDTH +: WIDTH]),
        .row1 (rows[(4*group+1)*WIDTH +: WIDTH]),
        .row2 (rows[(4*group+2)*WIDTH +: WIDTH]),
        .row3 (rows[(4*group+3)*WIDTH +: WIDTH]),
        .sum  (next_rows[(2*group)*WIDTH +: WIDTH]),
        .carry(next_rows[(2*group+1)*WIDTH +: WIDTH])
      );
    end

    // Add three leftover rows, pass one or two
    if (LEFT == 3) begin : gen_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = rows[(4*GROUPS)*WIDTH +: WIDTH];
      assign second = rows[(4*GROUPS+1)*WIDTH +: WIDTH];
      assign third = rows[(4*GROUPS+2)*WIDTH +: WIDTH];
      assign next_rows[(2*GROUPS)*WIDTH +: WIDTH] = first ^ second ^ third;
      assign next_rows[(2*GROUPS+1)*WIDTH +: WIDTH] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                                     | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                                     | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
    end else if (LEFT > 0) begin : gen_pass
      assign next_rows[(2*GROUPS)*WIDTH +: LEFT*WIDTH] = rows[(4*GROUPS)*WIDTH +: LEFT*WIDTH];
    end

    pbs_booth_tree #(
      .ROWS (NEXT_ROWS),
      .WIDTH(WIDTH)
    ) u_tree (
      .rows (next_rows),
      .sum  (sum),
      .carry(carry)
    );
  end

endmodule
