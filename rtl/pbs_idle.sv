// Idle controller

module pbs_idle
  import pbs_pkg::*;
(
  input  logic clk_frm,
  input  logic reset_frm,
  input  logic clk_dfe,
  input  logic reset_dfe,
  input  logic frm_slot_strobe,
  input  logic frm_slot_tx,
  input  logic [15:0] drain,
  input  logic sample_taken,
  output logic gate_enable,
  output logic discard
);

  logic [10:0] flight_count;
  logic in_flight;
  logic resume;
  logic slot_start;
  logic draining;
  logic [15:0] drain_count;
  logic slot_enable;

  // Count down from the last sample taken
  // This counter runs on the gated clock, so it counts datapath edges only.
  always_ff @(posedge clk_dfe) begin
    if (reset_dfe) begin
      flight_count <= '0;
    end else if (sample_taken) begin
      flight_count <= 11'(LATENCY);
    end else if (in_flight) begin
      flight_count <= flight_count - 11'd1;
    end
  end

  assign in_flight = flight_count != '0;

  // Treat the first edge out of reset as a strobe
  always_ff @(posedge clk_frm) begin
    if (reset_frm) begin
      resume <= 1'b1;
    end else begin
      resume <= 1'b0;
    end
  end

  assign slot_start = frm_slot_strobe | resume;

  // Follow the slot strobes
  always_ff @(posedge clk_frm) begin
    if (reset_frm) begin
      slot_enable <= 1'b1;
      draining <= 1'b0;
      drain_count <= '0;
    end else if (slot_start && frm_slot_tx) begin
      slot_enable <= 1'b1;
      draining <= 1'b0;
    end else if (slot_start) begin
      draining <= 1'b1;
      drain_count <= drain;
    end else if (draining && drain_count != '0) begin
      drain_count <= drain_count - 16'd1;
    end else if (draining && !in_flight) begin
      slot_enable <= 1'b0;
      draining <= 1'b0;
    end
  end

  // Discard slots from the end of a drain count to the next transmit strobe
  // The flag stays set when a further non-transmit strobe reloads the count, so it is kept
  // in its own register rather than decoded from the drain count.
  always_ff @(posedge clk_frm) begin
    if (reset_frm) begin
      discard <= 1'b0;
    end else if (slot_start && frm_slot_tx) begin
      discard <= 1'b0;
    end else if (slot_start) begin
      discard <= discard | (drain == '0);
    end else if (draining && drain_count != '0) begin
      discard <= discard | (drain_count == 16'd1);
    end
  end

  // The enable is the register alone, so that it changes only at clk_frm edges.
  // A reset sets it at the first edge at which the reset is in force.
  assign gate_enable = slot_enable;

endmodule
