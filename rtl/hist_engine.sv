// Histogram of one TIE stream in 512 saturating counters with a four-stage read-modify-write pipeline.
module hist_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        sample_valid,
  input  logic [15:0] sample_tie,
  input  logic [15:0] hist_offset,
  input  logic [2:0]  hist_shift,
  input  logic        clear,
  input  logic        req_valid,
  input  logic [8:0]  req_bin,
  input  logic        req_clear,
  output logic        req_ready,
  output logic        resp_valid,
  output logic [31:0] resp_data,
  output logic [31:0] under_count,
  output logic [31:0] over_count
);

  // PIPELINE STATE
  logic               engine_clk;
  logic               e0_valid;
  logic [15:0]        e0_tie;
  logic               e1_valid;
  logic               e1_op;           // control-port operation, not a sample
  logic               e1_op_clear;
  logic               e1_under;
  logic               e1_over;
  logic [8:0]         e1_bin;
  logic               e2_valid;
  logic               e2_op;
  logic               e2_under;
  logic               e2_over;
  logic [8:0]         e2_bin;
  logic               e2_take_count;
  logic               e2_take_write;
  logic               e2_take_ram0;
  logic               e2_take_ram1;
  logic [1:0]         e2_increment;    // per half: write the incremented count
  logic [1:0]         e2_keep;         // per half: write the count back unchanged
  logic               e3_valid;
  logic               e3_stale;
  logic [7:0]         e3_word;
  logic [63:0]        count_word;      // count register
  logic [63:0]        write_word;      // write register
  logic [255:0]       cleared;
  logic [63:0]        ram0_rdata;
  logic [63:0]        ram1_rdata;

  // CLOCK GATE
  logic gate_enable;

  assign gate_enable = rst | enable | clear | req_valid | e0_valid | e1_valid | e2_valid | e3_valid;

  cjm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // E0 SAMPLE REGISTER
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= sample_valid & enable;
    end
  end

  always_ff @(posedge engine_clk) begin
    e0_tie <= sample_tie;
  end

  // Bin compute
  logic signed [16:0] offset_tie;
  logic signed [16:0] scaled_tie;
  logic               bin_under;
  logic               bin_over;
  logic [8:0]         range_bin;
  logic [8:0]         sample_bin;

  assign offset_tie = $signed({e0_tie[15], e0_tie}) - $signed({hist_offset[15], hist_offset});
  assign scaled_tie = offset_tie >>> hist_shift;
  assign bin_under = scaled_tie < -17'sd256;
  assign bin_over = scaled_tie > 17'sd255;
  assign range_bin = {~scaled_tie[8], scaled_tie[7:0]};

  always_comb begin
    if (bin_under) begin
      sample_bin = 9'd0;
    end else if (bin_over) begin
      sample_bin = 9'd511;
    end else begin
      sample_bin = range_bin;
    end
  end

  // Operations take E1 only in a cycle with no sample in E0
  assign req_ready = req_valid & ~e0_valid & ~rst;

  // E1 BIN REGISTER
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid | req_ready;
    end
  end

  always_ff @(posedge engine_clk) begin
    e1_op <= req_ready;
    e1_op_clear <= req_clear;
    e1_under <= e0_valid & bin_under;
    e1_over <= e0_valid & bin_over;
    if (e0_valid) begin
      e1_bin <= sample_bin;
    end else begin
      e1_bin <= req_bin;
    end
  end

  // Forward selects for E2
  // A clear in this cycle makes both forwarding sources stale and the word read as zero.
  logic [7:0] e1_word;
  logic       match_count;
  logic       match_write;
  logic       word_cleared;

  assign e1_word = e1_bin[8:1];
  assign match_count = e2_valid & (e2_bin[8:1] == e1_word) & ~clear;
  assign match_write = e3_valid & ~e3_stale & (e3_word == e1_word) & ~clear;
  assign word_cleared = clear | cleared[e1_word];

  // A macro is read only when its word will be used
  logic ram0_read;
  logic ram1_read;

  assign ram0_read = e1_valid & ~match_count & ~match_write & ~word_cleared & ~e1_bin[8];
  assign ram1_read = e1_valid & ~match_count & ~match_write & ~word_cleared & e1_bin[8];

  // E2 READ DATA STAGE
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    e2_op <= e1_op;
    e2_under <= e1_under;
    e2_over <= e1_over;
    e2_bin <= e1_bin;
    e2_take_count <= match_count;
    e2_take_write <= ~match_count & match_write;
    e2_take_ram0 <= ram0_read;
    e2_take_ram1 <= ram1_read;
    e2_increment[0] <= ~e1_op & ~e1_bin[0];
    e2_increment[1] <= ~e1_op & e1_bin[0];
    e2_keep[0] <= e1_bin[0] | (e1_op & ~e1_op_clear);
    e2_keep[1] <= ~e1_bin[0] | (e1_op & ~e1_op_clear);
  end

  // Word select
  // The selects are one-hot or all zero, and all zero is a cleared word.
  logic [63:0] current_word;
  logic [31:0] current_count;
  logic [31:0] incremented_count;
  logic [63:0] updated_word;

  assign current_word = ({64{e2_take_ram0}} & ram0_rdata) |
                        ({64{e2_take_ram1}} & ram1_rdata) |
                        ({64{e2_take_count}} & count_word) |
                        ({64{e2_take_write}} & write_word);

  assign current_count = e2_bin[0] ? current_word[63:32] : current_word[31:0];

  // Saturating increment
  always_comb begin
    if (&current_count) begin
      incremented_count = current_count;
    end else begin
      incremented_count = current_count + 32'd1;
    end
  end

  // Half update
  // The other half and a read pass unchanged, and read-and-clear writes its half zero.
  assign updated_word[31:0] = ({32{e2_increment[0]}} & incremented_count) | ({32{e2_keep[0]}} & current_word[31:0]);
  assign updated_word[63:32] = ({32{e2_increment[1]}} & incremented_count) | ({32{e2_keep[1]}} & current_word[63:32]);

  // E3 COUNT REGISTER
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    e3_stale <= clear;
    e3_word <= e2_bin[8:1];
    count_word <= updated_word;
    write_word <= count_word;
  end

  // Cleared flags
  // Reset sets every flag as a clear does, so the counters read zero after reset.
  logic [255:0] written_word;

  always_comb begin
    written_word = '0;
    written_word[e3_word] = e3_valid & ~e3_stale;
  end

  always_ff @(posedge engine_clk) begin
    if (rst | clear) begin
      cleared <= '1;
    end else begin
      cleared <= cleared & ~written_word;
    end
  end

  // RESPONSE
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= e2_valid & e2_op;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (e2_valid & e2_op) begin
      resp_data <= current_count;
    end
  end

  // UNDERFLOW AND OVERFLOW COUNTERS
  // They count at the end of E2, so a clear drops exactly the samples that the histogram drops.
  always_ff @(posedge engine_clk) begin
    if (rst | clear) begin
      under_count <= 32'd0;
    end else if (e2_valid & e2_under & ~&under_count) begin
      under_count <= under_count + 32'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst | clear) begin
      over_count <= 32'd0;
    end else if (e2_valid & e2_over & ~&over_count) begin
      over_count <= over_count + 32'd1;
    end
  end

  // COUNTER MACROS
  // Bins 0 to 255 are in macro 0 and bins 256 to 511 in macro 1, two bins per word.
  logic ram0_write;
  logic ram1_write;

  assign ram0_write = e3_valid & ~e3_word[7];
  assign ram1_write = e3_valid & e3_word[7];

  cjm_rf_128x64 u_ram0 (
    .wclk  (engine_clk),
    .we    (ram0_write),
    .waddr (e3_word[6:0]),
    .wdata (count_word),
    .wmask ({64{1'b1}}),
    .rclk  (engine_clk),
    .re    (ram0_read),
    .raddr (e1_bin[7:1]),
    .rdata (ram0_rdata)
  );

  cjm_rf_128x64 u_ram1 (
    .wclk  (engine_clk),
    .we    (ram1_write),
    .waddr (e3_word[6:0]),
    .wdata (count_word),
    .wmask ({64{1'b1}}),
    .rclk  (engine_clk),
    .re    (ram1_read),
    .raddr (e1_bin[7:1]),
    .rdata (ram1_rdata)
  );

  // ASSERTIONS
  // The history registers below feed only the assertions and are removed in synthesis.
  logic       check1_valid;
  logic       check2_valid;
  logic       check3_valid;
  logic [7:0] check1_word;
  logic [7:0] check2_word;
  logic [7:0] check3_word;

  always @(posedge engine_clk) begin
    check1_valid <= e0_valid & ~rst;
    check2_valid <= check1_valid & ~rst;
    check3_valid <= check2_valid & ~rst;
    check1_word <= sample_bin[8:1];
    check2_word <= check1_word;
    check3_word <= check2_word;
  end

  // One-cycle update of a same-word sample
  always @(posedge engine_clk) begin
    if (!rst && e2_valid && e3_valid && !e3_stale && e2_bin[8:1] == e3_word) begin
      assert (e2_take_count && current_word == count_word)
        else $error("same-word update did not take the count register");
    end
  end

  // Write-back four cycles after E0
  always @(posedge engine_clk) begin
    if (!rst && check3_valid) begin
      assert ((check3_word[7] ? ram1_write : ram0_write) && e3_word == check3_word)
        else $error("sample not written back four cycles after E0");
    end
  end

endmodule
