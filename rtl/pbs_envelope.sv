// Envelope detector

module pbs_envelope
  import pbs_pkg::*;
(
  input  logic        clk,
  input  logic        restart,
  input  logic [31:0] sample,
  input  logic [31:0] th_on,
  input  logic [31:0] th_off,
  input  logic [14:0] t_level,
  input  logic [4:0]  lead,
  output logic [15:0] target
);

  // Square both components
  logic        sample_valid;
  logic [31:0] square_i;
  logic [31:0] square_q;

  assign sample_valid = sample[15:0] != EMPTY_SAMPLE[15:0];

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_square_i (
    .clk    (clk),
    .a      (sample[15:0]),
    .b      (sample[15:0]),
    .product(square_i)
  );

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_square_q (
    .clk    (clk),
    .a      (sample[31:16]),
    .b      (sample[31:16]),
    .product(square_q)
  );

  // Carry the sample flag along the multipliers
  logic [1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (restart)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[0], sample_valid};
  end

  // Compare I^2 + Q^2 with a threshold. The two squares and the negated
  // threshold are reduced by one carry-save row, so that only one carry
  // chain follows the product registers.
  function automatic logic at_least(input logic [31:0] first, input logic [31:0] second,
                                    input logic [31:0] threshold);
    logic [33:0] row0;
    logic [33:0] row1;
    logic [33:0] row2;
    logic signed [33:0] total;

    row0 = {2'b00, first};
    row1 = {2'b00, second};
    row2 = {2'b11, ~threshold};
    total = (row0 ^ row1 ^ row2) + {(row0[32:0] & row1[32:0]) | (row0[32:0] & row2[32:0]) | (row1[32:0] & row2[32:0]), 1'b1};
    at_least = total >= 34'sd0;
  endfunction

  logic above_on;
  logic above_off;

  assign above_on = at_least(square_i, square_q, th_on);
  assign above_off = at_least(square_i, square_q, th_off);

  // Hysteresis and history, newest slot in bit 0
  logic [31:0] history;

  always_ff @(posedge clk) begin
    if (restart)
      history <= '0;
    else
      history <= {history[30:0], valid_pipe[1] && (above_on || (history[0] && above_off))};
  end

  // Look LEAD slots ahead
  logic [31:0] lead_mask;
  logic        flag;

  always_comb begin
    for (int slot = 0; slot < 32; slot++)
      lead_mask[slot] = 5'(slot) <= lead;
  end

  always_ff @(posedge clk) begin
    if (restart)
      flag <= 1'b0;
    else
      flag <= |(history & lead_mask);
  end

  // Target register
  always_ff @(posedge clk) begin
    if (flag && !restart)
      target <= {1'b1, t_level};
    else
      target <= '0;
  end

endmodule
