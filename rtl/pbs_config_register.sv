// Gated setting register

module pbs_config_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic clock_enable;
  logic clk_register;

  // Clock only on a write or a reset
  assign clock_enable = write_enable | reset;

  pbs_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .clk_gated(clk_register)
  );

  always_ff @(posedge clk_register) begin
    if (reset) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_data;
    end
  end

endmodule
