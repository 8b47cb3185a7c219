// ----------------------------------------------------------------------------
// asap7_lvt_cells.v : LVT cell names mapped onto the kit's models
// ----------------------------------------------------------------------------

// The kit ships behavioral models for the RVT flavour only. The LVT cells
// have the same function, so each one used here instantiates its RVT model.

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule

module AND2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  AND2x2_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A),
    .B (B)
  );

endmodule

module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  INVx1_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A)
  );

endmodule

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (Y),
    .A1 (A1),
    .A2 (A2),
    .B1 (B1),
    .B2 (B2)
  );

endmodule
