// Capture of 1,024 decimated TIE samples of one lane into a 256 x 64 SRAM.
module capture_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [15:0] sample_tie,
  input  logic        sample_origin,
  input  logic        arm,
  input  logic        start_on_tag,
  input  logic [1:0]  decim,
  output logic        busy,
  output logic        done,
  input  logic        fft_busy,
  input  logic        fft_rd_en,
  input  logic [7:0]  fft_rd_addr,
  output logic [63:0] rd_data,
  input  logic        csr_rd_en,
  input  logic        csr_wr_en,
  input  logic [9:0]  csr_sample,
  input  logic [15:0] csr_wdata,
  output logic        csr_rvalid,
  output logic [15:0] csr_rdata
);

  // CAPTURE STATE
  logic        capture_clk;
  logic        started;          // first sample kept
  logic        tag_start;        // START_ON_TAG latched at arm
  logic [1:0]  decim_mode;       // DECIM latched at arm
  logic [3:0]  phase;            // samples since the last kept one
  logic [9:0]  sample_count;
  logic [47:0] assembly;         // kept samples 4j to 4j+2 of the word being captured
  logic [47:0] staging;          // control-port samples 4j to 4j+2 of the word being written
  logic [1:0]  csr_slot;

  // CLOCK GATE
  logic gate_enable;

  assign gate_enable = rst | arm | busy | fft_rd_en | csr_rd_en | csr_wr_en | csr_rvalid;

  cjm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Sample selection
  // Phase counts modulo 1, 4 or 16 from the first kept sample, and DECIM 3 acts as 2.
  logic       candidate;
  logic       keep;
  logic [3:0] phase_mask;

  assign candidate = busy & sample_valid & (started | ~tag_start | sample_origin);
  assign keep = candidate & (phase == 4'd0);
  assign phase_mask = {decim_mode[1], decim_mode[1], |decim_mode, |decim_mode};

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (keep & (&sample_count)) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (arm) begin
      started <= 1'b0;
      tag_start <= start_on_tag;
      decim_mode <= decim;
      phase <= 4'd0;
      sample_count <= 10'd0;
    end else if (candidate) begin
      started <= 1'b1;
      phase <= (phase + 4'd1) & phase_mask;
      if (keep) begin
        sample_count <= sample_count + 10'd1;
      end
    end
  end

  // PACKING
  // Kept samples fill the assembly register and control-port writes the staging register,
  // so neither overwrites the other's samples. The fourth sample of a word goes straight
  // to the macro with the three held ones.
  logic        capture_write;
  logic        csr_word_write;
  logic        word_write;
  logic [63:0] word_data;

  assign capture_write = keep & (sample_count[1:0] == 2'd3);
  assign csr_word_write = ~busy & csr_wr_en & (csr_sample[1:0] == 2'd3);
  assign word_write = capture_write | csr_word_write;
  assign word_data = busy ? {sample_tie, assembly} : {csr_wdata, staging};

  always_ff @(posedge capture_clk) begin
    if (keep & (sample_count[1:0] == 2'd0)) begin
      assembly[15:0] <= sample_tie;
    end
    if (keep & (sample_count[1:0] == 2'd1)) begin
      assembly[31:16] <= sample_tie;
    end
    if (keep & (sample_count[1:0] == 2'd2)) begin
      assembly[47:32] <= sample_tie;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (~busy & csr_wr_en & (csr_sample[1:0] == 2'd0)) begin
      staging[15:0] <= csr_wdata;
    end
    if (~busy & csr_wr_en & (csr_sample[1:0] == 2'd1)) begin
      staging[31:16] <= csr_wdata;
    end
    if (~busy & csr_wr_en & (csr_sample[1:0] == 2'd2)) begin
      staging[47:32] <= csr_wdata;
    end
  end

  // SAMPLE MACRO
  logic       ram_enable;
  logic [7:0] ram_addr;

  assign ram_enable = fft_rd_en | csr_rd_en | word_write;

  assign ram_addr = fft_busy ? fft_rd_addr : busy ? sample_count[9:2] : csr_sample[9:2];

  cjm_ram_256x64 u_ram (
    .clk   (capture_clk),
    .ce    (ram_enable),
    .we    (word_write),
    .addr  (ram_addr),
    .wdata (word_data),
    .rdata (rd_data)
  );

  // CONTROL-PORT READ
  always_ff @(posedge capture_clk) begin
    if (rst) begin
      csr_rvalid <= 1'b0;
    end else begin
      csr_rvalid <= csr_rd_en;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (csr_rd_en) begin
      csr_slot <= csr_sample[1:0];
    end
  end

  assign csr_rdata = rd_data[16 * csr_slot +: 16];

endmodule
