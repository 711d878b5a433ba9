// Per-lane TIE reconstruction and the common-mode mean across lanes.
module deskew_tie (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       pop_valid,
  input  logic [3:0][37:0] pop_word,
  input  logic [3:0]       stalled,
  input  logic             strobe,          // a snapshot strobe was accepted this cycle
  input  logic [3:0]       lane_en,
  input  logic [3:0]       freq_shift,
  input  logic [3:0]       vote_gain,
  input  logic [15:0]      cm_thresh,
  output logic [3:0]       sample_valid,
  output logic [3:0][15:0] sample_tie,
  output logic [3:0]       sample_origin,
  output logic             cm_valid,
  output logic [15:0]      cm_tie,
  output logic [16:0]      fault_set,
  output logic [15:0]      lane_status
);

  localparam int LANES = 4;
  localparam logic [5:0] TIMEOUT_CYCLES = 6'd32;

  function automatic logic [15:0] saturate16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // Carry-save step of three words into a sum and a carry word
  function automatic logic [65:0] carry_save(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  logic cm_fault;

  // Popped words by lane
  logic [37:0] word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    assign word[lane] = pop_word[lane];
  end

  // LANE CONTROL
  logic [LANES-1:0] lane_enabled;
  logic [LANES-1:0] lane_member;
  logic [LANES-1:0] lane_locked;
  logic [LANES-1:0] restart_pending;
  logic [5:0]       idle_count [LANES];
  logic [7:0]       previous_code [LANES];
  logic [LANES-1:0] tag_owed;
  logic             episode_open;

  logic [LANES-1:0] enabled_next;
  logic [LANES-1:0] member_next;
  logic [LANES-1:0] locked_next;
  logic [LANES-1:0] restart_next;
  logic [5:0]       idle_next [LANES];
  logic [LANES-1:0] owed_next;
  logic [LANES-1:0] expected_next;
  logic             episode_next;
  logic [LANES-1:0] sample_now;
  logic [LANES-1:0] restart_now;
  logic [LANES-1:0] tag_popped;
  logic [LANES-1:0] available;
  logic [LANES-1:0] fault_lock;
  logic [LANES-1:0] fault_disc;
  logic [LANES-1:0] fault_timeout;
  logic [LANES-1:0] fault_reset;
  logic [LANES-1:0] reference_lane;
  logic             cm_form;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      enabled_next[lane] = lane_enabled[lane];
      member_next[lane] = lane_member[lane];
      locked_next[lane] = lane_locked[lane];
      restart_next[lane] = restart_pending[lane];
      idle_next[lane] = idle_count[lane];
      sample_now[lane] = 1'b0;
      restart_now[lane] = 1'b0;
      tag_popped[lane] = 1'b0;
      available[lane] = 1'b0;
      fault_lock[lane] = 1'b0;
      fault_disc[lane] = 1'b0;
      fault_timeout[lane] = 1'b0;
      fault_reset[lane] = 1'b0;

      if (~lane_en[lane]) begin
        enabled_next[lane] = 1'b0;
        member_next[lane] = 1'b0;
        locked_next[lane] = 1'b0;
        restart_next[lane] = 1'b1;
        idle_next[lane] = 6'd0;
      end else begin
        if (~lane_enabled[lane]) begin
          enabled_next[lane] = 1'b1;
          restart_next[lane] = 1'b1;
          idle_next[lane] = 6'd0;
        end

        if (stalled[lane]) begin
          member_next[lane] = 1'b0;
          restart_next[lane] = 1'b1;
          idle_next[lane] = 6'd0;
          fault_reset[lane] = 1'b1;
        end else begin
          available[lane] = 1'b1;

          if (~pop_valid[lane]) begin
            // The count holds at 32, so one silence raises TIMEOUT once.
            if (idle_next[lane] != TIMEOUT_CYCLES) begin
              idle_next[lane] = idle_next[lane] + 6'd1;
            end
            if (idle_next[lane] == TIMEOUT_CYCLES) begin
              available[lane] = 1'b0;
            end
            if ((idle_next[lane] == TIMEOUT_CYCLES) & (idle_count[lane] != TIMEOUT_CYCLES)) begin
              member_next[lane] = 1'b0;
              restart_next[lane] = 1'b1;
              fault_timeout[lane] = 1'b1;
            end
          end else begin
            idle_next[lane] = 6'd0;
            tag_popped[lane] = word[lane][33];

            if (~word[lane][32]) begin
              fault_lock[lane] = lane_locked[lane];
              locked_next[lane] = 1'b0;
              member_next[lane] = 1'b0;
              restart_next[lane] = 1'b1;
            end else begin
              locked_next[lane] = 1'b1;
              sample_now[lane] = 1'b1;
              restart_now[lane] = restart_next[lane] | word[lane][33] | (word[lane][37:34] == 4'd15);
              restart_next[lane] = 1'b0;
              if (word[lane][37:34] == 4'd15) begin
                member_next[lane] = 1'b0;
                fault_disc[lane] = 1'b1;
              end else if (word[lane][33]) begin
                member_next[lane] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Strobe episode: no common-mode sample until every expected lane has popped its tag.
  // Each accepted strobe marks the available lanes as owing a tag. The episode opens at the first
  // owed tag and closes once no available lane owes one, so a mean never mixes two origins. A lane
  // that stalls or times out owes nothing, because its tag may have been discarded.
  always_comb begin
    if (strobe) begin
      owed_next = lane_en & available;
    end else begin
      owed_next = tag_owed & ~tag_popped & available;
    end
    expected_next = owed_next;
    episode_next = (episode_open | ((tag_popped & tag_owed) != '0)) & (expected_next != '0);
  end

  // Reference lane is the lowest member
  assign reference_lane = member_next & (~member_next + 4'd1);
  assign cm_form = (member_next != '0) & ~episode_next & ((reference_lane & sample_now) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enabled <= '0;
      lane_member <= '0;
      lane_locked <= '0;
      restart_pending <= '1;
      for (int lane = 0; lane < LANES; lane++) begin
        idle_count[lane] <= '0;
      end
      tag_owed <= '0;
      episode_open <= 1'b0;
    end else begin
      lane_enabled <= enabled_next;
      lane_member <= member_next;
      lane_locked <= locked_next;
      restart_pending <= restart_next;
      for (int lane = 0; lane < LANES; lane++) begin
        idle_count[lane] <= idle_next[lane];
      end
      tag_owed <= owed_next;
      episode_open <= episode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_set <= '0;
      lane_status <= '0;
    end else begin
      fault_set[16] <= cm_fault;
      for (int lane = 0; lane < LANES; lane++) begin
        fault_set[4 * lane] <= fault_lock[lane];
        fault_set[4 * lane + 1] <= fault_disc[lane];
        fault_set[4 * lane + 2] <= fault_timeout[lane];
        fault_set[4 * lane + 3] <= fault_reset[lane];
        lane_status[4 * lane +: 4] <= {enabled_next[lane] & ~member_next[lane], stalled[lane], locked_next[lane], member_next[lane]};
      end
    end
  end

  // STAGE 1: word fields, code step, vote correction and frequency advance terms
  logic [LANES-1:0] s1_valid;
  logic [LANES-1:0] s1_restart;
  logic [LANES-1:0] s1_origin;
  logic [7:0]       s1_code_step [LANES];
  logic [LANES-1:0][19:0] s1_advance_sum;     // (gap + 1) * freq as sum and carry words
  logic [LANES-1:0][19:0] s1_advance_carry;
  logic [7:0]       s1_correction [LANES];   // (votes * VOTE_GAIN) >>> 3
  logic             s1_cm_form;
  logic [LANES-1:0] s1_cm_members;

  logic [10:0] vote_product [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vote_product[lane] = 11'($signed(word[lane][31:24]) * $signed({1'b0, vote_gain}));
    end
  end

  // The frequency advance is the sum of shifted copies of freq, kept in carry-save form
  // until stage 2. Bit 0 of the gap only doubles the first copy, so four terms remain.
  logic [32:0] freq_wide [LANES];
  logic [32:0] advance_terms [4][LANES];
  logic [32:0] advance_sum [2][LANES];
  logic [32:0] advance_carry [2][LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      freq_wide[lane] = 33'($signed(word[lane][23:8]));
      advance_terms[0][lane] = word[lane][34] ? (freq_wide[lane] << 1) : freq_wide[lane];
      for (int bit_index = 1; bit_index < 4; bit_index++) begin
        advance_terms[bit_index][lane] = word[lane][34 + bit_index] ? (freq_wide[lane] << bit_index) : 33'd0;
      end
      {advance_carry[0][lane], advance_sum[0][lane]} = carry_save(advance_terms[0][lane], advance_terms[1][lane], advance_terms[2][lane]);
      {advance_carry[1][lane], advance_sum[1][lane]} = carry_save(advance_sum[0][lane], advance_carry[0][lane], advance_terms[3][lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= '0;
      s1_cm_form <= 1'b0;
    end else begin
      s1_valid <= sample_now;
      s1_cm_form <= cm_form;
    end
  end

  always_ff @(posedge clk) begin
    s1_restart <= restart_now;
    s1_cm_members <= member_next;
    for (int lane = 0; lane < LANES; lane++) begin
      s1_origin[lane] <= word[lane][33];
      s1_code_step[lane] <= word[lane][7:0] - previous_code[lane];
      s1_advance_sum[lane] <= advance_sum[1][lane][19:0];
      s1_advance_carry[lane] <= advance_carry[1][lane][19:0];
      s1_correction[lane] <= 8'($signed(vote_product[lane]) >>> 3);
      if (sample_now[lane]) begin
        previous_code[lane] <= word[lane][7:0];
      end
    end
  end

  // STAGE 2: frequency advance
  logic [LANES-1:0] s2_valid;
  logic [LANES-1:0] s2_restart;
  logic [LANES-1:0] s2_origin;
  logic [7:0]       s2_code_step [LANES];
  logic [19:0]      s2_advance [LANES];      // (gap + 1) * freq
  logic [7:0]       s2_correction [LANES];
  logic             s2_cm_form;
  logic [LANES-1:0] s2_cm_members;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= '0;
      s2_cm_form <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_cm_form <= s1_cm_form;
    end
  end

  always_ff @(posedge clk) begin
    s2_restart <= s1_restart;
    s2_origin <= s1_origin;
    s2_cm_members <= s1_cm_members;
    for (int lane = 0; lane < LANES; lane++) begin
      s2_code_step[lane] <= s1_code_step[lane];
      s2_correction[lane] <= s1_correction[lane];
      s2_advance[lane] <= s1_advance_sum[lane] + s1_advance_carry[lane];
    end
  end

  // STAGE 3: fraction recurrence
  logic [LANES-1:0] s3_valid;
  logic [LANES-1:0] s3_restart;
  logic [LANES-1:0] s3_origin;
  logic [7:0]       s3_code_step [LANES];
  logic [20:0]      s3_sum [LANES];          // frac + advance
  logic [7:0]       s3_correction [LANES];
  logic [3:0]       s3_freq_shift;           // the shift of the fraction update
  logic             s3_cm_form;
  logic [LANES-1:0] s3_cm_members;

  logic [14:0] fraction [LANES];
  logic [20:0] fraction_sum [LANES];
  logic [14:0] fraction_mask;

  assign fraction_mask = 15'((16'd1 << freq_shift) - 16'd1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fraction_sum[lane] = {6'd0, fraction[lane]} + {s2_advance[lane][19], s2_advance[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (s2_valid[lane]) begin
        if (s2_restart[lane]) begin
          fraction[lane] <= '0;
        end else begin
          fraction[lane] <= fraction_sum[lane][14:0] & fraction_mask;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= '0;
      s3_cm_form <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_cm_form <= s2_cm_form;
    end
  end

  always_ff @(posedge clk) begin
    s3_restart <= s2_restart;
    s3_origin <= s2_origin;
    s3_cm_members <= s2_cm_members;
    s3_freq_shift <= freq_shift;
    for (int lane = 0; lane < LANES; lane++) begin
      s3_code_step[lane] <= s2_code_step[lane];
      s3_sum[lane] <= fraction_sum[lane];
      s3_correction[lane] <= s2_correction[lane];
    end
  end

  // STAGE 4: predicted code step and unwrapped delta
  logic [LANES-1:0] s4_valid;
  logic [LANES-1:0] s4_restart;
  logic [LANES-1:0] s4_origin;
  logic [7:0]       s4_delta [LANES];
  logic [7:0]       s4_correction [LANES];
  logic             s4_cm_form;
  logic [LANES-1:0] s4_cm_members;

  logic [7:0] predicted [LANES];

  // Only the low 8 bits of sum >>> s reach the modulo-256 delta. The shift is the one that
  // formed the word's fraction a cycle earlier, so a TIE_CFG write cannot split a word.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      predicted[lane] = 8'($signed(s3_sum[lane]) >>> s3_freq_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= '0;
      s4_cm_form <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_cm_form <= s3_cm_form;
    end
  end

  always_ff @(posedge clk) begin
    s4_restart <= s3_restart;
    s4_origin <= s3_origin;
    s4_cm_members <= s3_cm_members;
    for (int lane = 0; lane < LANES; lane++) begin
      s4_delta[lane] <= s3_code_step[lane] - predicted[lane];
      s4_correction[lane] <= s3_correction[lane];
    end
  end

  // STAGE 5: accumulator recurrence
  logic [LANES-1:0] s5_valid;
  logic [LANES-1:0] s5_origin;
  logic [7:0]       s5_correction [LANES];
  logic             s5_cm_form;
  logic [LANES-1:0] s5_cm_members;

  logic [15:0] accumulator [LANES];
  logic [16:0] accumulator_sum [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accumulator_sum[lane] = {accumulator[lane][15], accumulator[lane]} + {{9{s4_delta[lane][7]}}, s4_delta[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (s4_valid[lane]) begin
        if (s4_restart[lane]) begin
          accumulator[lane] <= '0;
        end else begin
          accumulator[lane] <= saturate16(accumulator_sum[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= '0;
      s5_cm_form <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_cm_form <= s4_cm_form;
    end
  end

  always_ff @(posedge clk) begin
    s5_origin <= s4_origin;
    s5_cm_members <= s4_cm_members;
    for (int lane = 0; lane < LANES; lane++) begin
      s5_correction[lane] <= s4_correction[lane];
    end
  end

  // STAGE 6: TIE sample
  logic [15:0] tie_out [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tie
    assign sample_tie[lane] = tie_out[lane];
  end

  logic [16:0]      tie_sum [LANES];
  logic [15:0]      latest [LANES];
  logic             s6_cm_form;
  logic [LANES-1:0] s6_cm_members;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tie_sum[lane] = {accumulator[lane][15], accumulator[lane]} + {{9{s5_correction[lane][7]}}, s5_correction[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= '0;
      s6_cm_form <= 1'b0;
    end else begin
      sample_valid <= s5_valid;
      s6_cm_form <= s5_cm_form;
    end
  end

  always_ff @(posedge clk) begin
    sample_origin <= s5_origin;
    s6_cm_members <= s5_cm_members;
    for (int lane = 0; lane < LANES; lane++) begin
      tie_out[lane] <= saturate16(tie_sum[lane]);
      if (s5_valid[lane]) begin
        latest[lane] <= saturate16(tie_sum[lane]);
      end
    end
  end

  // COMMON MODE
  // The member mask travels with the pipeline, so latest[] holds every sample of the
  // same cycle when the sum is taken.
  logic [17:0] member_latest [LANES];
  logic [2:0]  member_count;

  always_comb begin
    member_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      member_latest[lane] = s6_cm_members[lane] ? {{2{latest[lane][15]}}, latest[lane]} : 18'd0;
      member_count = member_count + 3'(s6_cm_members[lane]);
    end
  end

  // Pair sums
  logic        c1_valid;
  logic [17:0] c1_low_pair;
  logic [17:0] c1_high_pair;
  logic [2:0]  c1_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= s6_cm_form;
    end
  end

  always_ff @(posedge clk) begin
    c1_low_pair <= member_latest[0] + member_latest[1];
    c1_high_pair <= member_latest[2] + member_latest[3];
    c1_count <= member_count;
  end

  // Member sum
  logic        c2_valid;
  logic [17:0] c2_sum;
  logic [2:0]  c2_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_sum <= c1_low_pair + c1_high_pair;
    c2_count <= c1_count;
  end

  // Weights
  // K[3] = 10923 (0x2AAB) is the only weight that is not a power of two. Its eight shifted
  // terms are compressed to a sum and a carry word here and added in the next stage.
  logic        c3_valid;
  logic        c3_three;
  logic [32:0] c3_third_sum;
  logic [32:0] c3_third_carry;
  logic [16:0] c3_shifted;

  logic [32:0] sum_wide;
  logic [32:0] compressed_sum [6];
  logic [32:0] compressed_carry [6];

  assign sum_wide = {{15{c2_sum[17]}}, c2_sum};

  always_comb begin
    {compressed_carry[0], compressed_sum[0]} = carry_save(sum_wide << 13, sum_wide << 11, sum_wide << 9);
    {compressed_carry[1], compressed_sum[1]} = carry_save(sum_wide << 7, sum_wide << 5, sum_wide << 3);
    {compressed_carry[2], compressed_sum[2]} = carry_save(compressed_sum[0], compressed_carry[0], compressed_sum[1]);
    {compressed_carry[3], compressed_sum[3]} = carry_save(compressed_carry[1], sum_wide << 1, sum_wide);
    {compressed_carry[4], compressed_sum[4]} = carry_save(compressed_sum[2], compressed_carry[2], compressed_sum[3]);
    {compressed_carry[5], compressed_sum[5]} = carry_save(compressed_sum[4], compressed_carry[4], compressed_carry[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_three <= (c2_count == 3'd3);
    c3_third_sum <= compressed_sum[5];
    c3_third_carry <= compressed_carry[5];
    case (c2_count)
      3'd1: c3_shifted <= 17'(c2_sum);
      3'd2: c3_shifted <= 17'($signed(c2_sum) >>> 1);
      default: c3_shifted <= 17'($signed(c2_sum) >>> 2);
    endcase
  end

  // Mean and saturation
  logic [32:0] third_product;
  logic [16:0] mean;   // fits 17 bits for every member count

  assign third_product = c3_third_sum + c3_third_carry;
  assign mean = c3_three ? 17'($signed(third_product) >>> 15) : c3_shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      cm_valid <= 1'b0;
    end else begin
      cm_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    cm_tie <= saturate16(mean);
  end

  // Threshold
  logic [15:0] cm_magnitude;

  assign cm_magnitude = cm_tie[15] ? (16'd0 - cm_tie) : cm_tie;
  assign cm_fault = cm_valid & (cm_magnitude > cm_thresh);

endmodule
