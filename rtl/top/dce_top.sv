// Maar-DCE engine top level
module dce_top (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_por_n,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [88:0]  scan_in,
  output logic [88:0]  scan_out,

  // compressed stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // output write
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // status
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  // configuration
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // resets
  logic cold_rst_n;
  logic rst_n;
  logic axi_rst_n;
  logic port_rst_n;
  logic in_reset;
  logic axi_quiet;

  core_reset_ctrl u_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .por_n     (core_por_n),
    .warm_n    (core_rst_n),
    .axi_quiet (axi_quiet),
    .cold_rst_n(cold_rst_n),
    .rst_n     (rst_n),
    .axi_rst_n (axi_rst_n),
    .port_rst_n(port_rst_n),
    .in_reset  (in_reset)
  );

  // configuration and status
  logic        cfg_enable;
  logic [3:0]  cfg_awcache;
  logic [2:0]  cfg_awprot;
  logic        cmd_snapshot;
  logic        cmd_clear;
  logic [31:0] snap_chunks;
  logic [31:0] snap_errors;
  logic [31:0] snap_bytes;
  logic        engine_idle;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;

  ahb_regs u_regs (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .core_in_reset (in_reset),
    .core_idle     (engine_idle),
    .core_bist_done(bist_done),
    .core_bist_fail(bist_fail),
    .core_chunks   (snap_chunks),
    .core_errors   (snap_errors),
    .core_bytes    (snap_bytes),
    .cfg_enable    (cfg_enable),
    .cfg_awcache   (cfg_awcache),
    .cfg_awprot    (cfg_awprot),
    .cmd_snapshot  (cmd_snapshot),
    .cmd_clear     (cmd_clear)
  );

  // test access port and memory BIST
  logic bist_request;
  logic bist_fault;
  logic quiesce;
  logic stream_closed;

  jtag_tap u_tap (
    .jtag_tck   (jtag_tck),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo   (jtag_tdo),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_busy  (bist_busy),
    .bist_start (bist_request),
    .bist_fault (bist_fault)
  );

  logic [3:0]         slice_bist_start;
  logic [3:0]         slice_bist_done;
  logic [3:0]         slice_bist_fail;
  logic               sp_bist_enable;
  logic               sp_bist_ce;
  logic               sp_bist_we;
  logic [7:0]         sp_bist_addr;
  logic [255:0]       sp_bist_wdata;
  logic               rf_bist_enable;
  logic               rf_bist_ren;
  logic [5:0]         rf_bist_raddr;
  logic               rf_bist_wen;
  logic [5:0]         rf_bist_waddr;
  logic [63:0]        rf_bist_wdata;
  logic [1:0][255:0]  sram_rdata;
  logic [3:0][63:0]   table_rdata;

  top_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (bist_request),
    .fault_mode   (bist_fault),
    .engine_idle  (engine_idle),
    .stream_closed(stream_closed),
    .quiesce      (quiesce),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .slice_start  (slice_bist_start),
    .slice_done   (slice_bist_done),
    .slice_fail   (slice_bist_fail),
    .sp_enable    (sp_bist_enable),
    .sp_ce        (sp_bist_ce),
    .sp_we        (sp_bist_we),
    .sp_addr      (sp_bist_addr),
    .sp_wdata     (sp_bist_wdata),
    .sp0_rdata    (sram_rdata[0]),
    .sp1_rdata    (sram_rdata[1]),
    .rf_enable    (rf_bist_enable),
    .rf_ren       (rf_bist_ren),
    .rf_raddr     (rf_bist_raddr),
    .rf_wen       (rf_bist_wen),
    .rf_waddr     (rf_bist_waddr),
    .rf_wdata     (rf_bist_wdata),
    .rf_rdata     (table_rdata)
  );

  // stream input
  logic         stage_write_valid;
  logic [8:0]   stage_write_addr;
  logic [255:0] stage_write_data;
  logic [9:0]   free_ptr;
  logic         stream_empty;
  logic         packet_valid;
  logic [8:0]   packet_beats;
  logic         packet_pop;

  stream_in u_stream (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .cold_rst_n   (cold_rst_n),
    .port_rst_n   (port_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tlast (s_axis_tlast),
    .enable       (cfg_enable),
    .quiesce      (quiesce),
    .closed       (stream_closed),
    .free_ptr     (free_ptr),
    .empty        (stream_empty),
    .write_valid  (stage_write_valid),
    .write_addr   (stage_write_addr),
    .write_data   (stage_write_data),
    .packet_valid (packet_valid),
    .packet_beats (packet_beats),
    .packet_pop   (packet_pop)
  );

  // staging, readers 0 to 3 are the decoders, 4 the header and 5 the offsets
  logic [5:0]         read_req;
  logic [5:0][8:0]    read_addr;
  logic [5:0]         read_gnt;
  logic [5:0]         read_valid;
  logic [5:0][255:0]  read_data;
  logic [1:0]         sram_ce;
  logic [1:0]         sram_we;
  logic [1:0][7:0]    sram_addr;
  logic [255:0]       sram_wdata;

  staging u_staging (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .write_valid(stage_write_valid),
    .write_addr (stage_write_addr),
    .write_data (stage_write_data),
    .read_req   (read_req),
    .read_addr  (read_addr),
    .read_gnt   (read_gnt),
    .read_valid (read_valid),
    .read_data  (read_data),
    .sram_ce    (sram_ce),
    .sram_we    (sram_we),
    .sram_addr  (sram_addr),
    .sram_wdata (sram_wdata),
    .sram_rdata (sram_rdata)
  );

  for (genvar m = 0; m < 2; m++) begin : g_staging_sram
    sram_sp_256x256 u_sram (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .ce         (sram_ce[m]),
      .we         (sram_we[m]),
      .addr       (sram_addr[m]),
      .wdata      (sram_wdata),
      .rdata      (sram_rdata[m]),
      .bist_enable(sp_bist_enable),
      .bist_ce    (sp_bist_ce),
      .bist_we    (sp_bist_we),
      .bist_addr  (sp_bist_addr),
      .bist_wdata (sp_bist_wdata)
    );
  end

  // decoders
  logic [3:0]        dec_cmd_valid;
  logic [3:0]        dec_cmd_ready;
  logic [8:0]        dec_cmd_base;
  logic [8:0]        dec_cmd_lit_beats;
  logic [8:0]        dec_cmd_tok_beats;
  logic [12:0]       dec_cmd_lit_count;
  logic [12:0]       dec_cmd_tok_count;
  logic [12:0]       dec_cmd_match_count;
  logic [1:0]        dec_cmd_slice;
  logic [1:0]        dec_cmd_tile;
  logic [3:0]        dec_release;
  logic [3:0]        dec_done_valid;
  logic [3:0][3:0]   dec_done_err;
  logic [3:0][1:0]   dec_done_slice;
  logic [3:0][1:0]   dec_done_tile;
  logic [3:0]        dec_idle;
  logic [3:0]        lane_valid;
  logic [3:0][15:0]  lane_data;
  logic [3:0][1:0]   lane_bytes;
  logic [3:0]        lane_last;
  logic [3:0][1:0]   lane_slice;
  logic [3:0][1:0]   lane_tile;

  for (genvar d = 0; d < 4; d++) begin : g_decoder
    logic        table_ren;
    logic [5:0]  table_raddr;
    logic        table_wen;
    logic [5:0]  table_waddr;
    logic [63:0] table_wdata;
    logic [63:0] table_wmask;

    huff_decoder u_decoder (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .cmd_valid      (dec_cmd_valid[d]),
      .cmd_ready      (dec_cmd_ready[d]),
      .cmd_base       (dec_cmd_base),
      .cmd_lit_beats  (dec_cmd_lit_beats),
      .cmd_tok_beats  (dec_cmd_tok_beats),
      .cmd_lit_count  (dec_cmd_lit_count),
      .cmd_tok_count  (dec_cmd_tok_count),
      .cmd_match_count(dec_cmd_match_count),
      .cmd_slice      (dec_cmd_slice),
      .cmd_tile       (dec_cmd_tile),
      .rd_req         (read_req[d]),
      .rd_addr        (read_addr[d]),
      .rd_gnt         (read_gnt[d]),
      .rd_valid       (read_valid[d]),
      .rd_data        (read_data[d]),
      .release_valid  (dec_release[d]),
      .done_valid     (dec_done_valid[d]),
      .done_err       (dec_done_err[d]),
      .done_slice     (dec_done_slice[d]),
      .done_tile      (dec_done_tile[d]),
      .lane_valid     (lane_valid[d]),
      .lane_data      (lane_data[d]),
      .lane_bytes     (lane_bytes[d]),
      .lane_last      (lane_last[d]),
      .lane_slice     (lane_slice[d]),
      .lane_tile      (lane_tile[d]),
      .tbl_ren        (table_ren),
      .tbl_raddr      (table_raddr),
      .tbl_rdata      (table_rdata[d]),
      .tbl_wen        (table_wen),
      .tbl_waddr      (table_waddr),
      .tbl_wdata      (table_wdata),
      .tbl_wmask      (table_wmask),
      .idle           (dec_idle[d])
    );

    sram_rf_64x64 u_table (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .ren        (table_ren),
      .raddr      (table_raddr),
      .rdata      (table_rdata[d]),
      .wen        (table_wen),
      .waddr      (table_waddr),
      .wdata      (table_wdata),
      .wmask      (table_wmask),
      .bist_enable(rf_bist_enable),
      .bist_ren   (rf_bist_ren),
      .bist_raddr (rf_bist_raddr),
      .bist_wen   (rf_bist_wen),
      .bist_waddr (rf_bist_waddr),
      .bist_wdata (rf_bist_wdata)
    );
  end

  // dispatcher
  logic [3:0]        slice_cmd_valid;
  logic [1:0]        slice_cmd_tile;
  logic [12:0]       slice_cmd_out_len;
  logic [12:0]       slice_cmd_packed_len;
  logic [12:0]       slice_cmd_match_count;
  logic [3:0]        slice_off_valid;
  logic [1:0]        slice_off_tile;
  logic [59:0]       slice_off_data;
  logic [2:0]        slice_off_items;
  logic              slice_off_last;
  logic [3:0][3:0]   slice_off_ready;
  logic [3:0]        slice_free_valid;
  logic [3:0][1:0]   slice_free_tile;
  logic              header_error_valid;
  logic              header_error_ready;
  logic [15:0]       header_error_tag;
  logic [3:0]        header_error_code;
  logic [15:0][15:0] tile_tag;
  logic [15:0][35:0] tile_addr;
  logic [15:0][12:0] tile_out_len;
  logic [15:0][3:0]  tile_dec_err;
  logic              dispatch_idle;

  dispatch u_dispatch (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .packet_valid       (packet_valid),
    .packet_beats       (packet_beats),
    .packet_pop         (packet_pop),
    .header_req         (read_req[4]),
    .header_addr        (read_addr[4]),
    .header_gnt         (read_gnt[4]),
    .header_valid       (read_valid[4]),
    .header_data        (read_data[4]),
    .offset_req         (read_req[5]),
    .offset_addr        (read_addr[5]),
    .offset_gnt         (read_gnt[5]),
    .offset_valid       (read_valid[5]),
    .offset_data        (read_data[5]),
    .free_ptr           (free_ptr),
    .dec_cmd_valid      (dec_cmd_valid),
    .dec_cmd_ready      (dec_cmd_ready),
    .dec_cmd_base       (dec_cmd_base),
    .dec_cmd_lit_beats  (dec_cmd_lit_beats),
    .dec_cmd_tok_beats  (dec_cmd_tok_beats),
    .dec_cmd_lit_count  (dec_cmd_lit_count),
    .dec_cmd_tok_count  (dec_cmd_tok_count),
    .dec_cmd_match_count(dec_cmd_match_count),
    .dec_cmd_slice      (dec_cmd_slice),
    .dec_cmd_tile       (dec_cmd_tile),
    .dec_release        (dec_release),
    .dec_done_valid     (dec_done_valid),
    .dec_done_err       (dec_done_err),
    .dec_done_slice     (dec_done_slice),
    .dec_done_tile      (dec_done_tile),
    .dec_idle           (dec_idle),
    .cmd_valid          (slice_cmd_valid),
    .cmd_tile           (slice_cmd_tile),
    .cmd_out_len        (slice_cmd_out_len),
    .cmd_packed_len     (slice_cmd_packed_len),
    .cmd_match_count    (slice_cmd_match_count),
    .off_valid          (slice_off_valid),
    .off_tile           (slice_off_tile),
    .off_data           (slice_off_data),
    .off_items          (slice_off_items),
    .off_last           (slice_off_last),
    .off_ready          (slice_off_ready),
    .free_valid         (slice_free_valid),
    .free_tile          (slice_free_tile),
    .header_error_valid (header_error_valid),
    .header_error_ready (header_error_ready),
    .header_error_tag   (header_error_tag),
    .header_error_code  (header_error_code),
    .tile_tag           (tile_tag),
    .tile_addr          (tile_addr),
    .tile_out_len       (tile_out_len),
    .tile_dec_err       (tile_dec_err),
    .idle               (dispatch_idle)
  );

  // decoder lanes to the slices
  logic [3:0][3:0] sym_valid;
  logic [3:0][3:0] sym_last;
  logic [63:0]     sym_data;
  logic [7:0]      sym_bytes;
  logic [7:0]      sym_tile;

  lane_route u_lanes (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .lane_valid(lane_valid),
    .lane_data (lane_data),
    .lane_bytes(lane_bytes),
    .lane_last (lane_last),
    .lane_slice(lane_slice),
    .lane_tile (lane_tile),
    .sym_valid (sym_valid),
    .sym_last  (sym_last),
    .sym_data  (sym_data),
    .sym_bytes (sym_bytes),
    .sym_tile  (sym_tile)
  );

  // write engine
  logic [3:0]        cpl_valid;
  logic [3:0][1:0]   cpl_tile;
  logic [3:0][3:0]   cpl_err;
  logic [3:0]        drn_req_valid;
  logic [1:0]        drn_req_tile;
  logic [7:0]        drn_req_beats;
  logic [3:0]        drn_credit;
  logic [3:0]        drn_valid;
  logic [3:0][255:0] drn_data;
  logic [3:0]        drn_last;
  logic              write_idle;

  write_engine u_write (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .cold_rst_n        (cold_rst_n),
    .cfg_awcache       (cfg_awcache),
    .cfg_awprot        (cfg_awprot),
    .cpl_valid         (cpl_valid),
    .cpl_tile          (cpl_tile),
    .cpl_err           (cpl_err),
    .tile_tag          (tile_tag),
    .tile_addr         (tile_addr),
    .tile_out_len      (tile_out_len),
    .tile_dec_err      (tile_dec_err),
    .drn_req_valid     (drn_req_valid),
    .drn_req_tile      (drn_req_tile),
    .drn_req_beats     (drn_req_beats),
    .drn_credit        (drn_credit),
    .drn_valid         (drn_valid),
    .drn_data          (drn_data),
    .drn_last          (drn_last),
    .header_error_valid(header_error_valid),
    .header_error_ready(header_error_ready),
    .header_error_tag  (header_error_tag),
    .header_error_code (header_error_code),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bresp       (m_axi_bresp),
    .sts_valid         (sts_valid),
    .sts_ready         (sts_ready),
    .sts_data          (sts_data),
    .snapshot          (cmd_snapshot),
    .clear             (cmd_clear),
    .snap_chunks       (snap_chunks),
    .snap_errors       (snap_errors),
    .snap_bytes        (snap_bytes),
    .axi_quiet         (axi_quiet),
    .idle              (write_idle)
  );

  assign engine_idle = stream_empty && dispatch_idle && &dec_idle && write_idle;

  // slices
  dce_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_start     (slice_bist_start[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[0]),
    .cmd_valid      (slice_cmd_valid[0]),
    .cmd_tile       (slice_cmd_tile),
    .cmd_out_len    (slice_cmd_out_len),
    .cmd_packed_len (slice_cmd_packed_len),
    .cmd_match_count(slice_cmd_match_count),
    .sym_valid      (sym_valid[0]),
    .sym_data       (sym_data),
    .sym_bytes      (sym_bytes),
    .sym_last       (sym_last[0]),
    .sym_tile       (sym_tile),
    .off_valid      (slice_off_valid[0]),
    .off_tile       (slice_off_tile),
    .off_data       (slice_off_data),
    .off_items      (slice_off_items),
    .off_last       (slice_off_last),
    .off_ready      (slice_off_ready[0]),
    .drn_req_valid  (drn_req_valid[0]),
    .drn_req_tile   (drn_req_tile),
    .drn_req_beats  (drn_req_beats),
    .drn_credit     (drn_credit[0]),
    .drn_valid      (drn_valid[0]),
    .drn_data       (drn_data[0]),
    .drn_last       (drn_last[0]),
    .cpl_valid      (cpl_valid[0]),
    .cpl_tile       (cpl_tile[0]),
    .cpl_err        (cpl_err[0]),
    .cpl_free_valid (slice_free_valid[0]),
    .cpl_free_tile  (slice_free_tile[0])
  );

  dce_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_start     (slice_bist_start[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[1]),
    .cmd_valid      (slice_cmd_valid[1]),
    .cmd_tile       (slice_cmd_tile),
    .cmd_out_len    (slice_cmd_out_len),
    .cmd_packed_len (slice_cmd_packed_len),
    .cmd_match_count(slice_cmd_match_count),
    .sym_valid      (sym_valid[1]),
    .sym_data       (sym_data),
    .sym_bytes      (sym_bytes),
    .sym_last       (sym_last[1]),
    .sym_tile       (sym_tile),
    .off_valid      (slice_off_valid[1]),
    .off_tile       (slice_off_tile),
    .off_data       (slice_off_data),
    .off_items      (slice_off_items),
    .off_last       (slice_off_last),
    .off_ready      (slice_off_ready[1]),
    .drn_req_valid  (drn_req_valid[1]),
    .drn_req_tile   (drn_req_tile),
    .drn_req_beats  (drn_req_beats),
    .drn_credit     (drn_credit[1]),
    .drn_valid      (drn_valid[1]),
    .drn_data       (drn_data[1]),
    .drn_last       (drn_last[1]),
    .cpl_valid      (cpl_valid[1]),
    .cpl_tile       (cpl_tile[1]),
    .cpl_err        (cpl_err[1]),
    .cpl_free_valid (slice_free_valid[1]),
    .cpl_free_tile  (slice_free_tile[1])
  );

  dce_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_start     (slice_bist_start[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[2]),
    .cmd_valid      (slice_cmd_valid[2]),
    .cmd_tile       (slice_cmd_tile),
    .cmd_out_len    (slice_cmd_out_len),
    .cmd_packed_len (slice_cmd_packed_len),
    .cmd_match_count(slice_cmd_match_count),
    .sym_valid      (sym_valid[2]),
    .sym_data       (sym_data),
    .sym_bytes      (sym_bytes),
    .sym_last       (sym_last[2]),
    .sym_tile       (sym_tile),
    .off_valid      (slice_off_valid[2]),
    .off_tile       (slice_off_tile),
    .off_data       (slice_off_data),
    .off_items      (slice_off_items),
    .off_last       (slice_off_last),
    .off_ready      (slice_off_ready[2]),
    .drn_req_valid  (drn_req_valid[2]),
    .drn_req_tile   (drn_req_tile),
    .drn_req_beats  (drn_req_beats),
    .drn_credit     (drn_credit[2]),
    .drn_valid      (drn_valid[2]),
    .drn_data       (drn_data[2]),
    .drn_last       (drn_last[2]),
    .cpl_valid      (cpl_valid[2]),
    .cpl_tile       (cpl_tile[2]),
    .cpl_err        (cpl_err[2]),
    .cpl_free_valid (slice_free_valid[2]),
    .cpl_free_tile  (slice_free_tile[2])
  );

  dce_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_start     (slice_bist_start[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[3]),
    .cmd_valid      (slice_cmd_valid[3]),
    .cmd_tile       (slice_cmd_tile),
    .cmd_out_len    (slice_cmd_out_len),
    .cmd_packed_len (slice_cmd_packed_len),
    .cmd_match_count(slice_cmd_match_count),
    .sym_valid      (sym_valid[3]),
    .sym_data       (sym_data),
    .sym_bytes      (sym_bytes),
    .sym_last       (sym_last[3]),
    .sym_tile       (sym_tile),
    .off_valid      (slice_off_valid[3]),
    .off_tile       (slice_off_tile),
    .off_data       (slice_off_data),
    .off_items      (slice_off_items),
    .off_last       (slice_off_last),
    .off_ready      (slice_off_ready[3]),
    .drn_req_valid  (drn_req_valid[3]),
    .drn_req_tile   (drn_req_tile),
    .drn_req_beats  (drn_req_beats),
    .drn_credit     (drn_credit[3]),
    .drn_valid      (drn_valid[3]),
    .drn_data       (drn_data[3]),
    .drn_last       (drn_last[3]),
    .cpl_valid      (cpl_valid[3]),
    .cpl_tile       (cpl_tile[3]),
    .cpl_err        (cpl_err[3]),
    .cpl_free_valid (slice_free_valid[3]),
    .cpl_free_tile  (slice_free_tile[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out[88:64] = '0;

endmodule
