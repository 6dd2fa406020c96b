// Read response queue

module pbs_config_queue
  import pbs_pkg::*;
(
  input  logic clk,
  input  logic clk_gated,
  input  logic reset,
  input  logic test_enable,
  input  logic push,
  input  logic [39:0] push_data,
  input  logic out_valid_next,
  output logic drop,
  output logic [7:0] main_tuser_next
);

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] waiting;
  logic accept;
  logic [3:0] entry_enable;
  logic [3:0] clk_entry;
  logic [3:0][39:0] entries;
  logic sending;
  logic [2:0] position;
  logic start;
  logic step;
  logic response_enable;
  logic clk_response;
  logic [39:0] response;
  logic [7:0] response_crc;
  logic [7:0] header_crc;
  logic [7:0] crc_next;
  logic [7:0] response_byte;

  // Queue reads in the ungated domain
  assign waiting = write_pointer - read_pointer;
  assign drop = push && waiting[2];
  assign accept = push && !waiting[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (accept) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Store each entry behind its own clock gate
  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign entry_enable[index] = accept && write_pointer[1:0] == 2'(index);

    pbs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[index]),
      .test_enable(test_enable),
      .clk_gated(clk_entry[index])
    );

    logic [39:0] entry;

    always_ff @(posedge clk_entry[index]) begin
      entry <= push_data;
    end

    assign entries[index] = entry;
  end

  // Step the serializer on datapath edges that load a valid output
  // The read pointer sits on the gated clock beside the serializer. Both
  // clocks share their edges, so the pointers compare without a synchronizer.
  assign start = out_valid_next && !sending && waiting != '0;
  assign step = out_valid_next && sending;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      read_pointer <= '0;
      sending <= 1'b0;
      position <= '0;
    end else if (start) begin
      read_pointer <= read_pointer + 3'd1;
      sending <= 1'b1;
      position <= 3'd1;
    end else if (step) begin
      position <= position + 3'd1;
      sending <= position != 3'd7;
    end
  end

  // Hold the response being sent and its CRC
  assign response_enable = start || step;

  pbs_clock_gate u_response_gate (
    .clk(clk_gated),
    .enable(response_enable),
    .test_enable(test_enable),
    .clk_gated(clk_response)
  );

  pbs_config_crc u_header_crc (
    .crc_in(8'h00),
    .data(pbs_pkg::HEADER_RESPONSE),
    .crc_out(header_crc)
  );

  pbs_config_crc u_crc (
    .crc_in(response_crc),
    .data(response[39:32]),
    .crc_out(crc_next)
  );

  always_ff @(posedge clk_response) begin
    if (start) begin
      response <= entries[read_pointer[1:0]];
      response_crc <= header_crc;
    end else begin
      response <= {response[31:0], 8'h00};
      response_crc <= crc_next;
    end
  end

  // Pick the byte that the next datapath edge loads
  always_comb begin
    if (!sending) begin
      response_byte = HEADER_RESPONSE;
    end else if (position == 3'd6) begin
      response_byte = response_crc;
    end else if (position == 3'd7) begin
      response_byte = 8'h00;
    end else begin
      response_byte = response[39:32];
    end
  end

  assign main_tuser_next = start || step ? response_byte : 8'h00;

endmodule
