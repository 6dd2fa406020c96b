// Drive stage

module pbs_drive
  import pbs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] sample,
  input  logic [14:0] gate_value,
  input  logic        gate_hold,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,
  input  logic [15:0] g_main,
  input  logic [7:0]  main_tuser_next,
  output logic        out_valid_next,
  output logic [31:0] main_tdata,
  output logic        main_tvalid,
  output logic [7:0]  main_tuser,
  output logic [31:0] peak_tdata,
  output logic        peak_tvalid
);

  // Limit a rounded value to +-32767
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      saturate = 16'h7FFF;
    else if (value < -19'sd32767)
      saturate = 16'h8001;
    else
      saturate = value[15:0];
  endfunction

  // Sample and gate registers
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;
  logic [14:0] gate;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];
  assign sample_valid = sample_i != EMPTY_SAMPLE[15:0];

  always_ff @(posedge clk) begin
    if (gate_hold)
      gate <= 15'h7FFF;
    else
      gate <= gate_value;
  end

  // Carry the sample flag to the outputs
  logic [4:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (reset)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[3:0], sample_valid};
  end

  assign out_valid_next = valid_pipe[4] && !reset;

  // Weight products
  logic signed [31:0] product_re_i;
  logic signed [31:0] product_im_q;
  logic signed [31:0] product_re_q;
  logic signed [31:0] product_im_i;

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_weight_re_i (
    .clk    (clk),
    .a      (w_re),
    .b      (sample_i),
    .product(product_re_i)
  );

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_weight_im_q (
    .clk    (clk),
    .a      (w_im),
    .b      (sample_q),
    .product(product_im_q)
  );

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_weight_re_q (
    .clk    (clk),
    .a      (w_re),
    .b      (sample_q),
    .product(product_re_q)
  );

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_weight_im_i (
    .clk    (clk),
    .a      (w_im),
    .b      (sample_i),
    .product(product_im_i)
  );

  // Main gain products
  logic signed [31:0] product_main_i;
  logic signed [31:0] product_main_q;

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_main_i (
    .clk    (clk),
    .a      (g_main),
    .b      (sample_i),
    .product(product_main_i)
  );

  pbs_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_main_q (
    .clk    (clk),
    .a      (g_main),
    .b      (sample_q),
    .product(product_main_q)
  );

  // Round the complex product once. |W| <= 2 and |I|, |Q| <= 32767 keep
  // both sums inside 32 bits, so R fits 18 bits.
  logic [17:0] rotated_i;
  logic [17:0] rotated_q;

  always_ff @(posedge clk) begin
    rotated_i <= 18'((product_re_i - product_im_q + 32'sd8192) >>> 14);
    rotated_q <= 18'((product_re_q + product_im_i + 32'sd8192) >>> 14);
  end

  // Round the main branch and hold it for the peaking branch
  logic [31:0] main_round;
  logic [31:0] main_delay [2];

  always_ff @(posedge clk) begin
    main_round <= {saturate(19'((product_main_q + 32'sd8192) >>> 14)),
                   saturate(19'((product_main_i + 32'sd8192) >>> 14))};
    main_delay[0] <= main_round;
    main_delay[1] <= main_delay[0];
  end

  // Hold the gate for the rounded product
  logic [14:0] gate_delay [3];

  always_ff @(posedge clk) begin
    gate_delay[0] <= gate;
    gate_delay[1] <= gate_delay[0];
    gate_delay[2] <= gate_delay[1];
  end

  // Gate products
  logic signed [33:0] product_peak_i;
  logic signed [33:0] product_peak_q;

  pbs_booth_mult #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_peak_i (
    .clk    (clk),
    .a      (rotated_i),
    .b      ({1'b0, gate_delay[2]}),
    .product(product_peak_i)
  );

  pbs_booth_mult #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_peak_q (
    .clk    (clk),
    .a      (rotated_q),
    .b      ({1'b0, gate_delay[2]}),
    .product(product_peak_q)
  );

  // Output port registers
  always_ff @(posedge clk) begin
    if (out_valid_next) begin
      main_tdata <= main_delay[1];
      peak_tdata <= {saturate(19'((product_peak_q + 34'sd16384) >>> 15)),
                     saturate(19'((product_peak_i + 34'sd16384) >>> 15))};
    end else begin
      main_tdata <= '0;
      peak_tdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_tvalid <= 1'b0;
      peak_tvalid <= 1'b0;
    end else begin
      main_tvalid <= valid_pipe[4];
      peak_tvalid <= valid_pipe[4];
    end
  end

  always_ff @(posedge clk) begin
    main_tuser <= main_tuser_next;
  end

endmodule
