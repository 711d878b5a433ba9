// Windowed 1,024-point radix-2 transform with block floating point, magnitudes and a peak list.
module fft_engine #(
  parameter int BUTTERFLIES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [4:0]       exponent,
  output logic [15:0]      cycles,
  output logic             cap_rd_en,
  output logic [7:0]       cap_rd_addr,
  input  logic [63:0]      cap_rd_data,
  input  logic             tbl_en,
  input  logic             tbl_we,
  input  logic             tbl_sel,
  input  logic [7:0]       tbl_addr,
  input  logic [31:0]      tbl_wdata,
  output logic             tbl_rvalid,
  output logic [31:0]      tbl_rdata,
  input  logic             spec_en,
  input  logic [9:0]       spec_bin,
  output logic             spec_rvalid,
  output logic [31:0]      spec_rdata,
  output logic [7:0]       peak_valid,
  output logic [7:0][8:0]  peak_bin,
  output logic [7:0][31:0] peak_mag
);

  // PARAMETER CHECK
  if (BUTTERFLIES != 2) begin : g_unsupported
    $error("fft_engine is built with BUTTERFLIES = 2 only");
  end

  // Last count of each phase. The load issues 256 window reads, 256 capture reads two
  // cycles behind them and 256 store writes from count 10; a stage issues 256 reads and
  // writes each result six cycles later; stage 9 adds two cycles for the peak list.
  localparam logic [8:0] LOAD_LAST = 9'd264;
  localparam logic [8:0] STAGE_LAST = 9'd261;
  localparam logic [8:0] FINAL_LAST = 9'd263;

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic read_pending;
  logic read_valid;

  assign gate_enable = rst | start | busy | tbl_en | spec_en | read_pending | read_valid;

  cjm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCER
  logic       launch;
  logic       loading;
  logic [3:0] stage;
  logic [8:0] count;
  logic       final_stage;

  assign launch = start & ~busy;
  assign final_stage = stage == 4'd9;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      loading <= 1'b0;
      stage <= '0;
      count <= '0;
      cycles <= '0;
    end else if (launch) begin
      busy <= 1'b1;
      done <= 1'b0;
      loading <= 1'b1;
      stage <= '0;
      count <= '0;
      cycles <= 16'd1;
    end else if (busy) begin
      cycles <= cycles + 16'd1;
      count <= count + 9'd1;
      if (loading && count == LOAD_LAST) begin
        loading <= 1'b0;
        count <= '0;
      end else if (!loading && !final_stage && count == STAGE_LAST) begin
        stage <= stage + 4'd1;
        count <= '0;
      end else if (!loading && final_stage && count == FINAL_LAST) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // LOAD ISSUE
  // Window words 2j, 2j+1, 254-2j, 255-2j are read at counts 4j..4j+3 and capture words
  // j, 255-j, j+128, 127-j two counts later, so the pairs that share window words are
  // neighbours. Store writes follow at counts 4j+10..4j+13.
  logic       window_issue;
  logic       capture_issue;
  logic       load_write_issue;
  logic [7:0] capture_index;
  logic [7:0] window_address;
  logic [7:0] capture_address;
  logic [5:0] write_group;
  logic [1:0] write_step;
  logic [7:0] load_address;
  logic       load_swap;

  assign window_issue = busy & loading & ~count[8];
  assign capture_issue = busy & loading & (count >= 9'd2) & (count <= 9'd257);
  assign load_write_issue = busy & loading & (count >= 9'd9);
  assign capture_index = count[7:0] - 8'd2;

  assign window_address = {count[1], count[7:2] ^ {6{count[1]}}, count[0]};
  assign capture_address = {capture_index[1] ^ capture_index[0], capture_index[0], capture_index[7:2] ^ {6{capture_index[0]}}};

  assign write_group = 6'((count - 9'd9) >> 2);
  assign write_step = 2'(count - 9'd9);
  assign load_address = {write_step[1], write_group ^ {6{write_step[1]}}, write_step[0]};
  assign load_swap = ^{write_group, write_step};

  // STAGE ISSUE
  // Word w1 is the count with a zero inserted at bit 8 - s, and w2 sets that bit. Both have
  // the parity of the count, so bank 0 takes w1 when the count has even parity. Only word
  // bits 8:1 are needed, as the address.
  logic       store_issue;
  logic       first_read;
  logic [7:0] position;
  logic [7:0] first_address;
  logic [7:0] second_address;
  logic [6:0] reversed;
  logic       issue_swap;
  logic [7:0] twiddle_address;

  assign store_issue = busy & ~loading & ~count[8];
  assign first_read = count == 9'd0;

  // Address bit b is word bit b+1. Below bit 8-s it is count bit b+1, at bit 8-s it is 0
  // for w1 and 1 for w2, above it count bit b.
  always_comb begin
    for (int b = 0; b < 7; b++) begin
      reversed[b] = count[6 - b];
    end
    for (int b = 0; b < 8; b++) begin
      position[b] = 4'(b) + 4'd1 >= 4'd8 - stage;
    end
    for (int b = 0; b < 8; b++) begin
      if (!position[b]) begin
        first_address[b] = count[b + 1];
        second_address[b] = count[b + 1];
      end else if (4'(b) + 4'd1 == 4'd8 - stage) begin
        first_address[b] = 1'b0;
        second_address[b] = 1'b1;
      end else begin
        first_address[b] = count[b];
        second_address[b] = count[b];
      end
    end
    if (final_stage) begin
      first_address = {1'b0, reversed};
      second_address = {1'b1, reversed};
    end
  end

  assign issue_swap = ^count[7:0];
  assign twiddle_address = count[7:0] << stage;

  // READ REGISTERS
  logic       read_store;
  logic       read_first;
  logic [1:0][7:0] read_address;
  logic       read_swap;
  logic       read_window;
  logic       read_twiddle;
  logic [7:0] table_address;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_store <= 1'b0;
      read_window <= 1'b0;
      read_twiddle <= 1'b0;
      cap_rd_en <= 1'b0;
    end else begin
      read_store <= store_issue;
      read_window <= window_issue;
      read_twiddle <= store_issue & ~final_stage;
      cap_rd_en <= capture_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_first <= first_read;
    read_swap <= issue_swap;
    read_address[0] <= issue_swap ? second_address : first_address;
    read_address[1] <= issue_swap ? first_address : second_address;
    table_address <= loading ? window_address : twiddle_address;
    cap_rd_addr <= capture_address;
  end

  // WRITE TOKEN PIPELINE
  // One token per read, from the read register (P0) to the high half of the final add (P4).
  logic       token_valid [5];
  logic [4:0][1:0][7:0] token_address;
  logic       token_swap [5];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int t = 0; t < 5; t++) begin
        token_valid[t] <= 1'b0;
      end
    end else begin
      token_valid[0] <= read_store;
      for (int t = 1; t < 5; t++) begin
        token_valid[t] <= token_valid[t - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    token_address[0] <= read_address;
    token_swap[0] <= read_swap;
    for (int t = 1; t < 5; t++) begin
      token_address[t] <= token_address[t - 1];
      token_swap[t] <= token_swap[t - 1];
    end
  end

  // WRITE REGISTERS
  logic       write_valid;
  logic       write_load;
  logic       write_final;
  logic       write_pair;
  logic [1:0] write_sub;
  logic [1:0][7:0] write_address;
  logic       write_swap;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load_write_issue | token_valid[4];
    end
  end

  always_ff @(posedge gated_clk) begin
    write_load <= load_write_issue;
    write_final <= final_stage & token_valid[4];
    write_pair <= ~loading & ~stage[0];
    write_sub <= write_step;
    if (loading) begin
      write_address[0] <= load_address;
      write_address[1] <= load_address;
      write_swap <= load_swap;
    end else begin
      write_address <= token_address[4];
      write_swap <= token_swap[4];
    end
  end

  // STORE AND TABLES
  logic        store_read [4];
  logic        store_write [4];
  logic        store_port [4];
  logic        store_ce [4];
  logic [7:0]  store_address [4];
  logic [63:0] store_rdata [4];
  logic [1:0][63:0] bank_wdata;
  logic [7:0]  spectrum_address;
  logic        spectrum_bank;

  // Bin k sits at index bitrev10(k) of the stage-9 layout: word bitrev10(k) >> 1, half k[9].
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      spectrum_address[b] = spec_bin[7 - b];
    end
  end

  assign spectrum_bank = ^spec_bin[8:0];

  for (genvar m = 0; m < 4; m++) begin : g_store
    localparam logic PAIR = 1'(m / 2);
    localparam logic BANK = 1'(m % 2);

    assign store_read[m] = read_store & (stage[0] == PAIR);
    assign store_write[m] = write_valid & (write_pair == PAIR);
    assign store_port[m] = spec_en & ~busy & ~PAIR & (spectrum_bank == BANK);
    assign store_ce[m] = store_read[m] | store_write[m] | store_port[m];

    always_comb begin
      if (store_write[m]) begin
        store_address[m] = write_address[BANK];
      end else if (busy) begin
        store_address[m] = read_address[BANK];
      end else begin
        store_address[m] = spectrum_address;
      end
    end

    cjm_ram_256x64 u_store (
      .clk   (gated_clk),
      .ce    (store_ce[m]),
      .we    (store_write[m]),
      .addr  (store_address[m]),
      .wdata (bank_wdata[BANK]),
      .rdata (store_rdata[m])
    );
  end

  logic        table_port [2];
  logic        table_ce [2];
  logic [31:0] table_rdata [2];

  assign table_port[0] = tbl_en & ~busy & ~tbl_sel;
  assign table_port[1] = tbl_en & ~busy & tbl_sel;
  assign table_ce[0] = read_window | table_port[0];
  assign table_ce[1] = read_twiddle | table_port[1];

  for (genvar t = 0; t < 2; t++) begin : g_table
    cjm_ram_256x32 u_table (
      .clk   (gated_clk),
      .ce    (table_ce[t]),
      .we    (table_port[t] & tbl_we),
      .addr  (busy ? table_address : tbl_addr),
      .wdata (tbl_wdata),
      .rdata (table_rdata[t])
    );
  end

  // WINDOW COEFFICIENTS
  // Four window words per group, kept until the last capture word of the group uses them.
  logic        coefficient_load;
  logic [31:0] coefficient [4];
  logic [63:0] coefficient_select;
  logic [63:0] coefficient_lanes;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      coefficient_load <= 1'b0;
    end else begin
      coefficient_load <= read_window;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (coefficient_load) begin
      coefficient[count[1:0] ^ 2'd2] <= table_rdata[0];
    end
  end

  // Capture word j takes w[4j+k] in lane k, 255-j the reverse, j+128 the mirror group
  // reversed and 127-j the mirror group in order.
  always_comb begin
    coefficient_select = count[1] ? {coefficient[3], coefficient[2]} : {coefficient[1], coefficient[0]};
    coefficient_lanes = coefficient_select;
    if (count[1] ^ count[0]) begin
      for (int k = 0; k < 4; k++) begin
        coefficient_lanes[16 * k +: 16] = coefficient_select[16 * (3 - k) +: 16];
      end
    end
  end

  // BUTTERFLIES
  // Butterfly b takes the word of bank b. The word w2 of a stage is in the bank of opposite
  // parity to the count, and its butterfly multiplies by -j. Macro outputs pass only
  // multiplexers and one carry-save step before a register, because synthesis does not see
  // their clock-to-output delay and would slow a longer path behind them.
  logic [1:0]  shift;
  logic [63:0] pair_rdata [2];
  logic [31:0] twiddle;
  logic [15:0] twiddle_cos;
  logic [15:0] twiddle_sin;
  logic [16:0] twiddle_diff;
  logic [16:0] twiddle_sum;
  logic [31:0] butterfly_x [2];
  logic [31:0] butterfly_product [2];
  logic [31:0] butterfly_windowed [2];
  logic [31:0] butterfly_difference [2];
  logic [31:0] butterfly_magnitude [2];

  assign pair_rdata[0] = stage[0] ? store_rdata[2] : store_rdata[0];
  assign pair_rdata[1] = stage[0] ? store_rdata[3] : store_rdata[1];

  always_ff @(posedge gated_clk) begin
    twiddle <= table_rdata[1];
  end

  assign twiddle_cos = twiddle[15:0];
  assign twiddle_sin = twiddle[31:16];

  fft_adder #(
    .WIDTH (17)
  ) u_twiddle_diff (
    .first    (17'($signed(twiddle_sin))),
    .second   (~17'($signed(twiddle_cos))),
    .carry_in (1'b1),
    .total    (twiddle_diff)
  );

  fft_adder #(
    .WIDTH (17)
  ) u_twiddle_sum (
    .first    (17'($signed(twiddle_cos))),
    .second   (17'($signed(twiddle_sin))),
    .carry_in (1'b0),
    .total    (twiddle_sum)
  );

  for (genvar b = 0; b < 2; b++) begin : g_butterfly
    fft_butterfly u_butterfly (
      .clk          (gated_clk),
      .load         (loading),
      .square       (final_stage),
      .shift        (shift),
      .word         (pair_rdata[b]),
      .rotate       (token_swap[0] ^ 1'(b)),
      .twiddle_cos  (twiddle_cos),
      .twiddle_diff (twiddle_diff),
      .twiddle_sum  (twiddle_sum),
      .samples      (cap_rd_data[32 * b +: 32]),
      .window       (coefficient_lanes[32 * b +: 32]),
      .x            (butterfly_x[b]),
      .product      (butterfly_product[b]),
      .windowed     (butterfly_windowed[b]),
      .difference   (butterfly_difference[b]),
      .magnitude    (butterfly_magnitude[b])
    );
  end

  // LOAD STAGING
  // Windowed words leave the butterflies eight counts after their capture read, in the
  // order j, 255-j, j+128, 127-j. Of j+128 only lanes 2 and 3 are kept, because lanes 0 and
  // 1 are written straight from the butterfly outputs.
  logic [63:0] windowed;
  logic [63:0] stage_first;
  logic [63:0] stage_mirror_high;
  logic [31:0] stage_upper;
  logic [63:0] stage_mirror_low;

  assign windowed = {butterfly_windowed[1], butterfly_windowed[0]};

  always_ff @(posedge gated_clk) begin
    if (loading) begin
      case (count[1:0])
        2'd0: stage_first <= windowed;
        2'd1: stage_mirror_high <= windowed;
        2'd2: stage_upper <= windowed[63:32];
        default: stage_mirror_low <= windowed;
      endcase
    end
  end

  // WRITE DATA
  // A stage writes the X word to the bank of w1 and the Y word to the bank of w2, each
  // with the w1 butterfly in the low half. Stage 9 writes each word back to its own bank.
  logic [63:0] load_low;
  logic [63:0] load_high;
  logic [1:0][63:0] load_word;

  always_comb begin
    load_low = write_sub[1] ? stage_mirror_low : stage_first;
    if (write_sub[1]) begin
      load_high = stage_mirror_high;
    end else if (write_sub[0]) begin
      load_high = {stage_upper, windowed[31:0]};
    end else begin
      load_high = windowed;
    end
    for (int w = 0; w < 2; w++) begin
      load_word[w] = {16'd0, load_high[32 * write_sub[0] + 16 * w +: 16], 16'd0, load_low[32 * write_sub[0] + 16 * w +: 16]};
    end
    if (write_load) begin
      bank_wdata[0] = write_swap ? load_word[1] : load_word[0];
      bank_wdata[1] = write_swap ? load_word[0] : load_word[1];
    end else if (write_final) begin
      bank_wdata[0] = {butterfly_difference[0], butterfly_x[0]};
      bank_wdata[1] = {butterfly_difference[1], butterfly_x[1]};
    end else if (write_swap) begin
      bank_wdata[0] = {butterfly_product[0], butterfly_product[1]};
      bank_wdata[1] = {butterfly_x[0], butterfly_x[1]};
    end else begin
      bank_wdata[0] = {butterfly_x[1], butterfly_x[0]};
      bank_wdata[1] = {butterfly_product[1], butterfly_product[0]};
    end
  end

  // BLOCK FLOATING POINT
  // Two flags record whether any output component exceeds 8192 or 16384 in magnitude:
  // the windowed samples as they leave the butterflies, then each stage's results. They
  // turn into the next stage's shift at its first read, after the last write landed.
  logic        windowed_valid;
  logic        stage_valid;
  logic        above_quarter;
  logic        above_half;
  logic [127:0] outputs;
  logic [15:0] component [8];
  logic [7:0]  component_quarter;
  logic [7:0]  component_half;
  logic [1:0]  next_shift;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      windowed_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      windowed_valid <= loading & (count >= 9'd7) & (count <= 9'd262);
      stage_valid <= token_valid[4];
    end
  end

  assign outputs = windowed_valid ? {windowed, 64'd0} : {butterfly_product[1], butterfly_x[1], butterfly_product[0], butterfly_x[0]};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      component[c] = outputs[16 * c +: 16];
      component_quarter[c] = ($signed(component[c]) > 16'sd8192) | ($signed(component[c]) < -16'sd8192);
      component_half[c] = ($signed(component[c]) > 16'sd16384) | ($signed(component[c]) < -16'sd16384);
    end
  end

  assign next_shift = above_half ? 2'd2 : (above_quarter ? 2'd1 : 2'd0);

  always_ff @(posedge gated_clk) begin
    if (rst || launch) begin
      above_quarter <= 1'b0;
      above_half <= 1'b0;
      shift <= '0;
      exponent <= '0;
    end else if (read_store && read_first) begin
      above_quarter <= 1'b0;
      above_half <= 1'b0;
      shift <= next_shift;
      exponent <= exponent + 5'(next_shift);
    end else if (windowed_valid || stage_valid) begin
      above_quarter <= above_quarter | (|component_quarter);
      above_half <= above_half | (|component_half);
    end
  end

  // PEAK LIST
  // Bin 2c comes from the butterfly on w1, in the bank of the count's parity. The tracker
  // has its own copy of the write swap, which is updated in stage 9 only.
  logic magnitude_swap;

  always_ff @(posedge gated_clk) begin
    if (final_stage) begin
      magnitude_swap <= token_swap[4];
    end
  end

  fft_peak_tracker u_peaks (
    .clk              (gated_clk),
    .clear            (rst | launch),
    .valid            (write_valid & write_final),
    .swap             (magnitude_swap),
    .magnitude_first  (butterfly_magnitude[0]),
    .magnitude_second (butterfly_magnitude[1]),
    .peak_valid       (peak_valid),
    .peak_bin         (peak_bin),
    .peak_mag         (peak_mag)
  );

  // CONTROL PORT READS
  logic        pending_spectrum;
  logic        pending_table;
  logic        pending_bank;
  logic        pending_half;
  logic        read_spectrum;
  logic [31:0] read_data;
  logic [63:0] spectrum_word;

  assign read_pending = pending_spectrum | pending_table;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending_spectrum <= 1'b0;
      pending_table <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      pending_spectrum <= spec_en & ~busy;
      pending_table <= tbl_en & ~tbl_we & ~busy;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tbl_en || spec_en) begin
      pending_bank <= tbl_en ? tbl_sel : spectrum_bank;
      pending_half <= spec_bin[9];
    end
  end

  assign spectrum_word = pending_bank ? store_rdata[1] : store_rdata[0];

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      read_spectrum <= pending_spectrum;
      if (pending_table) begin
        read_data <= table_rdata[pending_bank];
      end else begin
        read_data <= pending_half ? spectrum_word[63:32] : spectrum_word[31:0];
      end
    end
  end

  assign tbl_rvalid = read_valid & ~read_spectrum;
  assign tbl_rdata = read_data;
  assign spec_rvalid = read_valid & read_spectrum;
  assign spec_rdata = read_data;

  // ASSERTIONS
  // Each macro has one port: at most one of its requesters may be active in a cycle.
  for (genvar m = 0; m < 4; m++) begin : g_store_check
    always @(posedge clk) begin
      if (!rst) begin
        assert (!(store_read[m] & store_write[m]) && !(store_read[m] & store_port[m]) && !(store_write[m] & store_port[m]))
          else $error("store macro %0d accessed twice in one cycle", m);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(read_window & table_port[0]))
        else $error("window table accessed twice in one cycle");
      assert (!(read_twiddle & table_port[1]))
        else $error("twiddle table accessed twice in one cycle");
      assert (!((tbl_en | spec_en) & busy))
        else $error("control-port access while the transform is busy");
    end
  end

endmodule
