// Lane front end and its elastic buffer toward the core clock.
module lane_frontend (
  input  logic         rclk,
  input  logic         rst_lane_n,
  input  logic         scan_mode,
  input  logic [7:0]   code,
  input  logic [15:0]  freq,
  input  logic [127:0] votes,
  input  logic         lock,
  input  logic         valid,
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         snap_toggle,
  output logic         pop_valid,
  output logic [37:0]  pop_word,
  output logic         stalled
);

  // CROSSINGS
  // Every path between rclk and clk_core starts at one of these registers:
  //   wr_ptr_gray  (rclk)     -> u_sync_wr_ptr   (clk_core)
  //   lane_req     (rclk)     -> u_sync_lane_hs  (clk_core), bit 1
  //   lane_ack     (rclk)     -> u_sync_lane_hs  (clk_core), bit 0
  //   rd_ptr_gray  (clk_core) -> u_sync_rd_ptr   (rclk)
  //   core_req     (clk_core) -> u_sync_core_hs  (rclk), bit 1
  //   core_ack     (clk_core) -> u_sync_core_hs  (rclk), bit 0
  //   snap_toggle  (clk_core) -> u_sync_snap     (rclk)
  //   buffer_word  (rclk)     -> pop_word        (clk_core), through the read mux
  // The read mux select comes from rd_ptr, a clk_core register, so only the array data cross.
  // An entry is read only after the write pointer that covers it has passed u_sync_wr_ptr.

  localparam int DEPTH = 16;
  localparam int WORD_WIDTH = 38;

  logic       core_req;      // clk_core
  logic       core_ack;      // clk_core
  logic [4:0] rd_ptr_gray;   // clk_core

  // LANE RESET
  logic lane_rst;

  cjm_reset_sync u_lane_reset_sync (
    .clk       (rclk),
    .rst_n     (rst_lane_n),
    .scan_mode (scan_mode),
    .rst       (lane_rst)
  );

  // PIN REGISTERS
  logic [7:0]   code_pin;
  logic [15:0]  freq_pin;
  logic [127:0] votes_pin;
  logic         lock_pin;
  logic         valid_pin;

  always_ff @(posedge rclk) begin
    code_pin <= code;
    freq_pin <= freq;
    votes_pin <= votes;
    lock_pin <= lock;
    valid_pin <= valid;
  end

  // VOTE COUNT
  // Early votes and inverted late votes are counted in four groups of 16 UIs, so that the
  // sum of the groups minus 64 is popcount(early) - popcount(late).
  function automatic logic [5:0] group_count(input logic [31:0] pairs);
    logic [31:0] counted;
    logic [5:0]  count;
    counted = pairs ^ 32'h5555_5555;   // late votes inverted
    count = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      count = count + 6'(counted[bit_index]);
    end
    return count;
  endfunction

  logic [5:0]        vote_count [4];
  logic [7:0]        code_stage;
  logic [15:0]       freq_stage;
  logic              lock_stage;
  logic              valid_stage;
  logic signed [7:0] vote_sum;

  always_ff @(posedge rclk) begin
    for (int group = 0; group < 4; group++) begin
      vote_count[group] <= group_count(votes_pin[32 * group +: 32]);
    end
    code_stage <= code_pin;
    freq_stage <= freq_pin;
    lock_stage <= lock_pin;
    valid_stage <= valid_pin;
  end

  assign vote_sum = 8'(vote_count[0]) + 8'(vote_count[1]) + 8'(vote_count[2]) + 8'(vote_count[3]) - 8'd64;

  // LANE SIDE HANDSHAKE INPUTS
  logic [1:0] core_hs_sync;
  logic       core_req_sync;
  logic       core_ack_sync;
  logic [4:0] rd_ptr_gray_sync;
  logic       rd_ptr_zero;

  logic       lane_req;
  logic       lane_ack;
  logic       lane_running;
  logic       lane_halt;
  logic       core_stopped;

  logic [4:0] wr_ptr;
  logic [4:0] wr_ptr_gray;
  logic [4:0] wr_ptr_next;

  cjm_sync2 #(.WIDTH(2)) u_sync_core_hs (
    .clk (rclk),
    .d   ({core_req, core_ack}),
    .q   (core_hs_sync)
  );

  assign core_req_sync = core_hs_sync[1];
  assign core_ack_sync = core_hs_sync[0];

  cjm_sync2 #(.WIDTH(5)) u_sync_rd_ptr (
    .clk (rclk),
    .d   (rd_ptr_gray),
    .q   (rd_ptr_gray_sync)
  );

  assign rd_ptr_zero = (rd_ptr_gray_sync == 5'd0);

  // LANE SIDE HANDSHAKE
  // Each side acknowledges the partner's request in every state, also while its own request
  // is up, so that when both resets overlap each requester still sees an acknowledge.
  assign lane_halt = lane_rst | ~lane_running | core_req_sync;
  assign core_stopped = core_req_sync | core_ack_sync;

  always_ff @(posedge rclk) begin
    if (lane_rst) begin
      lane_req <= 1'b1;
    end else if (lane_req & core_ack_sync & rd_ptr_zero) begin
      lane_req <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (core_req_sync) begin
      lane_ack <= 1'b1;
    end else if (rd_ptr_zero) begin
      lane_ack <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (lane_rst | lane_req | lane_ack | core_req_sync | core_ack_sync) begin
      lane_running <= 1'b0;
    end else begin
      lane_running <= 1'b1;
    end
  end

  // WRITE SIDE
  logic       buffer_full;
  logic       write_word;
  logic       snap_sync;
  logic       snap_previous;
  logic       snap_edge;
  logic       tag_pending;
  logic       gap_force;
  logic [3:0] gap_count;
  logic [3:0] gap_field;

  logic [WORD_WIDTH-1:0] buffer_word [DEPTH];

  // Full when the pointers differ in the two top bits only (16 words outstanding).
  assign buffer_full = (wr_ptr_gray == {~rd_ptr_gray_sync[4:3], rd_ptr_gray_sync[2:0]});
  assign write_word = valid_stage & ~lane_halt & ~buffer_full;
  assign wr_ptr_next = wr_ptr + 5'd1;

  always_ff @(posedge rclk) begin
    if (lane_halt & core_stopped) begin
      wr_ptr <= 5'd0;
      wr_ptr_gray <= 5'd0;
    end else if (write_word) begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge rclk) begin
    if (write_word) begin
      buffer_word[wr_ptr[3:0]] <= {gap_field, tag_pending, lock_stage, vote_sum, freq_stage, code_stage};
    end
  end

  // Snapshot tag
  cjm_sync2 #(.WIDTH(1)) u_sync_snap (
    .clk (rclk),
    .d   (snap_toggle),
    .q   (snap_sync)
  );

  // The previous value follows the toggle in every cycle, so an edge that arrives during a
  // reset or a handshake is absorbed and never tags a word.
  always_ff @(posedge rclk) begin
    snap_previous <= snap_sync;
  end

  assign snap_edge = snap_sync ^ snap_previous;

  always_ff @(posedge rclk) begin
    if (lane_halt) begin
      tag_pending <= 1'b0;
    end else if (snap_edge) begin
      tag_pending <= 1'b1;
    end else if (write_word) begin
      tag_pending <= 1'b0;
    end
  end

  // Gap count
  assign gap_field = gap_force ? 4'd15 : gap_count;

  always_ff @(posedge rclk) begin
    if (write_word) begin
      gap_count <= 4'd0;
    end else if (~valid_stage & (gap_count != 4'd15)) begin
      gap_count <= gap_count + 4'd1;
    end
  end

  // Words lost to a reset, a handshake or a full buffer mark the next word as a discontinuity.
  always_ff @(posedge rclk) begin
    if (lane_halt | (valid_stage & buffer_full)) begin
      gap_force <= 1'b1;
    end else if (write_word) begin
      gap_force <= 1'b0;
    end
  end

  // CORE SIDE HANDSHAKE INPUTS
  logic [1:0] lane_hs_sync;
  logic       lane_req_sync;
  logic       lane_ack_sync;
  logic [4:0] wr_ptr_gray_sync;
  logic       wr_ptr_zero;

  logic       core_running;
  logic       core_halt;
  logic       lane_stopped;

  logic [4:0] rd_ptr;
  logic [4:0] rd_ptr_next;

  cjm_sync2 #(.WIDTH(2)) u_sync_lane_hs (
    .clk (clk_core),
    .d   ({lane_req, lane_ack}),
    .q   (lane_hs_sync)
  );

  assign lane_req_sync = lane_hs_sync[1];
  assign lane_ack_sync = lane_hs_sync[0];

  cjm_sync2 #(.WIDTH(5)) u_sync_wr_ptr (
    .clk (clk_core),
    .d   (wr_ptr_gray),
    .q   (wr_ptr_gray_sync)
  );

  assign wr_ptr_zero = (wr_ptr_gray_sync == 5'd0);

  // CORE SIDE HANDSHAKE
  assign core_halt = core_rst | ~core_running | lane_req_sync;
  assign lane_stopped = lane_req_sync | lane_ack_sync;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_req <= 1'b1;
    end else if (core_req & lane_ack_sync & wr_ptr_zero) begin
      core_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (lane_req_sync) begin
      core_ack <= 1'b1;
    end else if (wr_ptr_zero) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst | core_req | core_ack | lane_req_sync | lane_ack_sync) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  assign stalled = ~core_running;

  // READ SIDE
  logic                  pop;
  logic [DEPTH-1:0]      read_select;   // one-hot copy of rd_ptr[3:0]
  logic [WORD_WIDTH-1:0] read_mux;

  assign pop = ~core_halt & (wr_ptr_gray_sync != rd_ptr_gray);
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge clk_core) begin
    if (core_halt & lane_stopped) begin
      rd_ptr <= 5'd0;
      rd_ptr_gray <= 5'd0;
      read_select <= DEPTH'(1);
    end else if (pop) begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // The select is one-hot, so the mux is a single AND-OR level per entry.
  always_comb begin
    read_mux = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_mux = read_mux | (buffer_word[entry] & {WORD_WIDTH{read_select[entry]}});
    end
  end

  // The pop_word register captures the array data across the crossing.
  always_ff @(posedge clk_core) begin
    if (pop) begin
      pop_word <= read_mux;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= pop;
    end
  end

endmodule
