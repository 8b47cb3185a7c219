// ----------------------------------------------------------------------------
// dmc.v : DDR5 subchannel memory controller top
// ----------------------------------------------------------------------------

module dmc (
  input          nclk,
  input          nrst_n,
  input  [79:0]  mesh_req_flit,
  input          mesh_req_valid,
  output         mesh_req_credit,
  input  [255:0] mesh_wdat_flit,
  input          mesh_wdat_valid,
  output         mesh_wdat_credit,
  output [31:0]  mesh_rsp_flit,
  output         mesh_rsp_valid,
  input          mesh_rsp_credit,
  output [255:0] mesh_rdat_flit,
  output         mesh_rdat_valid,
  input          mesh_rdat_credit,
  output [7:0]   busy_level,
  input          mclk,
  input          mrst_n,
  output [55:0]  dfi_address,
  output [3:0]   dfi_cs_n,
  output [3:0]   dfi_wrdata_en,
  output [3:0]   dfi_rddata_en,
  output [319:0] dfi_wrdata,
  input  [319:0] dfi_rddata,
  input  [3:0]   dfi_rddata_valid,
  input          dfi_init_complete,
  input          scan_clk,
  input          test_mode,
  input          scan_en,
  input          test_capture_nclk,
  input          test_capture_mclk,
  input  [31:0]  scan_in,
  output [31:0]  scan_out
);

  // ==========================================================================
  // Clock controllers
  // ==========================================================================

  wire nclk_g;
  wire mclk_g;

  dmc_occ u_nclk_occ (
    .func_clk       (nclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (test_capture_nclk),
    .clk_out        (nclk_g)
  );

  dmc_occ u_mclk_occ (
    .func_clk       (mclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (test_capture_mclk),
    .clk_out        (mclk_g)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire n_rst_n;
  wire m_rst_n;
  wire mrst_seen_n;
  wire nrst_seen_n;

  dmc_rst u_nrst (
    .clk       (nclk_g),
    .rst_n_in  (nrst_n),
    .rst_n_out (n_rst_n)
  );

  dmc_rst u_mrst (
    .clk       (mclk_g),
    .rst_n_in  (mrst_n),
    .rst_n_out (m_rst_n)
  );

  // each domain sees the other's reset for the restart handshake
  dmc_rst u_mrst_seen (
    .clk       (nclk_g),
    .rst_n_in  (mrst_n),
    .rst_n_out (mrst_seen_n)
  );

  dmc_rst u_nrst_seen (
    .clk       (mclk_g),
    .rst_n_in  (nrst_n),
    .rst_n_out (nrst_seen_n)
  );

  // ==========================================================================
  // Restart handshake
  // ==========================================================================

  wire n_req;
  wire n_req_sync;
  wire m_ack;
  wire m_ack_sync;
  wire n_run;
  wire n_clear;
  wire m_run;
  wire m_clear;

  dmc_sync u_n_req_sync (
    .clk (mclk_g),
    .d   (n_req),
    .q   (n_req_sync)
  );

  dmc_sync u_m_ack_sync (
    .clk (nclk_g),
    .d   (m_ack),
    .q   (m_ack_sync)
  );

  wire n_fifo_clear = ~n_rst_n | n_clear;
  wire m_fifo_clear = ~m_rst_n | m_clear;

  // mclk configuration resets only while both domains are in reset
  wire m_cfg_rst_n = m_rst_n | nrst_seen_n;

  // ==========================================================================
  // Crossing FIFOs
  // ==========================================================================

  wire [47:0]  ins_wdata;
  wire         ins_wpush;
  wire         ins_wfull;
  wire [47:0]  ins_rdata;
  wire         ins_rpop;
  wire         ins_rempty;

  wire [34:0]  free_wdata;
  wire         free_wpush;
  wire         free_wfull;
  wire [34:0]  free_rdata;
  wire         free_rpop;
  wire         free_rempty;

  wire [5:0]   wline_wdata;
  wire         wline_wpush;
  wire         wline_wfull;
  wire [5:0]   wline_rdata;
  wire         wline_rpop;
  wire         wline_rempty;

  wire [35:0]  rdesc_wdata;
  wire         rdesc_wpush;
  wire         rdesc_wfull;
  wire [35:0]  rdesc_rdata;
  wire         rdesc_rpop;
  wire         rdesc_rempty;

  wire [5:0]   rline_wdata;
  wire         rline_wpush;
  wire         rline_wfull;
  wire [5:0]   rline_rdata;
  wire         rline_rpop;
  wire         rline_rempty;

  // insert records and configuration, nclk to mclk
  dmc_xfifo #(
    .WIDTH      (48),
    .DEPTH_LOG2 (3)
  ) u_ins_fifo (
    .wclk   (nclk_g),
    .wclear (n_fifo_clear),
    .wpush  (ins_wpush),
    .wdata  (ins_wdata),
    .wfull  (ins_wfull),
    .rclk   (mclk_g),
    .rclear (m_fifo_clear),
    .rpop   (ins_rpop),
    .rdata  (ins_rdata),
    .rempty (ins_rempty)
  );

  // freed queue entries with write completions, mclk to nclk
  dmc_xfifo #(
    .WIDTH      (35),
    .DEPTH_LOG2 (3)
  ) u_free_fifo (
    .wclk   (mclk_g),
    .wclear (m_fifo_clear),
    .wpush  (free_wpush),
    .wdata  (free_wdata),
    .wfull  (free_wfull),
    .rclk   (nclk_g),
    .rclear (n_fifo_clear),
    .rpop   (free_rpop),
    .rdata  (free_rdata),
    .rempty (free_rempty)
  );

  // freed write-data lines, mclk to nclk
  dmc_xfifo #(
    .WIDTH      (6),
    .DEPTH_LOG2 (3)
  ) u_wline_fifo (
    .wclk   (mclk_g),
    .wclear (m_fifo_clear),
    .wpush  (wline_wpush),
    .wdata  (wline_wdata),
    .wfull  (wline_wfull),
    .rclk   (nclk_g),
    .rclear (n_fifo_clear),
    .rpop   (wline_rpop),
    .rdata  (wline_rdata),
    .rempty (wline_rempty)
  );

  // read descriptors, mclk to nclk
  dmc_xfifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (3)
  ) u_rdesc_fifo (
    .wclk   (mclk_g),
    .wclear (m_fifo_clear),
    .wpush  (rdesc_wpush),
    .wdata  (rdesc_wdata),
    .wfull  (rdesc_wfull),
    .rclk   (nclk_g),
    .rclear (n_fifo_clear),
    .rpop   (rdesc_rpop),
    .rdata  (rdesc_rdata),
    .rempty (rdesc_rempty)
  );

  // freed read-data lines, nclk to mclk
  dmc_xfifo #(
    .WIDTH      (6),
    .DEPTH_LOG2 (3)
  ) u_rline_fifo (
    .wclk   (nclk_g),
    .wclear (n_fifo_clear),
    .wpush  (rline_wpush),
    .wdata  (rline_wdata),
    .wfull  (rline_wfull),
    .rclk   (mclk_g),
    .rclear (m_fifo_clear),
    .rpop   (rline_rpop),
    .rdata  (rline_rdata),
    .rempty (rline_rempty)
  );

  // ==========================================================================
  // Payload and line buffers
  // ==========================================================================

  wire         rqp_we;
  wire [5:0]   rqp_waddr;
  wire [63:0]  rqp_wdata;
  wire         rqp_re;
  wire [5:0]   rqp_raddr;
  wire [63:0]  rqp_rdata;

  wire         wqp_we;
  wire [5:0]   wqp_waddr;
  wire [63:0]  wqp_wdata;
  wire         wqp_re;
  wire [5:0]   wqp_raddr;
  wire [63:0]  wqp_rdata;

  wire         wdb_we;
  wire [6:0]   wdb_waddr;
  wire [255:0] wdb_wdata;
  wire         wdb_re;
  wire [6:0]   wdb_raddr;
  wire [255:0] wdb_rdata;

  wire         rdb_we;
  wire [6:0]   rdb_waddr;
  wire [255:0] rdb_wdata;
  wire         rdb_re;
  wire [6:0]   rdb_raddr;
  wire [255:0] rdb_rdata;

  dmc_rf64x64 u_rq_payload (
    .wclk  (nclk_g),
    .we    (rqp_we),
    .waddr (rqp_waddr),
    .wdata (rqp_wdata),
    .rclk  (mclk_g),
    .re    (rqp_re),
    .raddr (rqp_raddr),
    .rdata (rqp_rdata)
  );

  dmc_rf64x64 u_wq_payload (
    .wclk  (nclk_g),
    .we    (wqp_we),
    .waddr (wqp_waddr),
    .wdata (wqp_wdata),
    .rclk  (mclk_g),
    .re    (wqp_re),
    .raddr (wqp_raddr),
    .rdata (wqp_rdata)
  );

  // write data: 64-bit slice m of each half line in u_wdb<m>
  dmc_rf128x64 u_wdb0 (
    .wclk  (nclk_g),
    .we    (wdb_we),
    .waddr (wdb_waddr),
    .wdata (wdb_wdata[63:0]),
    .rclk  (mclk_g),
    .re    (wdb_re),
    .raddr (wdb_raddr),
    .rdata (wdb_rdata[63:0])
  );

  dmc_rf128x64 u_wdb1 (
    .wclk  (nclk_g),
    .we    (wdb_we),
    .waddr (wdb_waddr),
    .wdata (wdb_wdata[127:64]),
    .rclk  (mclk_g),
    .re    (wdb_re),
    .raddr (wdb_raddr),
    .rdata (wdb_rdata[127:64])
  );

  dmc_rf128x64 u_wdb2 (
    .wclk  (nclk_g),
    .we    (wdb_we),
    .waddr (wdb_waddr),
    .wdata (wdb_wdata[191:128]),
    .rclk  (mclk_g),
    .re    (wdb_re),
    .raddr (wdb_raddr),
    .rdata (wdb_rdata[191:128])
  );

  dmc_rf128x64 u_wdb3 (
    .wclk  (nclk_g),
    .we    (wdb_we),
    .waddr (wdb_waddr),
    .wdata (wdb_wdata[255:192]),
    .rclk  (mclk_g),
    .re    (wdb_re),
    .raddr (wdb_raddr),
    .rdata (wdb_rdata[255:192])
  );

  // read data: written on mclk, read on nclk
  dmc_rf128x64 u_rdb0 (
    .wclk  (mclk_g),
    .we    (rdb_we),
    .waddr (rdb_waddr),
    .wdata (rdb_wdata[63:0]),
    .rclk  (nclk_g),
    .re    (rdb_re),
    .raddr (rdb_raddr),
    .rdata (rdb_rdata[63:0])
  );

  dmc_rf128x64 u_rdb1 (
    .wclk  (mclk_g),
    .we    (rdb_we),
    .waddr (rdb_waddr),
    .wdata (rdb_wdata[127:64]),
    .rclk  (nclk_g),
    .re    (rdb_re),
    .raddr (rdb_raddr),
    .rdata (rdb_rdata[127:64])
  );

  dmc_rf128x64 u_rdb2 (
    .wclk  (mclk_g),
    .we    (rdb_we),
    .waddr (rdb_waddr),
    .wdata (rdb_wdata[191:128]),
    .rclk  (nclk_g),
    .re    (rdb_re),
    .raddr (rdb_raddr),
    .rdata (rdb_rdata[191:128])
  );

  dmc_rf128x64 u_rdb3 (
    .wclk  (mclk_g),
    .we    (rdb_we),
    .waddr (rdb_waddr),
    .wdata (rdb_wdata[255:192]),
    .rclk  (nclk_g),
    .re    (rdb_re),
    .raddr (rdb_raddr),
    .rdata (rdb_rdata[255:192])
  );

  // ==========================================================================
  // nclk side
  // ==========================================================================

  wire         req_valid;
  wire [79:0]  req_flit;
  wire         req_pop;
  wire         wdat_valid;
  wire         wdat_pair_valid;
  wire [255:0] wdat_flit;
  wire         wdat_pop;

  wire         ncfg_we;
  wire [7:0]   ncfg_index;
  wire [31:0]  ncfg_data;
  wire [27:0]  queue_cap;
  wire [27:0]  occupancy;
  wire [6:0]   busy_thresh1;
  wire [6:0]   busy_thresh2;
  wire [6:0]   busy_thresh3;
  wire [3:0]   busy_hyst;

  wire         adm_rsp_valid;
  wire [1:0]   adm_rsp_type;
  wire [1:0]   adm_rsp_class;
  wire [15:0]  adm_rsp_tag;
  wire [9:0]   adm_rsp_source;
  wire         adm_rsp_ready;

  wire         entry_free_valid;
  wire         entry_free_write;
  wire [5:0]   entry_free_index;
  wire [1:0]   entry_free_class;
  wire         egress_idle;

  dmc_ingress u_ingress (
    .clk              (nclk_g),
    .rst_n            (n_rst_n),
    .scan_en          (scan_en),
    .n_run            (n_run),
    .mesh_req_flit    (mesh_req_flit),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_wdat_flit   (mesh_wdat_flit),
    .mesh_wdat_valid  (mesh_wdat_valid),
    .mesh_wdat_credit (mesh_wdat_credit),
    .req_valid        (req_valid),
    .req_flit         (req_flit),
    .req_pop          (req_pop),
    .wdat_valid       (wdat_valid),
    .wdat_pair_valid  (wdat_pair_valid),
    .wdat_flit        (wdat_flit),
    .wdat_pop         (wdat_pop)
  );

  dmc_admit u_admit (
    .clk              (nclk_g),
    .rst_n            (n_rst_n),
    .n_run            (n_run),
    .n_req            (n_req),
    .n_clear          (n_clear),
    .m_ack_sync       (m_ack_sync),
    .mrst_seen_n      (mrst_seen_n),
    .egress_idle      (egress_idle),
    .req_valid        (req_valid),
    .req_flit         (req_flit),
    .req_pop          (req_pop),
    .wdat_pair_valid  (wdat_pair_valid),
    .wdat_flit        (wdat_flit),
    .wdat_pop         (wdat_pop),
    .ncfg_we          (ncfg_we),
    .ncfg_index       (ncfg_index),
    .ncfg_data        (ncfg_data),
    .queue_cap        (queue_cap),
    .occupancy        (occupancy),
    .adm_rsp_valid    (adm_rsp_valid),
    .adm_rsp_type     (adm_rsp_type),
    .adm_rsp_class    (adm_rsp_class),
    .adm_rsp_tag      (adm_rsp_tag),
    .adm_rsp_source   (adm_rsp_source),
    .adm_rsp_ready    (adm_rsp_ready),
    .entry_free_valid (entry_free_valid),
    .entry_free_write (entry_free_write),
    .entry_free_index (entry_free_index),
    .entry_free_class (entry_free_class),
    .wline_rdata      (wline_rdata),
    .wline_rempty     (wline_rempty),
    .wline_rpop       (wline_rpop),
    .ins_wdata        (ins_wdata),
    .ins_wpush        (ins_wpush),
    .ins_wfull        (ins_wfull),
    .rqp_we           (rqp_we),
    .rqp_waddr        (rqp_waddr),
    .rqp_wdata        (rqp_wdata),
    .wqp_we           (wqp_we),
    .wqp_waddr        (wqp_waddr),
    .wqp_wdata        (wqp_wdata),
    .wdb_we           (wdb_we),
    .wdb_waddr        (wdb_waddr),
    .wdb_wdata        (wdb_wdata)
  );

  dmc_config u_config (
    .clk          (nclk_g),
    .rst_n        (n_rst_n),
    .ncfg_we      (ncfg_we),
    .ncfg_index   (ncfg_index),
    .ncfg_data    (ncfg_data),
    .queue_cap    (queue_cap),
    .busy_thresh1 (busy_thresh1),
    .busy_thresh2 (busy_thresh2),
    .busy_thresh3 (busy_thresh3),
    .busy_hyst    (busy_hyst)
  );

  dmc_busy u_busy (
    .clk          (nclk_g),
    .rst_n        (n_rst_n),
    .n_run        (n_run),
    .occupancy    (occupancy),
    .busy_thresh1 (busy_thresh1),
    .busy_thresh2 (busy_thresh2),
    .busy_thresh3 (busy_thresh3),
    .busy_hyst    (busy_hyst),
    .busy_level   (busy_level)
  );

  dmc_egress u_egress (
    .clk              (nclk_g),
    .rst_n            (n_rst_n),
    .n_run            (n_run),
    .n_clear          (n_clear),
    .egress_idle      (egress_idle),
    .adm_rsp_valid    (adm_rsp_valid),
    .adm_rsp_type     (adm_rsp_type),
    .adm_rsp_class    (adm_rsp_class),
    .adm_rsp_tag      (adm_rsp_tag),
    .adm_rsp_source   (adm_rsp_source),
    .adm_rsp_ready    (adm_rsp_ready),
    .free_rdata       (free_rdata),
    .free_rempty      (free_rempty),
    .free_rpop        (free_rpop),
    .entry_free_valid (entry_free_valid),
    .entry_free_write (entry_free_write),
    .entry_free_index (entry_free_index),
    .entry_free_class (entry_free_class),
    .rdesc_rdata      (rdesc_rdata),
    .rdesc_rempty     (rdesc_rempty),
    .rdesc_rpop       (rdesc_rpop),
    .rline_wdata      (rline_wdata),
    .rline_wpush      (rline_wpush),
    .rline_wfull      (rline_wfull),
    .rdb_re           (rdb_re),
    .rdb_raddr        (rdb_raddr),
    .rdb_rdata        (rdb_rdata),
    .mesh_rsp_flit    (mesh_rsp_flit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_rdat_flit   (mesh_rdat_flit),
    .mesh_rdat_valid  (mesh_rdat_valid),
    .mesh_rdat_credit (mesh_rdat_credit)
  );

  // ==========================================================================
  // mclk side
  // ==========================================================================

  wire         mcfg_we;
  wire [7:0]   mcfg_index;
  wire [31:0]  mcfg_data;
  wire         wr_issue;
  wire [5:0]   wr_issue_line;
  wire         rd_issue;
  wire [5:0]   rd_issue_line;
  wire         rd_info_valid;
  wire [5:0]   rd_info_line;
  wire [15:0]  rd_info_tag;
  wire [9:0]   rd_info_source;
  wire [1:0]   rd_info_class;
  wire         wdp_idle;
  wire         rdp_idle;

  dmc_sched u_sched (
    .clk               (mclk_g),
    .rst_n             (m_rst_n),
    .cfg_rst_n         (m_cfg_rst_n),
    .scan_en           (scan_en),
    .n_req_sync        (n_req_sync),
    .nrst_seen_n       (nrst_seen_n),
    .m_ack             (m_ack),
    .m_clear           (m_clear),
    .m_run             (m_run),
    .ins_rdata         (ins_rdata),
    .ins_rempty        (ins_rempty),
    .ins_rpop          (ins_rpop),
    .mcfg_we           (mcfg_we),
    .mcfg_index        (mcfg_index),
    .mcfg_data         (mcfg_data),
    .rline_rdata       (rline_rdata),
    .rline_rempty      (rline_rempty),
    .rline_rpop        (rline_rpop),
    .free_wdata        (free_wdata),
    .free_wpush        (free_wpush),
    .free_wfull        (free_wfull),
    .rqp_re            (rqp_re),
    .rqp_raddr         (rqp_raddr),
    .rqp_rdata         (rqp_rdata),
    .wqp_re            (wqp_re),
    .wqp_raddr         (wqp_raddr),
    .wqp_rdata         (wqp_rdata),
    .wr_issue          (wr_issue),
    .wr_issue_line     (wr_issue_line),
    .wdp_idle          (wdp_idle),
    .rd_issue          (rd_issue),
    .rd_issue_line     (rd_issue_line),
    .rd_info_valid     (rd_info_valid),
    .rd_info_line      (rd_info_line),
    .rd_info_tag       (rd_info_tag),
    .rd_info_source    (rd_info_source),
    .rd_info_class     (rd_info_class),
    .rdp_idle          (rdp_idle),
    .dfi_init_complete (dfi_init_complete),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_rddata_en     (dfi_rddata_en)
  );

  dmc_wdp u_wdp (
    .clk           (mclk_g),
    .rst_n         (m_rst_n),
    .cfg_rst_n     (m_cfg_rst_n),
    .m_clear       (m_clear),
    .mcfg_we       (mcfg_we),
    .mcfg_index    (mcfg_index),
    .mcfg_data     (mcfg_data),
    .wr_issue      (wr_issue),
    .wr_issue_line (wr_issue_line),
    .wdb_re        (wdb_re),
    .wdb_raddr     (wdb_raddr),
    .wdb_rdata     (wdb_rdata),
    .dfi_wrdata    (dfi_wrdata),
    .dfi_wrdata_en (dfi_wrdata_en),
    .wline_wdata   (wline_wdata),
    .wline_wpush   (wline_wpush),
    .wline_wfull   (wline_wfull),
    .wdp_idle      (wdp_idle)
  );

  dmc_rdp u_rdp (
    .clk              (mclk_g),
    .rst_n            (m_rst_n),
    .m_clear          (m_clear),
    .rd_issue         (rd_issue),
    .rd_issue_line    (rd_issue_line),
    .rd_info_valid    (rd_info_valid),
    .rd_info_line     (rd_info_line),
    .rd_info_tag      (rd_info_tag),
    .rd_info_source   (rd_info_source),
    .rd_info_class    (rd_info_class),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .rdb_we           (rdb_we),
    .rdb_waddr        (rdb_waddr),
    .rdb_wdata        (rdb_wdata),
    .rdesc_wdata      (rdesc_wdata),
    .rdesc_wpush      (rdesc_wpush),
    .rdesc_wfull      (rdesc_wfull),
    .rdp_idle         (rdp_idle)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains are stitched in the layout, which rewires these outputs
  assign scan_out = 32'b0;

endmodule
