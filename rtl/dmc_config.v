// ----------------------------------------------------------------------------
// dmc_config.v : nclk configuration registers
// ----------------------------------------------------------------------------

module dmc_config (
  input             clk,
  input             rst_n,
  input             ncfg_we,
  input      [7:0]  ncfg_index,
  input      [31:0] ncfg_data,
  output reg [27:0] queue_cap,
  output reg [6:0]  busy_thresh1,
  output reg [6:0]  busy_thresh2,
  output reg [6:0]  busy_thresh3,
  output reg [3:0]  busy_hyst
);

  localparam       CLASSES    = 4;
  localparam [7:0] INDEX_BUSY = 8'h04;

  // class caps, index 0x00 to 0x03
  genvar class_index;
  generate
    for (class_index = 0; class_index < CLASSES; class_index = class_index + 1) begin : g_cap
      always @(posedge clk) begin
        if (!rst_n) begin
          queue_cap[7*class_index +: 7] <= 7'd32;
        end else if (ncfg_we && ncfg_index == class_index) begin
          queue_cap[7*class_index +: 7] <= ncfg_data[6:0];
        end
      end
    end
  endgenerate

  // busy thresholds and hysteresis
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_thresh1 <= 7'd16;
      busy_thresh2 <= 7'd32;
      busy_thresh3 <= 7'd48;
      busy_hyst <= 4'd4;
    end else if (ncfg_we && ncfg_index == INDEX_BUSY) begin
      busy_thresh1 <= ncfg_data[6:0];
      busy_thresh2 <= ncfg_data[14:8];
      busy_thresh3 <= ncfg_data[22:16];
      busy_hyst <= ncfg_data[27:24];
    end
  end

endmodule
