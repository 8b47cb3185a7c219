// ----------------------------------------------------------------------------
// dmc_busy.v : per-class busy level with hysteresis
// ----------------------------------------------------------------------------

module dmc_busy (
  input         clk,
  input         rst_n,
  input         n_run,
  input  [27:0] occupancy,
  input  [6:0]  busy_thresh1,
  input  [6:0]  busy_thresh2,
  input  [6:0]  busy_thresh3,
  input  [3:0]  busy_hyst,
  output [7:0]  busy_level
);

  localparam CLASSES = 4;

  genvar class_index;
  generate
    for (class_index = 0; class_index < CLASSES; class_index = class_index + 1) begin : g_class
      wire [7:0] count;
      wire [7:0] count_hyst;
      wire [1:0] up;
      wire [1:0] down;
      reg  [1:0] level;

      assign count = {1'b0, occupancy[7*class_index +: 7]};
      assign count_hyst = count + {4'd0, busy_hyst};

      // thresholds reached, counted rather than assumed in order
      assign up = {1'b0, count >= {1'b0, busy_thresh1}}
                + {1'b0, count >= {1'b0, busy_thresh2}}
                + {1'b0, count >= {1'b0, busy_thresh3}};
      assign down = {1'b0, count_hyst >= {1'b0, busy_thresh1}}
                  + {1'b0, count_hyst >= {1'b0, busy_thresh2}}
                  + {1'b0, count_hyst >= {1'b0, busy_thresh3}};

      always @(posedge clk) begin
        if (!rst_n || !n_run) begin
          level <= 2'd3;
        end else if (up > level) begin
          level <= up;
        end else if (down < level) begin
          level <= down;
        end
      end

      assign busy_level[2*class_index +: 2] = level;
    end
  endgenerate

endmodule
