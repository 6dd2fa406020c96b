// Transmit path

module pbs_path #(
  parameter int PASSES = 3
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  reset,
  input  logic [31:0]           in_tdata,
  input  logic                  in_tvalid,
  input  logic [31:0]           th_on,
  input  logic [31:0]           th_off,
  input  logic [14:0]           t_level,
  input  logic [4:0]            lead,
  input  logic [15:0]           w_re,
  input  logic [15:0]           w_im,
  input  logic [15:0]           g_main,
  input  logic [3*PASSES-1:0]   log_l,
  input  logic [6*PASSES-1:0]   spread,
  input  logic [2:0]            npass,
  input  logic [9:0]            gate_latency,
  input  logic                  restart,
  input  logic                  gate_hold,
  input  logic [7:0]            main_tuser_next,
  output logic                  out_valid_next,
  output logic [31:0]           main_tdata,
  output logic                  main_tvalid,
  output logic [7:0]            main_tuser,
  output logic [31:0]           peak_tdata,
  output logic                  peak_tvalid
);

  // A reset restarts the gate pipeline too
  logic gate_restart;

  assign gate_restart = restart || reset;

  // Lookahead buffer
  logic [31:0] drive_sample;
  logic [31:0] envelope_sample;

  pbs_lookahead u_lookahead (
    .clk            (clk),
    .reset          (reset),
    .restart        (gate_restart),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .gate_latency   (gate_latency),
    .drive_sample   (drive_sample),
    .envelope_sample(envelope_sample)
  );

  // Envelope detector
  logic [15:0] target;

  pbs_envelope u_envelope (
    .clk    (clk),
    .restart(gate_restart),
    .sample (envelope_sample),
    .th_on  (th_on),
    .th_off (th_off),
    .t_level(t_level),
    .lead   (lead),
    .target (target)
  );

  // Reshaping passes, each fed by the one before. The flag bit of the last
  // pass has no reader, because the drive stage takes the gate alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] pass_value [PASSES+1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign pass_value[0] = target;

  for (genvar pass = 0; pass < PASSES; pass++) begin : gen_pass
    pbs_reshape_pass u_pass (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (npass > 3'(pass)),
      .restart    (gate_restart),
      .log_l      (log_l[3*pass +: 3]),
      .spread     (spread[6*pass +: 6]),
      .t_level    (t_level),
      .value_in   (pass_value[pass]),
      .value_out  (pass_value[pass+1])
    );
  end

  // Select the last active pass
  logic [14:0] last_value;
  logic [14:0] gate_value;

  always_comb begin
    last_value = pass_value[PASSES][14:0];
    for (int pass = 1; pass < PASSES; pass++) begin
      if (npass == 3'(pass))
        last_value = pass_value[pass][14:0];
    end
  end

  always_ff @(posedge clk) begin
    gate_value <= last_value;
  end

  // Drive stage
  pbs_drive u_drive (
    .clk            (clk),
    .reset          (reset),
    .sample         (drive_sample),
    .gate_value     (gate_value),
    .gate_hold      (gate_hold),
    .w_re           (w_re),
    .w_im           (w_im),
    .g_main         (g_main),
    .main_tuser_next(main_tuser_next),
    .out_valid_next (out_valid_next),
    .main_tdata     (main_tdata),
    .main_tvalid    (main_tvalid),
    .main_tuser     (main_tuser),
    .peak_tdata     (peak_tdata),
    .peak_tvalid    (peak_tvalid)
  );

endmodule
