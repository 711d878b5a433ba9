// Four-lane CDR jitter monitor top level.
module cotopaxi_jm #(
  parameter int BUTTERFLIES = 2
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         rclk2,
  input  logic         rclk3,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_lane0_n,
  input  logic         rst_lane1_n,
  input  logic         rst_lane2_n,
  input  logic         rst_lane3_n,

  input  logic [7:0]   lane0_code,
  input  logic [15:0]  lane0_freq,
  input  logic [127:0] lane0_votes,
  input  logic         lane0_lock,
  input  logic         lane0_valid,
  input  logic [7:0]   lane1_code,
  input  logic [15:0]  lane1_freq,
  input  logic [127:0] lane1_votes,
  input  logic         lane1_lock,
  input  logic         lane1_valid,
  input  logic [7:0]   lane2_code,
  input  logic [15:0]  lane2_freq,
  input  logic [127:0] lane2_votes,
  input  logic         lane2_lock,
  input  logic         lane2_valid,
  input  logic [7:0]   lane3_code,
  input  logic [15:0]  lane3_freq,
  input  logic [127:0] lane3_votes,
  input  logic         lane3_lock,
  input  logic         lane3_valid,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         snap_strobe,
  output logic [4:0]   alarm,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,        // chains are stitched in the layout
  output logic [20:0]  scan_out
);

  logic              core_rst;
  logic              cfg_rst;
  logic              snap_strobe_q;
  logic              snap_toggle;
  logic              snap_toggle_seen;
  logic              snap_accepted;

  logic [3:0]        pop_valid;
  logic [3:0][37:0]  pop_word;
  logic [3:0]        stalled;

  logic [3:0]        lane_en;
  logic [3:0]        freq_shift;
  logic [3:0]        vote_gain;
  logic [15:0]       cm_thresh;
  logic [3:0]        sample_valid;
  logic [3:0][15:0]  sample_tie;
  logic [3:0]        sample_origin;
  logic              cm_valid;
  logic [15:0]       cm_tie;
  logic [16:0]       fault_set;
  logic [15:0]       lane_status;

  logic [4:0]        hist_en;
  logic [15:0]       hist_offset;
  logic [2:0]        hist_shift;
  logic [4:0]        hist_clear;
  logic [4:0]        hist_req_valid;
  logic [8:0]        hist_req_bin;
  logic              hist_req_clear;
  logic [4:0]        hist_req_ready;
  logic [4:0]        hist_resp_valid;
  logic [4:0][31:0]  hist_resp_data;
  logic [4:0][31:0]  hist_under;
  logic [4:0][31:0]  hist_over;
  logic [4:0]        hist_sample_valid;
  logic [4:0][15:0]  hist_sample_tie;

  logic [3:0]        cap_arm;
  logic              cap_start_on_tag;
  logic [1:0]        cap_decim;
  logic [3:0]        cap_busy;
  logic [3:0]        cap_done;
  logic [3:0]        cap_fft_busy;
  logic [3:0]        cap_fft_rd_en;
  logic [3:0][63:0]  cap_rd_data;
  logic [3:0]        cap_csr_rd_en;
  logic [3:0]        cap_csr_wr_en;
  logic [9:0]        cap_csr_sample;
  logic [15:0]       cap_csr_wdata;
  logic [3:0]        cap_csr_rvalid;
  logic [3:0][15:0]  cap_csr_rdata;

  logic              fft_start;
  logic [1:0]        fft_lane;
  logic              fft_busy;
  logic              fft_done;
  logic [4:0]        fft_exponent;
  logic [15:0]       fft_cycles;
  logic              fft_cap_rd_en;
  logic [7:0]        fft_cap_rd_addr;
  logic [63:0]       fft_cap_rd_data;
  logic              tbl_en;
  logic              tbl_we;
  logic              tbl_sel;
  logic [7:0]        tbl_addr;
  logic [31:0]       tbl_wdata;
  logic              tbl_rvalid;
  logic [31:0]       tbl_rdata;
  logic              spec_en;
  logic [9:0]        spec_bin;
  logic              spec_rvalid;
  logic [31:0]       spec_rdata;
  logic [7:0]        peak_valid;
  logic [7:0][8:0]   peak_bin;
  logic [7:0][31:0]  peak_mag;

  logic              req_toggle;
  logic              req_seq;
  logic              req_write;
  logic [15:2]       req_addr;
  logic [31:0]       req_wdata;
  logic              taken_seq;
  logic              resp_toggle;
  logic              resp_seq;
  logic              resp_err;
  logic [31:0]       resp_rdata;

  // RESETS
  cjm_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  cjm_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // SNAPSHOT STROBE PORT REGISTER
  always_ff @(posedge clk_core) begin
    snap_strobe_q <= snap_strobe;
  end

  // Accepted strobe, one cycle after the toggle moves
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      snap_toggle_seen <= 1'b0;
    end else begin
      snap_toggle_seen <= snap_toggle;
    end
  end

  assign snap_accepted = snap_toggle ^ snap_toggle_seen;

  // LANE FRONT ENDS
  lane_frontend u_lane0 (
    .rclk        (rclk0),
    .rst_lane_n  (rst_lane0_n),
    .scan_mode   (scan_mode),
    .code        (lane0_code),
    .freq        (lane0_freq),
    .votes       (lane0_votes),
    .lock        (lane0_lock),
    .valid       (lane0_valid),
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .snap_toggle (snap_toggle),
    .pop_valid   (pop_valid[0]),
    .pop_word    (pop_word[0]),
    .stalled     (stalled[0])
  );

  lane_frontend u_lane1 (
    .rclk        (rclk1),
    .rst_lane_n  (rst_lane1_n),
    .scan_mode   (scan_mode),
    .code        (lane1_code),
    .freq        (lane1_freq),
    .votes       (lane1_votes),
    .lock        (lane1_lock),
    .valid       (lane1_valid),
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .snap_toggle (snap_toggle),
    .pop_valid   (pop_valid[1]),
    .pop_word    (pop_word[1]),
    .stalled     (stalled[1])
  );

  lane_frontend u_lane2 (
    .rclk        (rclk2),
    .rst_lane_n  (rst_lane2_n),
    .scan_mode   (scan_mode),
    .code        (lane2_code),
    .freq        (lane2_freq),
    .votes       (lane2_votes),
    .lock        (lane2_lock),
    .valid       (lane2_valid),
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .snap_toggle (snap_toggle),
    .pop_valid   (pop_valid[2]),
    .pop_word    (pop_word[2]),
    .stalled     (stalled[2])
  );

  lane_frontend u_lane3 (
    .rclk        (rclk3),
    .rst_lane_n  (rst_lane3_n),
    .scan_mode   (scan_mode),
    .code        (lane3_code),
    .freq        (lane3_freq),
    .votes       (lane3_votes),
    .lock        (lane3_lock),
    .valid       (lane3_valid),
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .snap_toggle (snap_toggle),
    .pop_valid   (pop_valid[3]),
    .pop_word    (pop_word[3]),
    .stalled     (stalled[3])
  );

  // DESKEW AND TIE
  deskew_tie u_deskew (
    .clk           (clk_core),
    .rst           (core_rst),
    .pop_valid     (pop_valid),
    .pop_word      (pop_word),
    .stalled       (stalled),
    .strobe        (snap_accepted),
    .lane_en       (lane_en),
    .freq_shift    (freq_shift),
    .vote_gain     (vote_gain),
    .cm_thresh     (cm_thresh),
    .sample_valid  (sample_valid),
    .sample_tie    (sample_tie),
    .sample_origin (sample_origin),
    .cm_valid      (cm_valid),
    .cm_tie        (cm_tie),
    .fault_set     (fault_set),
    .lane_status   (lane_status)
  );

  // HISTOGRAMS
  // Engines 0 to 3 bin their lane's samples, engine 4 the common mode.
  assign hist_sample_valid = {cm_valid, sample_valid};
  assign hist_sample_tie = {cm_tie, sample_tie};

  hist_engine u_hist0 (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .enable       (hist_en[0]),
    .sample_valid (hist_sample_valid[0]),
    .sample_tie   (hist_sample_tie[0]),
    .hist_offset  (hist_offset),
    .hist_shift   (hist_shift),
    .clear        (hist_clear[0]),
    .req_valid    (hist_req_valid[0]),
    .req_bin      (hist_req_bin),
    .req_clear    (hist_req_clear),
    .req_ready    (hist_req_ready[0]),
    .resp_valid   (hist_resp_valid[0]),
    .resp_data    (hist_resp_data[0]),
    .under_count  (hist_under[0]),
    .over_count   (hist_over[0])
  );

  hist_engine u_hist1 (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .enable       (hist_en[1]),
    .sample_valid (hist_sample_valid[1]),
    .sample_tie   (hist_sample_tie[1]),
    .hist_offset  (hist_offset),
    .hist_shift   (hist_shift),
    .clear        (hist_clear[1]),
    .req_valid    (hist_req_valid[1]),
    .req_bin      (hist_req_bin),
    .req_clear    (hist_req_clear),
    .req_ready    (hist_req_ready[1]),
    .resp_valid   (hist_resp_valid[1]),
    .resp_data    (hist_resp_data[1]),
    .under_count  (hist_under[1]),
    .over_count   (hist_over[1])
  );

  hist_engine u_hist2 (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .enable       (hist_en[2]),
    .sample_valid (hist_sample_valid[2]),
    .sample_tie   (hist_sample_tie[2]),
    .hist_offset  (hist_offset),
    .hist_shift   (hist_shift),
    .clear        (hist_clear[2]),
    .req_valid    (hist_req_valid[2]),
    .req_bin      (hist_req_bin),
    .req_clear    (hist_req_clear),
    .req_ready    (hist_req_ready[2]),
    .resp_valid   (hist_resp_valid[2]),
    .resp_data    (hist_resp_data[2]),
    .under_count  (hist_under[2]),
    .over_count   (hist_over[2])
  );

  hist_engine u_hist3 (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .enable       (hist_en[3]),
    .sample_valid (hist_sample_valid[3]),
    .sample_tie   (hist_sample_tie[3]),
    .hist_offset  (hist_offset),
    .hist_shift   (hist_shift),
    .clear        (hist_clear[3]),
    .req_valid    (hist_req_valid[3]),
    .req_bin      (hist_req_bin),
    .req_clear    (hist_req_clear),
    .req_ready    (hist_req_ready[3]),
    .resp_valid   (hist_resp_valid[3]),
    .resp_data    (hist_resp_data[3]),
    .under_count  (hist_under[3]),
    .over_count   (hist_over[3])
  );

  hist_engine u_hist4 (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .enable       (hist_en[4]),
    .sample_valid (hist_sample_valid[4]),
    .sample_tie   (hist_sample_tie[4]),
    .hist_offset  (hist_offset),
    .hist_shift   (hist_shift),
    .clear        (hist_clear[4]),
    .req_valid    (hist_req_valid[4]),
    .req_bin      (hist_req_bin),
    .req_clear    (hist_req_clear),
    .req_ready    (hist_req_ready[4]),
    .resp_valid   (hist_resp_valid[4]),
    .resp_data    (hist_resp_data[4]),
    .under_count  (hist_under[4]),
    .over_count   (hist_over[4])
  );

  // CAPTURE BUFFERS
  // Only the lane latched at START sees the transform as busy, so the other lanes can go on capturing.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      cap_fft_busy[n] = fft_busy & (fft_lane == 2'(n));
      cap_fft_rd_en[n] = fft_cap_rd_en & (fft_lane == 2'(n));
    end
  end

  assign fft_cap_rd_data = cap_rd_data[fft_lane];

  capture_buf u_capture0 (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid[0]),
    .sample_tie    (sample_tie[0]),
    .sample_origin (sample_origin[0]),
    .arm           (cap_arm[0]),
    .start_on_tag  (cap_start_on_tag),
    .decim         (cap_decim),
    .busy          (cap_busy[0]),
    .done          (cap_done[0]),
    .fft_busy      (cap_fft_busy[0]),
    .fft_rd_en     (cap_fft_rd_en[0]),
    .fft_rd_addr   (fft_cap_rd_addr),
    .rd_data       (cap_rd_data[0]),
    .csr_rd_en     (cap_csr_rd_en[0]),
    .csr_wr_en     (cap_csr_wr_en[0]),
    .csr_sample    (cap_csr_sample),
    .csr_wdata     (cap_csr_wdata),
    .csr_rvalid    (cap_csr_rvalid[0]),
    .csr_rdata     (cap_csr_rdata[0])
  );

  capture_buf u_capture1 (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid[1]),
    .sample_tie    (sample_tie[1]),
    .sample_origin (sample_origin[1]),
    .arm           (cap_arm[1]),
    .start_on_tag  (cap_start_on_tag),
    .decim         (cap_decim),
    .busy          (cap_busy[1]),
    .done          (cap_done[1]),
    .fft_busy      (cap_fft_busy[1]),
    .fft_rd_en     (cap_fft_rd_en[1]),
    .fft_rd_addr   (fft_cap_rd_addr),
    .rd_data       (cap_rd_data[1]),
    .csr_rd_en     (cap_csr_rd_en[1]),
    .csr_wr_en     (cap_csr_wr_en[1]),
    .csr_sample    (cap_csr_sample),
    .csr_wdata     (cap_csr_wdata),
    .csr_rvalid    (cap_csr_rvalid[1]),
    .csr_rdata     (cap_csr_rdata[1])
  );

  capture_buf u_capture2 (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid[2]),
    .sample_tie    (sample_tie[2]),
    .sample_origin (sample_origin[2]),
    .arm           (cap_arm[2]),
    .start_on_tag  (cap_start_on_tag),
    .decim         (cap_decim),
    .busy          (cap_busy[2]),
    .done          (cap_done[2]),
    .fft_busy      (cap_fft_busy[2]),
    .fft_rd_en     (cap_fft_rd_en[2]),
    .fft_rd_addr   (fft_cap_rd_addr),
    .rd_data       (cap_rd_data[2]),
    .csr_rd_en     (cap_csr_rd_en[2]),
    .csr_wr_en     (cap_csr_wr_en[2]),
    .csr_sample    (cap_csr_sample),
    .csr_wdata     (cap_csr_wdata),
    .csr_rvalid    (cap_csr_rvalid[2]),
    .csr_rdata     (cap_csr_rdata[2])
  );

  capture_buf u_capture3 (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid[3]),
    .sample_tie    (sample_tie[3]),
    .sample_origin (sample_origin[3]),
    .arm           (cap_arm[3]),
    .start_on_tag  (cap_start_on_tag),
    .decim         (cap_decim),
    .busy          (cap_busy[3]),
    .done          (cap_done[3]),
    .fft_busy      (cap_fft_busy[3]),
    .fft_rd_en     (cap_fft_rd_en[3]),
    .fft_rd_addr   (fft_cap_rd_addr),
    .rd_data       (cap_rd_data[3]),
    .csr_rd_en     (cap_csr_rd_en[3]),
    .csr_wr_en     (cap_csr_wr_en[3]),
    .csr_sample    (cap_csr_sample),
    .csr_wdata     (cap_csr_wdata),
    .csr_rvalid    (cap_csr_rvalid[3]),
    .csr_rdata     (cap_csr_rdata[3])
  );

  // FFT
  fft_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .start       (fft_start),
    .busy        (fft_busy),
    .done        (fft_done),
    .exponent    (fft_exponent),
    .cycles      (fft_cycles),
    .cap_rd_en   (fft_cap_rd_en),
    .cap_rd_addr (fft_cap_rd_addr),
    .cap_rd_data (fft_cap_rd_data),
    .tbl_en      (tbl_en),
    .tbl_we      (tbl_we),
    .tbl_sel     (tbl_sel),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rvalid  (tbl_rvalid),
    .tbl_rdata   (tbl_rdata),
    .spec_en     (spec_en),
    .spec_bin    (spec_bin),
    .spec_rvalid (spec_rvalid),
    .spec_rdata  (spec_rdata),
    .peak_valid  (peak_valid),
    .peak_bin    (peak_bin),
    .peak_mag    (peak_mag)
  );

  // CONTROL PORT
  axil_slave u_axil (
    .clk_cfg       (clk_cfg),
    .cfg_rst       (cfg_rst),
    .core_rst      (core_rst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_toggle    (req_toggle),
    .req_seq       (req_seq),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .taken_seq     (taken_seq),
    .resp_toggle   (resp_toggle),
    .resp_seq      (resp_seq),
    .resp_err      (resp_err),
    .resp_rdata    (resp_rdata)
  );

  csr_block u_csr (
    .clk              (clk_core),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .req_toggle       (req_toggle),
    .req_seq          (req_seq),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .taken_seq        (taken_seq),
    .resp_toggle      (resp_toggle),
    .resp_seq         (resp_seq),
    .resp_err         (resp_err),
    .resp_rdata       (resp_rdata),
    .snap_strobe_q    (snap_strobe_q),
    .snap_toggle      (snap_toggle),
    .alarm            (alarm),
    .lane_en          (lane_en),
    .freq_shift       (freq_shift),
    .vote_gain        (vote_gain),
    .cm_thresh        (cm_thresh),
    .fault_set        (fault_set),
    .lane_status      (lane_status),
    .hist_en          (hist_en),
    .hist_offset      (hist_offset),
    .hist_shift       (hist_shift),
    .hist_clear       (hist_clear),
    .hist_req_valid   (hist_req_valid),
    .hist_req_bin     (hist_req_bin),
    .hist_req_clear   (hist_req_clear),
    .hist_req_ready   (hist_req_ready),
    .hist_resp_valid  (hist_resp_valid),
    .hist_resp_data   (hist_resp_data),
    .hist_under       (hist_under),
    .hist_over        (hist_over),
    .cap_arm          (cap_arm),
    .cap_start_on_tag (cap_start_on_tag),
    .cap_decim        (cap_decim),
    .cap_busy         (cap_busy),
    .cap_done         (cap_done),
    .cap_rd_en        (cap_csr_rd_en),
    .cap_wr_en        (cap_csr_wr_en),
    .cap_sample       (cap_csr_sample),
    .cap_wdata        (cap_csr_wdata),
    .cap_rvalid       (cap_csr_rvalid),
    .cap_rdata        (cap_csr_rdata),
    .fft_start        (fft_start),
    .fft_lane         (fft_lane),
    .fft_busy         (fft_busy),
    .fft_done         (fft_done),
    .fft_exponent     (fft_exponent),
    .fft_cycles       (fft_cycles),
    .tbl_en           (tbl_en),
    .tbl_we           (tbl_we),
    .tbl_sel          (tbl_sel),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rvalid       (tbl_rvalid),
    .tbl_rdata        (tbl_rdata),
    .spec_en          (spec_en),
    .spec_bin         (spec_bin),
    .spec_rvalid      (spec_rvalid),
    .spec_rdata       (spec_rdata),
    .peak_valid       (peak_valid),
    .peak_bin         (peak_bin),
    .peak_mag         (peak_mag)
  );

  // SCAN
  assign scan_out = '0;

endmodule
