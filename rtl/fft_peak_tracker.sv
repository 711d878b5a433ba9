// Tone detection over bins 0 to 511 and an eight-entry list sorted by magnitude.
module fft_peak_tracker (
  input  logic             clk,
  input  logic             clear,              // start of a transform, or reset
  input  logic             valid,              // one pair of bins per cycle, in natural order
  input  logic             swap,               // 0: M[2c] on first, 1: M[2c] on second
  input  logic [31:0]      magnitude_first,
  input  logic [31:0]      magnitude_second,
  output logic [7:0]       peak_valid,
  output logic [7:0][8:0]  peak_bin,
  output logic [7:0][31:0] peak_mag
);

  // TONE DETECTION
  // Bins 2c-1 and 2c are decided when pair c arrives. Two neighbouring bins can't both be
  // tones, so at most one candidate leaves this step per cycle. Both inputs are compared
  // with M[2c-1] and the swap selects among the results, so it stays off the comparators.
  logic [7:0]  pair;
  logic [31:0] previous_odd;          // M[2c-1]
  logic        previous_rising;       // M[2c-1] > M[2c-2]
  logic        first_greater;
  logic        first_less;
  logic        previous_above_first;
  logic        previous_below_first;
  logic        previous_above_second;
  logic        previous_below_second;
  logic        across_greater;        // M[2c-1] > M[2c]
  logic        across_less;           // M[2c-1] < M[2c]
  logic        within_greater;        // M[2c] > M[2c+1]
  logic        within_less;           // M[2c] < M[2c+1]
  logic        tone_odd;
  logic        tone_even;

  // Each pair needs one magnitude comparator; the opposite order follows from an equality test.
  assign first_greater = magnitude_first > magnitude_second;
  assign first_less = ~first_greater & (magnitude_first != magnitude_second);
  assign previous_above_first = previous_odd > magnitude_first;
  assign previous_below_first = ~previous_above_first & (previous_odd != magnitude_first);
  assign previous_above_second = previous_odd > magnitude_second;
  assign previous_below_second = ~previous_above_second & (previous_odd != magnitude_second);

  assign across_greater = swap ? previous_above_second : previous_above_first;
  assign across_less = swap ? previous_below_second : previous_below_first;
  assign within_greater = swap ? first_less : first_greater;
  assign within_less = swap ? first_greater : first_less;
  assign tone_odd = (pair != 8'd0) & previous_rising & across_greater;
  assign tone_even = (pair != 8'd0) & across_less & within_greater;

  logic        candidate_valid;
  logic [8:0]  candidate_bin;
  logic [31:0] candidate_mag;

  always_ff @(posedge clk) begin
    if (clear) begin
      pair <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= valid & (tone_odd | tone_even);
      if (valid) begin
        pair <= pair + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      previous_odd <= swap ? magnitude_first : magnitude_second;
      previous_rising <= within_less;
      candidate_bin <= tone_odd ? {pair, 1'b0} - 9'd1 : {pair, 1'b0};
      if (tone_odd) begin
        candidate_mag <= previous_odd;
      end else begin
        candidate_mag <= swap ? magnitude_second : magnitude_first;
      end
    end
  end

  // SORTED INSERTION
  // Candidates come in increasing bin order, so a candidate goes ahead of an entry only if
  // it is strictly larger; equal magnitudes keep the lower bin first. Empty entries hold
  // magnitude 0 and every tone is above 0.
  logic [7:0] above;
  logic [7:0] above_previous;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above[i] = candidate_mag > peak_mag[i];
    end
  end

  assign above_previous = {above[6:0], 1'b0};

  always_ff @(posedge clk) begin
    if (clear) begin
      peak_valid <= '0;
      peak_bin <= '0;
      peak_mag <= '0;
    end else if (candidate_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (above[i] & ~above_previous[i]) begin
          peak_valid[i] <= 1'b1;
          peak_bin[i] <= candidate_bin;
          peak_mag[i] <= candidate_mag;
        end
      end
      for (int i = 1; i < 8; i++) begin
        if (above[i] & above_previous[i]) begin
          peak_valid[i] <= peak_valid[i - 1];
          peak_bin[i] <= peak_bin[i - 1];
          peak_mag[i] <= peak_mag[i - 1];
        end
      end
    end
  end

endmodule
