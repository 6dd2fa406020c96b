// CRC-8 byte step

module pbs_config_crc (
  input  logic [7:0] crc_in,
  input  logic [7:0] data,
  output logic [7:0] crc_out
);

  // Shift in the byte, most significant bit first
  always_comb begin
    crc_out = crc_in ^ data;
    for (int step = 0; step < 8; step++) begin
      if (crc_out[7]) begin
        crc_out = {crc_out[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc_out = {crc_out[6:0], 1'b0};
      end
    end
  end

endmodule
