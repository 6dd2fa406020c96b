// Clock roots and resets

module pbs_clocks (
  input  logic clk_dfe,
  input  logic clk_frm,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_dfe_n,
  input  logic rst_frm_n,
  input  logic gate_enable_frm,
  input  logic gate_enable_dfe,
  output logic clk_dfe_free,
  output logic clk_dfe_gated,
  output logic clk_frm_muxed,
  output logic reset_dfe,
  output logic reset_frm,
  output logic gate_enable
);

  // Select the tester clock in test mode
  pbs_clock_mux u_dfe_mux (
    .clk_a(clk_dfe),
    .clk_b(scan_clk),
    .select(test_mode),
    .clk_out(clk_dfe_free)
  );

  pbs_clock_mux u_frm_mux (
    .clk_a(clk_frm),
    .clk_b(scan_clk),
    .select(test_mode),
    .clk_out(clk_frm_muxed)
  );

  // Synchronize the resets
  pbs_reset_sync u_dfe_reset_sync (
    .clk(clk_dfe_free),
    .reset_n_async(rst_dfe_n),
    .reset(reset_dfe)
  );

  pbs_reset_sync u_frm_reset_sync (
    .clk(clk_frm_muxed),
    .reset_n_async(rst_frm_n),
    .reset(reset_frm)
  );

  // Gate the datapath clock
  // The clk_dfe reset opens the gate so that the datapath's synchronous
  // resets see clock edges. Its assertion can pass a partial edge, which is
  // harmless because the same reset restores all that the gate clocks.
  assign gate_enable = gate_enable_frm | gate_enable_dfe | reset_dfe;

  pbs_clock_gate u_root_gate (
    .clk(clk_dfe_free),
    .enable(gate_enable),
    .test_enable(scan_en),
    .clk_gated(clk_dfe_gated)
  );

endmodule
