// Restart flag of one path

module pbs_config_restart
  import pbs_pkg::*;
#(
  parameter logic [9:0] RESET_COUNT = '0
) (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [9:0] latency,
  output logic restart,
  output logic gate_hold
);

  logic [9:0] count;

  // Hold the gate while the pipeline refills
  // A reset acts as an apply two edges before the first edge out of reset,
  // so the count is loaded as it stands one edge after that apply. The
  // restart pulse stays low in reset, where the path's own reset clears it.
  always_ff @(posedge clk) begin
    if (reset) begin
      restart <= 1'b0;
      gate_hold <= 1'b1;
      count <= RESET_COUNT;
    end else begin
      restart <= start;
      if (start) begin
        gate_hold <= 1'b1;
        count <= latency + 10'(RESTART_SKIP);
      end else if (count != '0) begin
        count <= count - 10'd1;
      end else begin
        gate_hold <= 1'b0;
      end
    end
  end

endmodule
