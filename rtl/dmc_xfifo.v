// ----------------------------------------------------------------------------
// dmc_xfifo.v : Gray-pointer asynchronous FIFO
// ----------------------------------------------------------------------------

module dmc_xfifo #(
  parameter WIDTH      = 8,
  parameter DEPTH_LOG2 = 3
) (
  input              wclk,
  input              wclear,
  input              wpush,
  input  [WIDTH-1:0] wdata,
  output             wfull,
  input              rclk,
  input              rclear,
  input              rpop,
  output [WIDTH-1:0] rdata,
  output             rempty
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  // pointers a full lap apart differ in their two top Gray bits only
  localparam [DEPTH_LOG2:0] FULL_GAP = 3 << (DEPTH_LOG2 - 1);

  reg  [WIDTH-1:0]      storage [0:DEPTH-1];

  reg  [DEPTH_LOG2:0]   write_ptr;
  reg  [DEPTH_LOG2:0]   write_gray;
  wire [DEPTH_LOG2:0]   write_ptr_next;
  wire [DEPTH_LOG2:0]   read_gray_wclk;
  wire                  push;

  reg  [DEPTH_LOG2:0]   read_ptr;
  reg  [DEPTH_LOG2:0]   read_gray;
  wire [DEPTH_LOG2:0]   read_ptr_next;
  wire [DEPTH_LOG2:0]   write_gray_rclk;
  wire                  pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  dmc_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_wclk)
  );

  assign wfull = ((write_gray ^ read_gray_wclk) == FULL_GAP);
  assign push = wpush & ~wfull;
  assign write_ptr_next = write_ptr + 1'b1;

  always @(posedge wclk) begin
    if (wclear) begin
      write_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
      write_gray <= {(DEPTH_LOG2 + 1){1'b0}};
    end else if (push) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // storage
  always @(posedge wclk) begin
    if (push) begin
      storage[write_ptr[DEPTH_LOG2-1:0]] <= wdata;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  dmc_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_rclk)
  );

  assign rempty = (read_gray == write_gray_rclk);
  assign pop = rpop & ~rempty;
  assign read_ptr_next = read_ptr + 1'b1;

  always @(posedge rclk) begin
    if (rclear) begin
      read_ptr <= {(DEPTH_LOG2 + 1){1'b0}};
      read_gray <= {(DEPTH_LOG2 + 1){1'b0}};
    end else if (pop) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // head word
  assign rdata = storage[read_ptr[DEPTH_LOG2-1:0]];

endmodule
