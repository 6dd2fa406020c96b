// Register bank

module pbs_config
  import pbs_pkg::*;
#(
  parameter int PASSES = 3
) (
  input  logic clk,
  input  logic clk_gated,
  input  logic reset,
  input  logic test_enable,
  input  logic [7:0] in_tuser,
  input  logic in_tvalid,
  input  logic out_valid_next,
  input  logic gate_enable,
  output logic [7:0] main_tuser_next,
  output logic [1:0][31:0] th_on,
  output logic [1:0][31:0] th_off,
  output logic [1:0][14:0] t_level,
  output logic [1:0][4:0] lead,
  output logic [1:0][15:0] w_re,
  output logic [1:0][15:0] w_im,
  output logic [1:0][15:0] g_main,
  output logic [1:0][3*PASSES-1:0] log_l,
  output logic [1:0][6*PASSES-1:0] spread,
  output logic [1:0][9:0] gate_latency,
  output logic [2:0] npass,
  output logic [1:0] restart,
  output logic [1:0] gate_hold,
  output logic force_on,
  output logic [15:0] drain
);

  // Gate latency of the reset settings
  localparam int RESET_LATENCY = int'(RESET_LEAD) + ENV_FIXED + GATE_FIXED
                               + PASSES * (4 * (int'(RESET_SPREAD) + 2) + (1 << RESET_LOG_L) - 1 + PASS_FIXED);

  localparam logic [31:0] ID_VALUE = 32'h5042_5300 + 32'(PASSES);
  localparam logic [2:0] LOG_L_MIN = 3'd3;
  localparam logic [5:0] SPREAD_MAX = 6'd61;

  logic command_write;
  logic command_read;
  logic [7:0] command_address;
  logic [31:0] command_data;
  logic crc_error;
  logic frame_error;
  logic read_drop;
  logic [31:0] read_value;
  logic [31:0] path_value;
  logic active_view;
  logic path_index;
  logic path_selected;
  logic [3*PASSES-1:0] log_l_view;
  logic [6*PASSES-1:0] spread_view;
  logic [3:0] offset;
  logic global_write;
  logic [1:0] path_write;
  logic apply_command;
  logic apply_error;
  logic apply_accept;
  logic range_error;
  logic [1:0] pass_error;
  logic [1:0] limit_error;
  logic status_refused;
  logic status_range;
  logic [1:0] status_limit;
  logic [6:0] status;
  logic active_enable;
  logic clk_active;
  logic [15:0] crc_errors;
  logic [15:0] frame_errors;
  logic [15:0] read_drops;
  logic [2:0] shadow_npass;
  logic [1:0][31:0] shadow_th_on;
  logic [1:0][31:0] shadow_th_off;
  logic [1:0][14:0] shadow_t_level;
  logic [1:0][4:0] shadow_lead;
  logic [1:0][15:0] shadow_w_re;
  logic [1:0][15:0] shadow_w_im;
  logic [1:0][15:0] shadow_g_main;
  logic [1:0][3*PASSES-1:0] shadow_log_l;
  logic [1:0][6*PASSES-1:0] shadow_spread;
  logic [1:0][10:0] shadow_latency;
  logic [1:0] changed;

  // Decode packets
  pbs_config_decoder u_decoder (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .command_write(command_write),
    .command_read(command_read),
    .command_address(command_address),
    .command_data(command_data),
    .crc_error(crc_error),
    .frame_error(frame_error)
  );

  // Select the written register
  assign offset = command_address[3:0];
  assign global_write = command_write && command_address[7:4] == 4'h0;
  assign path_write[0] = command_write && command_address[7:4] == {1'b0, ADDR_PATH0[6:4]};
  assign path_write[1] = command_write && command_address[7:4] == {1'b0, ADDR_PATH1[6:4]};

  // Global settings
  always_ff @(posedge clk) begin
    if (reset) begin
      force_on <= 1'b0;
      shadow_npass <= 3'(PASSES);
    end else begin
      if (global_write && offset == ADDR_FORCE_ON[3:0]) begin
        force_on <= command_data[0];
      end
      if (global_write && offset == ADDR_NPASS[3:0]) begin
        shadow_npass <= command_data[2:0];
      end
    end
  end

  pbs_config_register #(
    .WIDTH(16),
    .RESET_VALUE(RESET_DRAIN)
  ) u_drain (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write_enable(global_write && offset == ADDR_DRAIN[3:0]),
    .write_data(command_data[15:0]),
    .value(drain)
  );

  // Shadow settings of each path
  for (genvar path = 0; path < 2; path++) begin : g_path
    pbs_config_register #(
      .WIDTH(32),
      .RESET_VALUE(RESET_TH_ON)
    ) u_th_on (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write_enable(path_write[path] && offset == OFFSET_TH_ON),
      .write_data(command_data),
      .value(shadow_th_on[path])
    );

    pbs_config_register #(
      .WIDTH(32),
      .RESET_VALUE(RESET_TH_OFF)
    ) u_th_off (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write_enable(path_write[path] && offset == OFFSET_TH_OFF),
      .write_data(command_data),
      .value(shadow_th_off[path])
    );

    pbs_config_register #(
      .WIDTH(15),
      .RESET_VALUE(RESET_T_LEVEL)
    ) u_t_level (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write_enable(path_write[path] && offset == OFFSET_T_LEVEL),
      .write_data(command_data[14:0]),
      .value(shadow_t_level[path])
    );

    pbs_config_register #(
      .WIDTH(5),
      .RESET_VALUE(RESET_LEAD)
    ) u_lead (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write_enable(path_write[path] && offset == OFFSET_LEAD),
      .write_data(command_data[4:0]),
      .value(shadow_lead[path])
    );

    pbs_config_register #(
      .WIDTH(16),
      .RESET_VALUE(RESET_W_RE)
    ) u_w_re (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write_enable(path_write[path] && offset == OFFSET_W_RE),
      .write_data(command_data[15:0]),
      .value(shadow_w_re[path])
    );

    pbs_config_register #(
      .WIDTH(16),
      .RESET_VALUE(RESET_W_IM)
    ) u_w_im (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write_enable(path_write[path] && offset == OFFSET_W_IM),
      .write_data(command_data[15:0]),
      .value(shadow_w_im[path])
    );

    pbs_config_register #(
      .WIDTH(16),
      .RESET_VALUE(RESET_G_MAIN)
    ) u_g_main (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .write_enable(path_write[path] && offset == OFFSET_G_MAIN),
      .write_data(command_data[15:0]),
      .value(shadow_g_main[path])
    );

    // Pass settings: LOG_L in bits 2:0, SPREAD in bits 13:8
    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
      pbs_config_register #(
        .WIDTH(9),
        .RESET_VALUE({RESET_SPREAD, RESET_LOG_L})
      ) u_pass (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .write_enable(path_write[path] && offset == OFFSET_PASS + 4'(pass)),
        .write_data({command_data[13:8], command_data[2:0]}),
        .value({shadow_spread[path][6*pass+:6], shadow_log_l[path][3*pass+:3]})
      );
    end

    // Gate latency of the shadow settings
    pbs_config_latency #(
      .PASSES(PASSES)
    ) u_latency (
      .clk(clk),
      .lead(shadow_lead[path]),
      .log_l(shadow_log_l[path]),
      .spread(shadow_spread[path]),
      .npass(shadow_npass),
      .latency(shadow_latency[path])
    );

    assign limit_error[path] = shadow_latency[path] > 11'(G_MAX);

    // Check the pass fields, beyond NPASS too
    always_comb begin
      pass_error[path] = 1'b0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (shadow_log_l[path][3*pass+:3] < LOG_L_MIN) begin
          pass_error[path] = 1'b1;
        end
        if (shadow_spread[path][6*pass+:6] == 6'd0 || shadow_spread[path][6*pass+:6] > SPREAD_MAX) begin
          pass_error[path] = 1'b1;
        end
      end
    end

    // Restart on a change of any gate pipeline setting
    assign changed[path] = shadow_lead[path] != lead[path]
                        || shadow_t_level[path] != t_level[path]
                        || shadow_log_l[path] != log_l[path]
                        || shadow_spread[path] != spread[path]
                        || shadow_npass != npass;

    pbs_config_restart #(
      .RESET_COUNT(10'(RESET_LATENCY + RESTART_SKIP - 1))
    ) u_restart (
      .clk(clk),
      .reset(reset),
      .start(apply_accept && changed[path]),
      .latency(shadow_latency[path][9:0]),
      .restart(restart[path]),
      .gate_hold(gate_hold[path])
    );
  end

  // Check the settings for APPLY
  assign range_error = shadow_npass == 3'd0 || shadow_npass > 3'(PASSES) || pass_error != 2'b00;

  assign apply_command = global_write && offset == ADDR_APPLY[3:0] && command_data[0];
  assign apply_error = range_error || limit_error != 2'b00;
  assign apply_accept = apply_command && !apply_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_refused <= 1'b0;
      status_range <= 1'b0;
      status_limit <= 2'b00;
    end else if (apply_command) begin
      status_refused <= apply_error;
      status_range <= range_error;
      status_limit <= limit_error;
    end
  end

  // Copy the shadow settings to the active set
  assign active_enable = apply_accept || reset;

  pbs_clock_gate u_active_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(test_enable),
    .clk_gated(clk_active)
  );

  always_ff @(posedge clk_active) begin
    if (reset) begin
      npass <= 3'(PASSES);
      th_on <= {2{RESET_TH_ON}};
      th_off <= {2{RESET_TH_OFF}};
      t_level <= {2{RESET_T_LEVEL}};
      lead <= {2{RESET_LEAD}};
      w_re <= {2{RESET_W_RE}};
      w_im <= {2{RESET_W_IM}};
      g_main <= {2{RESET_G_MAIN}};
      log_l <= {2 * PASSES{RESET_LOG_L}};
      spread <= {2 * PASSES{RESET_SPREAD}};
      gate_latency <= {2{10'(RESET_LATENCY)}};
    end else begin
      npass <= shadow_npass;
      th_on <= shadow_th_on;
      th_off <= shadow_th_off;
      t_level <= shadow_t_level;
      lead <= shadow_lead;
      w_re <= shadow_w_re;
      w_im <= shadow_w_im;
      g_main <= shadow_g_main;
      log_l <= shadow_log_l;
      spread <= shadow_spread;
      gate_latency <= {shadow_latency[1][9:0], shadow_latency[0][9:0]};
    end
  end

  // Count dropped packets and reads
  always_ff @(posedge clk) begin
    if (reset) begin
      crc_errors <= '0;
    end else if (crc_error && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_errors <= '0;
    end else if (frame_error && frame_errors != 16'hFFFF) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_drops <= '0;
    end else if (read_drop && read_drops != 16'hFFFF) begin
      read_drops <= read_drops + 16'd1;
    end
  end

  // Read one path register
  // Bit 7 of the address selects the active copy of a shadowed setting.
  assign active_view = command_address[7];
  assign path_index = command_address[5];
  assign path_selected = command_address[6:4] == ADDR_PATH0[6:4] || command_address[6:4] == ADDR_PATH1[6:4];

  assign log_l_view = active_view ? log_l[path_index] : shadow_log_l[path_index];
  assign spread_view = active_view ? spread[path_index] : shadow_spread[path_index];

  always_comb begin
    path_value = '0;
    case (offset)
      OFFSET_TH_ON: path_value = active_view ? th_on[path_index] : shadow_th_on[path_index];
      OFFSET_TH_OFF: path_value = active_view ? th_off[path_index] : shadow_th_off[path_index];
      OFFSET_T_LEVEL: path_value[14:0] = active_view ? t_level[path_index] : shadow_t_level[path_index];
      OFFSET_LEAD: path_value[4:0] = active_view ? lead[path_index] : shadow_lead[path_index];
      OFFSET_W_RE: path_value[15:0] = active_view ? w_re[path_index] : shadow_w_re[path_index];
      OFFSET_W_IM: path_value[15:0] = active_view ? w_im[path_index] : shadow_w_im[path_index];
      OFFSET_G_MAIN: path_value[15:0] = active_view ? g_main[path_index] : shadow_g_main[path_index];
      OFFSET_GATE_LAT: path_value[9:0] = gate_latency[path_index];
      default: begin
        for (int pass = 0; pass < PASSES; pass++) begin
          if (offset == OFFSET_PASS + 4'(pass)) begin
            path_value[13:8] = spread_view[6*pass+:6];
            path_value[2:0] = log_l_view[3*pass+:3];
          end
        end
      end
    endcase
  end

  // Read any register
  assign status = {gate_enable, gate_hold, status_limit, status_range, status_refused};

  always_comb begin
    read_value = '0;
    case (command_address[6:0])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value[6:0] = status;
      ADDR_LATENCY: read_value = 32'(LATENCY);
      ADDR_NPASS: read_value[2:0] = active_view ? npass : shadow_npass;
      ADDR_FORCE_ON: read_value[0] = force_on;
      ADDR_DRAIN: read_value[15:0] = drain;
      ADDR_CRC_ERRORS: read_value[15:0] = crc_errors;
      ADDR_FRAME_ERRORS: read_value[15:0] = frame_errors;
      ADDR_READ_DROPS: read_value[15:0] = read_drops;
      default: begin
        if (path_selected) begin
          read_value = path_value;
        end
      end
    endcase
  end

  // Queue the responses
  pbs_config_queue u_queue (
    .clk(clk),
    .clk_gated(clk_gated),
    .reset(reset),
    .test_enable(test_enable),
    .push(command_read),
    .push_data({command_address, read_value}),
    .out_valid_next(out_valid_next),
    .drop(read_drop),
    .main_tuser_next(main_tuser_next)
  );

endmodule
