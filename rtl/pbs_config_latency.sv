// Gate latency of one path

module pbs_config_latency
  import pbs_pkg::*;
#(
  parameter int PASSES = 3
) (
  input  logic clk,
  input  logic [4:0] lead,
  input  logic [3*PASSES-1:0] log_l,
  input  logic [6*PASSES-1:0] spread,
  input  logic [2:0] npass,
  output logic [10:0] latency
);

  // Fixed part of a pass: two window words (4 x 2), less one, and the pipeline
  localparam logic [8:0] PASS_CONSTANT = 9'(4 * 2 - 1 + PASS_FIXED);
  localparam logic [10:0] PATH_CONSTANT = 11'(ENV_FIXED + GATE_FIXED);

  logic [PASSES-1:0][8:0] pass_latency;
  logic [10:0] latency_sum;

  // Register the latency of each active pass
  // The sum takes two edges, which every APPLY allows because writes and
  // APPLY are at least eight edges apart.
  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    always_ff @(posedge clk) begin
      if (3'(pass) < npass) begin
        pass_latency[pass] <= {1'b0, spread[6*pass+:6], 2'd0} + (9'd1 << log_l[3*pass+:3]) + PASS_CONSTANT;
      end else begin
        pass_latency[pass] <= '0;
      end
    end
  end

  // Add the passes to the envelope and drive pipelines
  always_comb begin
    latency_sum = {6'd0, lead} + PATH_CONSTANT;
    for (int pass = 0; pass < PASSES; pass++) begin
      latency_sum = latency_sum + {2'd0, pass_latency[pass]};
    end
  end

  always_ff @(posedge clk) begin
    latency <= latency_sum;
  end

endmodule
