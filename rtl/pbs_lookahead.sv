// Lookahead buffer

module pbs_lookahead
  import pbs_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic [9:0]  gate_latency,
  output logic [31:0] drive_sample,
  output logic [31:0] envelope_sample
);

  // Limit a component to +-32767
  function automatic logic [15:0] limit(input logic [15:0] value);
    if (value == 16'h8000)
      limit = 16'h8001;
    else
      limit = value;
  endfunction

  // Input port register
  logic [31:0] input_sample;
  logic [31:0] previous_sample;

  always_ff @(posedge clk) begin
    if (in_tvalid && !reset)
      input_sample <= {limit(in_tdata[31:16]), limit(in_tdata[15:0])};
    else
      input_sample <= EMPTY_SAMPLE;
  end

  always_ff @(posedge clk) begin
    previous_sample <= input_sample;
  end

  // Word phase and write pointer. The pointer with its wrap flag is the fill
  // count of both taps: a word lies behind it only once written since reset.
  logic       phase;
  logic [8:0] write_address;
  logic       filled;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      write_address <= '0;
      filled <= 1'b0;
    end else begin
      phase <= !phase;
      if (phase) begin
        write_address <= write_address + 9'd1;
        filled <= filled || (&write_address);
      end
    end
  end

  // Decode the write bank
  logic [3:0] write_enable;

  assign write_enable = {4{phase}} & (4'b0001 << write_address[8:7]);

  // Address the next read. The drive tap reads the word that the next write
  // will replace, one edge before it is replaced, which sets LATENCY. The
  // envelope tap reads ceil(G / 2) words past the write pointer, that is
  // 512 - ceil(G / 2) words back, and the carry out of that sum means that
  // the word was written since reset.
  logic [9:0] envelope_reach;
  logic [8:0] next_address;
  logic       next_valid;

  assign envelope_reach = {1'b0, write_address} + 10'((11'(gate_latency) + 11'd1) >> 1);

  always_comb begin
    if (phase) begin
      next_address = write_address + 9'd1;
      next_valid = filled || (&write_address);
    end else begin
      next_address = envelope_reach[8:0];
      next_valid = filled || envelope_reach[9];
    end
  end

  logic [8:0] read_address;
  logic [3:0] read_enable;
  logic       read_valid;

  always_ff @(posedge clk) begin
    read_address <= next_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      read_valid <= 1'b0;
    end else begin
      read_enable <= 4'b0001 << next_address[8:7];
      read_valid <= next_valid;
    end
  end

  // Banks
  logic [63:0] write_word;
  logic [63:0] bank_data [4];

  assign write_word = {input_sample, previous_sample};

  pbs_ram_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address[6:0]),
    .read_data    (bank_data[0]),
    .write_enable (write_enable[0]),
    .write_address(write_address[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  pbs_ram_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address[6:0]),
    .read_data    (bank_data[1]),
    .write_enable (write_enable[1]),
    .write_address(write_address[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  pbs_ram_128x64 u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_address (read_address[6:0]),
    .read_data    (bank_data[2]),
    .write_enable (write_enable[2]),
    .write_address(write_address[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  pbs_ram_128x64 u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_address (read_address[6:0]),
    .read_data    (bank_data[3]),
    .write_enable (write_enable[3]),
    .write_address(write_address[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  // Select the read bank, empty if not written since reset
  logic [1:0]  data_bank;
  logic        data_valid;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    data_bank <= read_address[8:7];
  end

  always_ff @(posedge clk) begin
    if (reset)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid;
  end

  assign read_word = data_valid ? bank_data[data_bank] : {EMPTY_SAMPLE, EMPTY_SAMPLE};

  // Drive tap. The phase stops during reset, so the word register also
  // loads then, which fills it with the empty words that a reset reads.
  logic [63:0] drive_word;

  always_ff @(posedge clk) begin
    if (phase || reset)
      drive_word <= read_word;
  end

  always_ff @(posedge clk) begin
    if (phase)
      drive_sample <= drive_word[63:32];
    else
      drive_sample <= drive_word[31:0];
  end

  // Envelope tap. An odd gate latency delays the pair by one more slot.
  logic [31:0] envelope_low;
  logic [31:0] envelope_high;
  logic [31:0] envelope_next;

  always_ff @(posedge clk) begin
    if (!phase) begin
      envelope_low <= read_word[31:0];
      envelope_high <= read_word[63:32];
    end
  end

  always_comb begin
    if (gate_latency[0])
      envelope_next = phase ? envelope_low : envelope_high;
    else
      envelope_next = phase ? envelope_high : read_word[31:0];
  end

  // Hold the envelope tap empty after a restart until the new depth delivers
  logic [2:0] skip_count;

  always_ff @(posedge clk) begin
    if (restart)
      skip_count <= 3'(RESTART_SKIP);
    else if (skip_count != 3'd0)
      skip_count <= skip_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (restart || skip_count != 3'd0)
      envelope_sample <= EMPTY_SAMPLE;
    else
      envelope_sample <= envelope_next;
  end

endmodule
