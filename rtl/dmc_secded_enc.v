// ----------------------------------------------------------------------------
// dmc_secded_enc.v : SEC-DED check bits for a 32-bit beat
// ----------------------------------------------------------------------------

module dmc_secded_enc (
  input  [31:0] data,
  output [7:0]  check
);

  // Columns of data bits 31 down to 0. They are the first 32 byte values
  // with exactly three bits set, in increasing order.
  localparam [255:0] COLUMNS = {
    8'd98, 8'd97, 8'd88, 8'd84, 8'd82, 8'd81, 8'd76, 8'd74,
    8'd73, 8'd70, 8'd69, 8'd67, 8'd56, 8'd52, 8'd50, 8'd49,
    8'd44, 8'd42, 8'd41, 8'd38, 8'd37, 8'd35, 8'd28, 8'd26,
    8'd25, 8'd22, 8'd21, 8'd19, 8'd14, 8'd13, 8'd11, 8'd7
  };

  genvar check_index;
  genvar bit_index;

  generate
    for (check_index = 0; check_index < 8; check_index = check_index + 1) begin : g_check
      wire [31:0] covered;

      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
        assign covered[bit_index] = data[bit_index] & COLUMNS[8 * bit_index + check_index];
      end

      assign check[check_index] = ^covered;
    end
  endgenerate

endmodule
