// Reset synchronizer

module pbs_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic release_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      release_stage <= 1'b1;
      reset <= 1'b1;
    end else begin
      release_stage <= 1'b0;
      reset <= release_stage;
    end
  end

endmodule
