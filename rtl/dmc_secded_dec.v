// ----------------------------------------------------------------------------
// dmc_secded_dec.v : SEC-DED check and correct for a 32-bit beat
// ----------------------------------------------------------------------------

module dmc_secded_dec (
  input  [31:0] data,
  input  [7:0]  check,
  output [31:0] corrected,
  output        single_error,
  output        double_error
);

  // same columns as dmc_secded_enc
  localparam [255:0] COLUMNS = {
    8'd98, 8'd97, 8'd88, 8'd84, 8'd82, 8'd81, 8'd76, 8'd74,
    8'd73, 8'd70, 8'd69, 8'd67, 8'd56, 8'd52, 8'd50, 8'd49,
    8'd44, 8'd42, 8'd41, 8'd38, 8'd37, 8'd35, 8'd28, 8'd26,
    8'd25, 8'd22, 8'd21, 8'd19, 8'd14, 8'd13, 8'd11, 8'd7
  };

  wire [7:0]  check_expected;
  wire [7:0]  syndrome;
  wire [31:0] flip;
  wire        syndrome_nonzero;
  wire        check_bit_error;

  dmc_secded_enc u_enc (
    .data  (data),
    .check (check_expected)
  );

  assign syndrome = check ^ check_expected;
  assign syndrome_nonzero = |syndrome;

  // data bit whose column matches
  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_flip
      assign flip[bit_index] = (syndrome == COLUMNS[8 * bit_index +: 8]);
    end
  endgenerate

  // one syndrome bit set
  assign check_bit_error = syndrome_nonzero & ~|(syndrome & (syndrome - 8'd1));

  assign corrected = data ^ flip;
  assign single_error = (|flip) | check_bit_error;
  assign double_error = syndrome_nonzero & ~single_error;

endmodule
