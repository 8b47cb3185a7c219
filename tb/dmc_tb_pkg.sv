// =============================================================================
// dmc_tb_pkg.sv : testbench constants, error code and line patterns
// =============================================================================

package dmc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Packet codes
  // ---------------------------------------------------------------------------

  localparam int OP_READ     = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_CONFIG   = 2;
  localparam int OP_RESERVED = 3;

  localparam int RSP_READ    = 0;
  localparam int RSP_WRITE   = 1;
  localparam int RSP_RETRY   = 2;
  localparam int RSP_CONFIG  = 3;

  localparam int ST_CLEAN         = 0;
  localparam int ST_CORRECTED     = 1;
  localparam int ST_UNCORRECTABLE = 2;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int QUEUE_ENTRIES = 48;
  localparam int WRITE_LINES   = 64;
  localparam int READ_LINES    = 64;

  // ---------------------------------------------------------------------------
  // Register indices and reset values
  // ---------------------------------------------------------------------------

  localparam int REG_CLASS     = 8'h00;
  localparam int REG_BUSY      = 8'h04;
  localparam int REG_WATERMARK = 8'h05;
  localparam int REG_TIMING0   = 8'h10;
  localparam int REG_TIMING1   = 8'h11;
  localparam int REG_TIMING2   = 8'h12;
  localparam int REG_REFRESH   = 8'h13;
  localparam int REG_LATENCY   = 8'h14;

  localparam logic [31:0] RESET_CLASS     = 32'h0000_1020;
  localparam logic [31:0] RESET_BUSY      = 32'h0430_2010;
  localparam logic [31:0] RESET_WATERMARK = 32'h0400_1028;
  localparam logic [31:0] RESET_TIMING0   = 32'h071D_0F0F;
  localparam logic [31:0] RESET_TIMING1   = 32'h050A_0502;
  localparam logic [31:0] RESET_TIMING2   = 32'h1B06_0903;
  localparam logic [31:0] RESET_REFRESH   = 32'h010A_0DB6;
  localparam logic [31:0] RESET_LATENCY   = 32'h0000_0203;

  // ---------------------------------------------------------------------------
  // DFI command codes, phase 0 bits [4:0]
  // ---------------------------------------------------------------------------

  // RD and WR also carry BL* high (CA5), and in their second cycle the
  // column C10:C4 on CA8:CA2, AP high (CA10) and, for WR, WR_Partial high
  // (CA11): BL16, no auto-precharge, full write.
  localparam logic [4:0] CA_RD   = 5'b11101;
  localparam logic [4:0] CA_WR   = 5'b01101;
  localparam logic [4:0] CA_PRE  = 5'b11011;
  localparam logic [4:0] CA_PREA = 5'b01011;
  localparam logic [4:0] CA_REF  = 5'b10011;

  localparam int CMD_ACT  = 1;
  localparam int CMD_RD   = 2;
  localparam int CMD_WR   = 3;
  localparam int CMD_PRE  = 4;
  localparam int CMD_PREA = 5;
  localparam int CMD_REF  = 6;

  typedef struct packed {
    logic [63:0] at;
    logic [7:0]  kind;
    logic [4:0]  bank;
    logic [29:0] line;
    logic [27:0] ca;      // {phase 1, phase 0}
  } event_t;

  // ---------------------------------------------------------------------------
  // SEC-DED code
  // ---------------------------------------------------------------------------

  // Column of data bit i: the i-th byte value with exactly three bits set.
  localparam logic [7:0] ECC_COLUMN [32] = '{
    8'd7, 8'd11, 8'd13, 8'd14, 8'd19, 8'd21, 8'd22, 8'd25,
    8'd26, 8'd28, 8'd35, 8'd37, 8'd38, 8'd41, 8'd42, 8'd44,
    8'd49, 8'd50, 8'd52, 8'd56, 8'd67, 8'd69, 8'd70, 8'd73,
    8'd74, 8'd76, 8'd81, 8'd82, 8'd84, 8'd88, 8'd97, 8'd98
  };

  function automatic logic [7:0] ecc_check(logic [31:0] data);
    /*verilator no_inline_task*/
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 32; i++)
      if (data[i])
        check ^= ECC_COLUMN[i];
    return check;
  endfunction

  function automatic logic [39:0] ecc_encode(logic [31:0] data);
    /*verilator no_inline_task*/
    return {ecc_check(data), data};
  endfunction

  function automatic int ecc_decode(logic [39:0] beat, output logic [31:0] data);
    /*verilator no_inline_task*/
    logic [7:0] syndrome;
    data     = beat[31:0];
    syndrome = beat[39:32] ^ ecc_check(beat[31:0]);
    if (syndrome == 8'h00)
      return ST_CLEAN;
    for (int i = 0; i < 32; i++) begin
      if (syndrome == ECC_COLUMN[i]) begin
        data[i] = ~data[i];
        return ST_CORRECTED;
      end
    end
    if ($countones(syndrome) == 1)
      return ST_CORRECTED;
    return ST_UNCORRECTABLE;
  endfunction

  // ---------------------------------------------------------------------------
  // Line contents
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    /*verilator no_inline_task*/
    value ^= value >> 33;
    value *= 64'hFF51_AFD7_ED55_8CCD;
    value ^= value >> 33;
    value *= 64'hC4CE_B9FE_1A85_EC53;
    value ^= value >> 33;
    return value;
  endfunction

  function automatic logic [511:0] make_line(logic [63:0] seed);
    /*verilator no_inline_task*/
    logic [511:0] line;
    for (int k = 0; k < 8; k++)
      line[64*k +: 64] = mix64(seed + 64'(k) * 64'h9E37_79B9_7F4A_7C15);
    return line;
  endfunction

  // Contents of a line never written since time zero.
  function automatic logic [511:0] line_pattern(logic [29:0] address);
    /*verilator no_inline_task*/
    return make_line({34'h1_C0DE_0000, address});
  endfunction

  // Contents left by a WR whose data a reset cut off.
  function automatic logic [511:0] poison_pattern(logic [29:0] address);
    /*verilator no_inline_task*/
    return make_line({34'h2_DEAD_0000, address});
  endfunction

  // CA of a RD or WR of one line, {phase 1, phase 0}
  function automatic logic [27:0] column_ca(int kind, int group, int bank, int column);
    /*verilator no_inline_task*/
    logic [13:0] phase0, phase1;
    phase0 = {3'b000, 3'(group), 2'(bank), 1'b1, kind == CMD_RD ? CA_RD : CA_WR};
    phase1 = {2'b00, 1'(kind == CMD_WR), 1'b1, 1'b0, 7'(column), 2'b00};
    return {phase1, phase0};
  endfunction

  function automatic logic [29:0] line_address(int row, int group, int bank, int column);
    /*verilator no_inline_task*/
    return {row[17:0], group[2:0], bank[1:0], column[6:0]};
  endfunction

endpackage
