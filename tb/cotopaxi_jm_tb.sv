`timescale 1ns/1ps

module cotopaxi_jm_tb;
  import cjm_tb_pkg::*;

  localparam int MAXW = 65536;              // recorded words per lane
  localparam real CM_WINDOW = 6.0;          // ns, lane-to-lane latency spread allowed for common mode
  localparam int IDLE_TIMEOUT = 34;         // idle rclk cycles that surely end in a pop timeout
  localparam int IDLE_SAFE = 21;            // idle rclk cycles that surely do not

  // CLOCKS AND PORTS
  real         period_ns;
  string       test_name;
  logic        clk_core;
  logic        clk_cfg;
  logic        rclk [4];
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_lane_n [4];
  logic [7:0]  lane_code [4];
  logic [15:0] lane_freq [4];
  logic [127:0] lane_votes [4];
  logic        lane_lock [4];
  logic        lane_valid [4];
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        snap_strobe;
  logic [4:0]  alarm;
  logic [20:0] scan_out;

  cotopaxi_jm dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rclk0         (rclk[0]),
    .rclk1         (rclk[1]),
    .rclk2         (rclk[2]),
    .rclk3         (rclk[3]),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_lane0_n   (rst_lane_n[0]),
    .rst_lane1_n   (rst_lane_n[1]),
    .rst_lane2_n   (rst_lane_n[2]),
    .rst_lane3_n   (rst_lane_n[3]),
    .lane0_code    (lane_code[0]),
    .lane0_freq    (lane_freq[0]),
    .lane0_votes   (lane_votes[0]),
    .lane0_lock    (lane_lock[0]),
    .lane0_valid   (lane_valid[0]),
    .lane1_code    (lane_code[1]),
    .lane1_freq    (lane_freq[1]),
    .lane1_votes   (lane_votes[1]),
    .lane1_lock    (lane_lock[1]),
    .lane1_valid   (lane_valid[1]),
    .lane2_code    (lane_code[2]),
    .lane2_freq    (lane_freq[2]),
    .lane2_votes   (lane_votes[2]),
    .lane2_lock    (lane_lock[2]),
    .lane2_valid   (lane_valid[2]),
    .lane3_code    (lane_code[3]),
    .lane3_freq    (lane_freq[3]),
    .lane3_votes   (lane_votes[3]),
    .lane3_lock    (lane_lock[3]),
    .lane3_valid   (lane_valid[3]),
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
    .snap_strobe   (snap_strobe),
    .alarm         (alarm),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // ERROR COUNTING
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%s: %0d values compared", test_name, checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // CORE AND CONFIGURATION CLOCKS
  // clk_cfg toggles on every clk_core rising edge in the same process, so both rising
  // edges fall in one time step and neither domain sees the other's update early.
  initial begin
    real high_ns;
    real low_ns;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // LANE CLOCKS
  real lane_period [4];                     // ns
  real lane_spread [4];                     // down-spread as a fraction
  real lane_spread_phase [4];               // 0..1 of the triangle
  real spread_period = 2000.0;              // ns
  bit  lane_clock_run [4];
  bit  lane_clock_stopped [4];              // the next word follows a stopped clock

  function automatic real spread_shape(int n);
    real position;
    position = $realtime / spread_period + lane_spread_phase[n];
    position = position - $floor(position);
    return (position < 0.5) ? 2.0 * position : 2.0 - 2.0 * position;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      real half_ns;
      rclk[n] = 1'b0;
      #(0.13 + 0.29 * n);
      forever begin
        if (!lane_clock_run[n]) begin
          rclk[n] = 1'b0;
          lane_clock_stopped[n] = 1'b1;
          wait (lane_clock_run[n]);
        end
        half_ns = lane_period[n] * (1.0 + lane_spread[n] * spread_shape(n)) / 2.0;
        #(half_ns);
        rclk[n] = 1'b1;
        #(half_ns);
        rclk[n] = 1'b0;
      end
    end
  end

  // LANE STIMULUS
  int  freq_shift = 8;                      // TIE_CFG.FREQ_SHIFT as programmed
  int  vote_gain = 0;                       // TIE_CFG.VOTE_GAIN as programmed
  bit  lane_traffic [4];
  int  lane_quiet [4];                      // idle cycles still to insert
  bit  lane_quiet_seen [4];
  bit  lane_expect_tag [4];
  int  lane_lock_low [4];                   // valid words still to send with lock = 0
  int  lane_freq_base [4];
  real lane_freq_track [4];                 // freq word change at full spread
  longint lane_phase [4];                   // units of 2^-FREQ_SHIFT steps
  int  lane_offset [4];
  int  lane_offset_target [4];
  real lane_sine_amp [4];
  real lane_sine_period [4];
  int  lane_vote_mode [4];                  // 0 fixed, 1 label, 2 random, 3 alternate
  int  lane_vote_a [4];
  int  lane_vote_b [4];
  int  lane_label [4];
  int  lane_idle [4];
  bit  lane_random_freq [4];                // freq word random over 16 bits, code a random walk
  int  lane_walk [4];
  int  lane_epoch [4];
  real lane_tag_time [4][64];

  // Words sent, in order, with the pin time and the idle cycles before each one.
  int  word_count [4];
  int  word_code [4][MAXW];
  int  word_freq [4][MAXW];
  int  word_vote [4][MAXW];
  int  word_gap [4][MAXW];
  int  word_idle [4][MAXW];
  bit  word_lock [4][MAXW];
  bit  word_tag [4][MAXW];
  real word_time [4][MAXW];

  function automatic logic [127:0] make_votes(int vote);
    logic [127:0] bits;
    int magnitude;
    int extra;
    int early;
    int late;
    int start;
    bits = '0;
    magnitude = (vote < 0) ? -vote : vote;
    extra = $urandom_range(0, 64 - magnitude);
    early = extra + ((vote > 0) ? vote : 0);
    late = extra + ((vote < 0) ? -vote : 0);
    start = $urandom_range(0, 63);
    for (int i = 0; i < early; i++) bits[2 * ((start + i) % 64) + 1] = 1'b1;
    start = $urandom_range(0, 63);
    for (int i = 0; i < late; i++) bits[2 * ((start + i) % 64)] = 1'b1;
    return bits;
  endfunction

  function automatic void lane_step(int n);
    int freq_now;
    int code;
    int vote;
    int k;
    real sine;
    freq_now = lane_freq_base[n] + $rtoi($floor(lane_freq_track[n] * spread_shape(n) + 0.5));
    lane_phase[n] += freq_now;
    if (lane_offset[n] < lane_offset_target[n]) begin
      lane_offset[n] += (lane_offset_target[n] - lane_offset[n] > 60) ? 60 : lane_offset_target[n] - lane_offset[n];
    end else if (lane_offset[n] > lane_offset_target[n]) begin
      lane_offset[n] -= (lane_offset[n] - lane_offset_target[n] > 60) ? 60 : lane_offset[n] - lane_offset_target[n];
    end
    sine = 0.0;
    if (lane_sine_amp[n] != 0.0) sine = lane_sine_amp[n] * $sin(6.283185307 * $realtime / lane_sine_period[n] + n);
    code = int'(lane_phase[n] >>> freq_shift) + lane_offset[n] + $rtoi($floor(sine));
    if (lane_random_freq[n]) begin
      freq_now = sign_extend($urandom, 16);
      lane_walk[n] += $urandom_range(0, 8) - 4;
      code = lane_walk[n];
    end
    if (!lane_traffic[n] || lane_quiet[n] > 0) begin
      if (lane_quiet[n] > 0) begin
        lane_quiet[n]--;
        lane_quiet_seen[n] = 1'b1;
      end
      lane_valid[n] = 1'b0;
      lane_code[n] = 8'($urandom);
      lane_freq[n] = 16'($urandom);
      lane_votes[n] = {$urandom, $urandom, $urandom, $urandom};
      lane_lock[n] = lane_traffic[n] ? 1'($urandom) : 1'b0;
      if (lane_idle[n] < 1000000) lane_idle[n]++;
      return;
    end
    case (lane_vote_mode[n])
      0: vote = lane_vote_a[n];
      1: vote = (lane_label[n] % 121) - 60;
      2: vote = $urandom_range(0, 2 * lane_vote_a[n]) - lane_vote_a[n];
      default: vote = (lane_label[n] % 2 == 0) ? lane_vote_a[n] : lane_vote_b[n];
    endcase
    lane_label[n]++;
    lane_valid[n] = 1'b1;
    lane_code[n] = 8'(code);
    lane_freq[n] = 16'(freq_now);
    lane_votes[n] = make_votes(vote);
    lane_lock[n] = (lane_lock_low[n] == 0);
    if (lane_lock_low[n] > 0) lane_lock_low[n]--;
    k = word_count[n];
    if (k < MAXW) begin
      word_code[n][k] = code & 255;
      word_freq[n][k] = sign_extend(freq_now, 16);
      word_vote[n][k] = vote;
      word_idle[n][k] = lane_clock_stopped[n] ? 1000000 : lane_idle[n];
      lane_clock_stopped[n] = 1'b0;
      word_gap[n][k] = (lane_idle[n] > 15) ? 15 : lane_idle[n];
      word_lock[n][k] = lane_lock[n];
      word_tag[n][k] = lane_expect_tag[n];
      word_time[n][k] = $realtime;
      if (lane_expect_tag[n]) begin
        if (lane_epoch[n] < 64) lane_tag_time[n][lane_epoch[n]] = $realtime;
        lane_epoch[n]++;
        lane_expect_tag[n] = 1'b0;
      end
      word_count[n] = k + 1;
    end else begin
      fail("word record full");
    end
    lane_idle[n] = 0;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane_driver
    always @(negedge rclk[n]) lane_step(n);
  end

  task automatic lanes_plain(int freq_word);
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = 1.0 / 0.875;
      lane_spread[n] = 0.0;
      lane_spread_phase[n] = 0.0;
      lane_freq_base[n] = freq_word;
      lane_freq_track[n] = 0.0;
      lane_offset[n] = 0;
      lane_offset_target[n] = 0;
      lane_sine_amp[n] = 0.0;
      lane_sine_period[n] = 500.0;
      lane_vote_mode[n] = 0;
      lane_vote_a[n] = 0;
      lane_vote_b[n] = 0;
      lane_random_freq[n] = 1'b0;
      lane_walk[n] = 0;
    end
  endtask

  task automatic traffic(bit on);
    for (int n = 0; n < 4; n++) lane_traffic[n] = on;
  endtask

  // Waits until every lane has sent at least count more words.
  task automatic wait_words(int count);
    int target [4];
    for (int n = 0; n < 4; n++) target[n] = word_count[n] + count;
    for (int n = 0; n < 4; n++) begin
      while (lane_traffic[n] && lane_clock_run[n] && word_count[n] < target[n]) #(1.0);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // AXI4-LITE MASTER
  // Inputs change 0.2 ns after a clk_cfg falling edge and outputs are read there too,
  // which is the middle of the clk_cfg cycle for both clocks.
  task automatic cfg_step();
    @(negedge clk_cfg);
    #(0.2);
  endtask

  // One process per channel carries out the transfers, so the many call sites of the
  // tasks below stay small.
  logic [15:0] write_request_addr;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strobe;
  logic [1:0]  write_result;
  bit          write_request = 0;
  logic [15:0] read_request_addr;
  logic [31:0] read_result_data;
  logic [1:0]  read_result;
  bit          read_request = 0;

  initial begin : write_channel
    int guard;
    bit aw_handshake;
    bit w_handshake;
    forever begin
      wait (write_request);
      cfg_step();
      s_axi_awaddr = write_request_addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = write_request_data;
      s_axi_wstrb = write_request_strobe;
      s_axi_wvalid = 1'b1;
      write_result = 2'bxx;
      guard = 0;
      while ((s_axi_awvalid || s_axi_wvalid) && guard <= 3000) begin
        aw_handshake = s_axi_awvalid && s_axi_awready;
        w_handshake = s_axi_wvalid && s_axi_wready;
        cfg_step();
        if (aw_handshake) s_axi_awvalid = 1'b0;
        if (w_handshake) s_axi_wvalid = 1'b0;
        guard++;
      end
      if (guard > 3000) begin
        fail($sformatf("write 0x%04h not accepted", write_request_addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else begin
        while (!s_axi_bvalid && guard <= 3000) begin
          cfg_step();
          guard++;
        end
        if (s_axi_bvalid) write_result = s_axi_bresp;
        else fail($sformatf("write 0x%04h got no response", write_request_addr));
      end
      write_request = 1'b0;
    end
  end

  initial begin : read_channel
    int guard;
    bit handshake;
    forever begin
      wait (read_request);
      cfg_step();
      s_axi_araddr = read_request_addr;
      s_axi_arvalid = 1'b1;
      read_result = 2'bxx;
      read_result_data = 'x;
      guard = 0;
      while (s_axi_arvalid && guard <= 3000) begin
        handshake = s_axi_arready;
        cfg_step();
        if (handshake) s_axi_arvalid = 1'b0;
        guard++;
      end
      if (guard > 3000) begin
        fail($sformatf("read 0x%04h not accepted", read_request_addr));
        s_axi_arvalid = 1'b0;
      end else begin
        while (!s_axi_rvalid && guard <= 3000) begin
          cfg_step();
          guard++;
        end
        if (s_axi_rvalid) begin
          read_result = s_axi_rresp;
          read_result_data = s_axi_rdata;
        end else begin
          fail($sformatf("read 0x%04h got no response", read_request_addr));
        end
      end
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    wait (!write_request);
    write_request_addr = addr;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    resp = write_result;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    wait (!read_request);
    read_request_addr = addr;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result_data;
    resp = read_result;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write 0x%04h = 0x%08h: response %b, expected OKAY", addr, data, resp));
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    checks++;
    if (resp !== expected) fail($sformatf("write 0x%04h strobe %b: response %b, expected %b", addr, strobe, resp, expected));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read 0x%04h: response %b, expected OKAY", addr, resp));
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(addr, data);
    checks++;
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%04h = 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, mask));
    end
  endtask

  task automatic read_expect_error(logic [15:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    checks++;
    if (resp !== RESP_SLVERR || data !== 32'h0) fail($sformatf("read 0x%04h: response %b data 0x%08h, expected SLVERR and 0", addr, resp, data));
  endtask

  // RESET WATCH
  // No transfer may be accepted while either side is in reset. Three clk_cfg cycles are
  // allowed for the assertion to pass the synchronizers.
  bit reset_watch = 0;
  int reset_low_cycles = 0;
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n || !rst_core_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
      if (reset_watch && reset_low_cycles >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("AXI ready high while a reset is asserted");
      end
      if (reset_watch && reset_low_cycles >= 3 && !rst_cfg_n && (s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI response valid while rst_cfg_n is asserted");
      end
    end else begin
      reset_low_cycles <= 0;
    end
  end

  // ALARM WATCH
  bit alarm_watch = 0;
  logic [4:0] alarm_expected = '0;
  // scan_out is tied low in the RTL but carries the stitched chains in the layout's netlist,
  // so its value is not judged.
  always @(negedge clk_core) begin
    if (alarm_watch && alarm !== alarm_expected) begin
      fail($sformatf("alarm = %b, expected %b", alarm, alarm_expected));
      alarm_watch <= 0;
    end
  end

`ifdef CJM_MACRO_PINS
  // CAPTURE MACRO ENABLES
  // A capture macro may be enabled only in a cycle with a word write, a read by the FFT
  // load or a read by the control port. The bench rules of the sign-off forbid references
  // into dut, so this check is built only with +define+CJM_MACRO_PINS, outside sign-off.
  // A netlist flattened from the RTL, as the sign-off builds it for mutants, names each
  // macro by its RTL path as one escaped identifier (+define+CJM_FLAT_NETLIST). The
  // sign-off's gate simulation of the synthesized netlist adds a u_ prefix to that name
  // (+define+CJM_GATE_NETLIST). Both names are the sign-off's own and may change with it.
  logic [3:0] capture_ce;
  logic [3:0] capture_we;

`ifdef CJM_GATE_NETLIST
  assign capture_ce = {dut.\u_u_capture3.u_ram.u_macro .ce_in, dut.\u_u_capture2.u_ram.u_macro .ce_in,
                       dut.\u_u_capture1.u_ram.u_macro .ce_in, dut.\u_u_capture0.u_ram.u_macro .ce_in};
  assign capture_we = {dut.\u_u_capture3.u_ram.u_macro .we_in, dut.\u_u_capture2.u_ram.u_macro .we_in,
                       dut.\u_u_capture1.u_ram.u_macro .we_in, dut.\u_u_capture0.u_ram.u_macro .we_in};
`elsif CJM_FLAT_NETLIST
  assign capture_ce = {dut.\u_capture3.u_ram.u_macro .ce_in, dut.\u_capture2.u_ram.u_macro .ce_in,
                       dut.\u_capture1.u_ram.u_macro .ce_in, dut.\u_capture0.u_ram.u_macro .ce_in};
  assign capture_we = {dut.\u_capture3.u_ram.u_macro .we_in, dut.\u_capture2.u_ram.u_macro .we_in,
                       dut.\u_capture1.u_ram.u_macro .we_in, dut.\u_capture0.u_ram.u_macro .we_in};
`else
  assign capture_ce = {dut.u_capture3.u_ram.u_macro.ce_in, dut.u_capture2.u_ram.u_macro.ce_in,
                       dut.u_capture1.u_ram.u_macro.ce_in, dut.u_capture0.u_ram.u_macro.ce_in};
  assign capture_we = {dut.u_capture3.u_ram.u_macro.we_in, dut.u_capture2.u_ram.u_macro.we_in,
                       dut.u_capture1.u_ram.u_macro.we_in, dut.u_capture0.u_ram.u_macro.we_in};
`endif

  // Read windows, from the ports
  // A control-port read of lane n's window runs from its AR to its R handshake. The FFT
  // load reads the lane of a START within 400 core cycles of the START's W handshake.
  // Handshakes are seen where the bench drives the port, 0.3 ns after a clk_cfg falling
  // edge, ahead of the rising edge that takes them.
  bit          capture_read_open [4];
  real         fft_read_until [4] = '{-1.0, -1.0, -1.0, -1.0};
  bit          write_address_seen;
  bit          write_data_seen;
  logic [15:0] write_address;
  logic [31:0] write_data;

  always begin
    @(negedge clk_cfg);
    #(0.3);
    if (s_axi_rvalid && s_axi_rready) begin
      for (int n = 0; n < 4; n++) capture_read_open[n] = 1'b0;
    end
    if (s_axi_arvalid && s_axi_arready && s_axi_araddr[15:12] >= 4'hA && s_axi_araddr[15:12] <= 4'hD) begin
      capture_read_open[s_axi_araddr[13:12] ^ 2'b10] = 1'b1;
    end
    if (!rst_cfg_n) begin
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      write_address_seen = 1'b1;
      write_address = s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data_seen = 1'b1;
      write_data = s_axi_wdata;
    end
    if (write_address_seen && write_data_seen) begin
      if (write_address[15:2] == ADDR_FFT_CTRL[15:2] && write_data[8]) fft_read_until[write_data[1:0]] = $realtime + 400.0 * period_ns;
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
    end
  end

  // The enables are judged from the fourth core cycle after the core reset.
  int core_running_cycles = 0;
  int capture_enable_cycles = 0;
  int capture_enable_errors = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      core_running_cycles <= 0;
    end else begin
      if (core_running_cycles < 4) core_running_cycles <= core_running_cycles + 1;
      if (reset_watch && core_running_cycles >= 4) capture_enable_cycles <= capture_enable_cycles + 1;
      for (int n = 0; n < 4; n++) begin
        if (reset_watch && core_running_cycles >= 4 && capture_ce[n] === 1'b1 && capture_we[n] !== 1'b1 &&
            !capture_read_open[n] && $realtime > fft_read_until[n]) begin
          if (capture_enable_errors < 4) fail($sformatf("capture macro %0d enabled with no read or word write", n));
          else errors++;
          capture_enable_errors++;
        end
      end
    end
  end

  final $display("capture macro enables: %0d core cycles judged, %0d out of turn", capture_enable_cycles, capture_enable_errors);
`endif

  // POWER-UP
  task automatic power_up();
    logic [31:0] data;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      rst_lane_n[n] = 1'b0;
      lane_clock_run[n] = 1'b1;
      lane_traffic[n] = 1'b0;
      lane_quiet[n] = 0;
      lane_expect_tag[n] = 1'b0;
      lane_clock_stopped[n] = 1'b0;
      lane_lock_low[n] = 0;
      lane_idle[n] = 1000;
      lane_label[n] = 0;
      lane_epoch[n] = 0;
      lane_phase[n] = 0;
      word_count[n] = 0;
      lane_valid[n] = 1'b0;
    end
    snap_strobe = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    #(30.3);
    reset_watch = 1;
    for (int n = 0; n < 4; n++) begin
      rst_lane_n[n] = 1'b1;
      #(1.7);
    end
    rst_core_n = 1'b1;
    #(2.1);
    rst_cfg_n = 1'b1;
    read_reg(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID = 0x%08h", data));
    #(60.0);
  endtask

  // REFERENCE: TIE PER LANE
  int  sample_tie [4][MAXW];
  bit  sample_valid [4][MAXW];
  bit  sample_origin [4][MAXW];
  bit  sample_member [4][MAXW];
  int  sample_epoch [4][MAXW];
  int  tie_state_acc [4];
  int  tie_state_frac [4];
  int  tie_state_prev [4];
  bit  tie_state_restart [4];
  bit  tie_state_member [4];
  bit  tie_state_locked [4];
  int  ref_fault [4];                       // LOCK, DISC, TIMEOUT bits per lane

  task automatic tie_reset_state(int n);
    tie_state_acc[n] = 0;
    tie_state_frac[n] = 0;
    tie_state_prev[n] = 0;
    tie_state_restart[n] = 1'b1;
    tie_state_member[n] = 1'b0;
    tie_state_locked[n] = 1'b0;
    ref_fault[n] = 0;
  endtask

  // Runs the contract arithmetic over words first..last of lane n. A silence of
  // IDLE_TIMEOUT cycles or more is a pop timeout, one between IDLE_SAFE and
  // IDLE_TIMEOUT is ambiguous and a bench fault.
  task automatic tie_reference(int n, int first, int last);
    longint sum;
    longint pred;
    int d;
    int corr;
    int epoch;
    bit restart;
    epoch = 0;
    for (int k = first; k <= last; k++) begin
      if (word_tag[n][k]) epoch++;
      sample_epoch[n][k] = epoch;
      sample_valid[n][k] = 1'b0;
      sample_origin[n][k] = 1'b0;
      if (k > first && word_idle[n][k] > IDLE_SAFE && word_idle[n][k] < IDLE_TIMEOUT) begin
        fail($sformatf("bench: lane %0d word %0d has an ambiguous silence of %0d cycles", n, k, word_idle[n][k]));
      end
      if (word_idle[n][k] >= IDLE_TIMEOUT) begin
        if (k > first) ref_fault[n] |= 4;
        tie_state_restart[n] = 1'b1;
        tie_state_member[n] = 1'b0;
      end
      if (!word_lock[n][k]) begin
        if (tie_state_locked[n]) ref_fault[n] |= 1;
        tie_state_locked[n] = 1'b0;
        tie_state_member[n] = 1'b0;
        tie_state_restart[n] = 1'b1;
        sample_member[n][k] = 1'b0;
        continue;
      end
      tie_state_locked[n] = 1'b1;
      corr = (word_vote[n][k] * vote_gain) >>> 3;
      restart = tie_state_restart[n] || word_gap[n][k] == 15 || word_tag[n][k];
      if (word_gap[n][k] == 15) begin
        ref_fault[n] |= 2;
        tie_state_member[n] = 1'b0;
      end
      if (word_tag[n][k] && word_gap[n][k] < 15) tie_state_member[n] = 1'b1;
      if (restart) begin
        tie_state_acc[n] = 0;
        tie_state_frac[n] = 0;
        tie_state_prev[n] = word_code[n][k];
        sample_tie[n][k] = sat16(corr);
      end else begin
        sum = longint'(tie_state_frac[n]) + longint'(word_gap[n][k] + 1) * longint'(word_freq[n][k]);
        pred = sum >>> freq_shift;
        tie_state_frac[n] = int'(sum - (pred <<< freq_shift));
        d = sign_extend(longint'(word_code[n][k]) - longint'(tie_state_prev[n]) - pred, 8);
        tie_state_acc[n] = sat16(longint'(tie_state_acc[n]) + d);
        tie_state_prev[n] = word_code[n][k];
        sample_tie[n][k] = sat16(longint'(tie_state_acc[n]) + corr);
      end
      tie_state_restart[n] = 1'b0;
      sample_valid[n][k] = 1'b1;
      sample_origin[n][k] = word_tag[n][k];
      sample_member[n][k] = tie_state_member[n];
    end
  endtask

  // REFERENCE: HISTOGRAMS
  int  hist_offset = 0;
  int  hist_shift = 0;
  longint ref_hist [5][512];
  longint ref_under [5];
  longint ref_over [5];

  task automatic ref_hist_clear(int engine);
    for (int b = 0; b < 512; b++) ref_hist[engine][b] = 0;
    ref_under[engine] = 0;
    ref_over[engine] = 0;
  endtask

  task automatic ref_hist_add(int engine, int tie);
    int y;
    y = hist_bin(tie, hist_offset, hist_shift);
    if (y < 0) ref_under[engine]++;
    if (y > 511) ref_over[engine]++;
    ref_hist[engine][clamp_bin(y)]++;
  endtask

  task automatic ref_hist_lane(int n, int first, int last);
    for (int k = first; k <= last; k++) begin
      if (sample_valid[n][k]) ref_hist_add(n, sample_tie[n][k]);
    end
  endtask

  function automatic logic [15:0] hist_addr(int engine, int bin, bit clear);
    return (clear ? ADDR_HIST_RDCLR : ADDR_HIST_READ) + 16'(engine * 16'h0800) + 16'(bin * 4);
  endfunction

  longint obs_hist [512];
  longint obs_under;
  longint obs_over;

  task automatic read_hist(int engine, int first_bin, int last_bin);
    logic [31:0] data;
    for (int b = 0; b < 512; b++) obs_hist[b] = 0;
    for (int b = first_bin; b <= last_bin; b++) begin
      read_reg(hist_addr(engine, b, 0), data);
      obs_hist[b] = data;
    end
    read_reg(ADDR_HIST_UNDER + 16'(8 * engine), data);
    obs_under = data;
    read_reg(ADDR_HIST_UNDER + 16'(8 * engine + 4), data);
    obs_over = data;
  endtask

  task automatic check_hist_exact(int engine, string label);
    int shown;
    longint total;
    read_hist(engine, 0, 511);
    checks += 514;
    shown = 0;
    total = 0;
    for (int b = 0; b < 512; b++) begin
      total += obs_hist[b];
      if (obs_hist[b] != ref_hist[engine][b]) begin
        if (shown < 6) fail($sformatf("%s: engine %0d bin %0d = %0d, expected %0d", label, engine, b, obs_hist[b], ref_hist[engine][b]));
        else errors++;
        shown++;
      end
    end
    if (obs_under != ref_under[engine] || obs_over != ref_over[engine]) begin
      fail($sformatf("%s: engine %0d under/over = %0d/%0d, expected %0d/%0d", label, engine, obs_under, obs_over,
                     ref_under[engine], ref_over[engine]));
    end
    $display("%s: engine %0d holds %0d samples, %0d bins differ", label, engine, total, shown);
  endtask

  // REFERENCE: COMMON MODE AS BIN RANGES
  // A common-mode sample may use any lane sample within CM_WINDOW of the reference
  // lane's word, so each expected sample is a range of bins. Samples near the end of a
  // strobe episode are optional.
  int  cm_count;
  int  cm_low [MAXW];
  int  cm_high [MAXW];
  bit  cm_required [MAXW];
  int  range_required [512][512];
  int  range_all [512][512];

  task automatic cm_reference(int first [4], int last [4]);
    int pointer [3];
    int epoch;
    real t;
    real last_tag;
    longint low_sum;
    longint high_sum;
    int low_value;
    int high_value;
    int lane_low;
    int lane_high;
    int m;
    int k;
    bit found;
    cm_count = 0;
    for (int i = 0; i < 3; i++) pointer[i] = first[i + 1];
    for (int j = first[0]; j <= last[0]; j++) begin
      if (!sample_valid[0][j] || !sample_member[0][j]) continue;
      epoch = sample_epoch[0][j];
      t = word_time[0][j];
      last_tag = 0.0;
      for (int n = 0; n < 4; n++) begin
        if (lane_epoch[n] < epoch) fail("bench: common-mode epoch without a tag on every lane");
        else if (lane_tag_time[n][epoch - 1] > last_tag) last_tag = lane_tag_time[n][epoch - 1];
      end
      if (t < last_tag - CM_WINDOW) continue;
      low_sum = sample_tie[0][j];
      high_sum = sample_tie[0][j];
      for (int i = 0; i < 3; i++) begin
        m = i + 1;
        while (pointer[i] < last[m] && word_time[m][pointer[i] + 1] <= t - CM_WINDOW) pointer[i]++;
        found = 0;
        lane_low = 0;
        lane_high = 0;
        k = pointer[i];
        while (k <= last[m] && word_time[m][k] <= t + CM_WINDOW) begin
          if (sample_valid[m][k] && sample_epoch[m][k] == epoch) begin
            if (!sample_member[m][k]) fail("bench: common-mode lane left the member set");
            if (!found || sample_tie[m][k] < lane_low) lane_low = sample_tie[m][k];
            if (!found || sample_tie[m][k] > lane_high) lane_high = sample_tie[m][k];
            found = 1;
          end
          k++;
        end
        if (!found) fail($sformatf("bench: no lane %0d sample near %0t", m, t));
        low_sum += lane_low;
        high_sum += lane_high;
      end
      low_value = cm_value(low_sum, 4);
      high_value = cm_value(high_sum, 4);
      cm_low[cm_count] = hist_bin(low_value, hist_offset, hist_shift);
      cm_high[cm_count] = hist_bin(high_value, hist_offset, hist_shift);
      cm_required[cm_count] = (t > last_tag + CM_WINDOW) && (j < last[0] - 3);
      cm_count++;
    end
  endtask

  // Checks an observed histogram against a list of bin ranges: every interval of bins
  // holds at least the required samples that must fall inside it and at most the
  // samples that may reach it.
  task automatic check_hist_ranges(int engine, string label);
    int low_bin;
    int high_bin;
    int shown;
    int a;
    int b;
    longint enclosed;
    longint touching;
    longint observed;
    longint all_items;
    longint required_under;
    longint possible_under;
    longint required_over;
    longint possible_over;
    longint below [512];
    longint above [512];
    longint observed_prefix [513];
    int required_count;
    read_hist(engine, 0, 511);
    checks += 514;
    for (int x = 0; x < 512; x++) begin
      for (int y = 0; y < 512; y++) begin
        range_required[x][y] = 0;
        range_all[x][y] = 0;
      end
    end
    required_under = 0;
    possible_under = 0;
    required_over = 0;
    possible_over = 0;
    all_items = 0;
    for (int i = 0; i < cm_count; i++) begin
      a = clamp_bin(cm_low[i]);
      b = clamp_bin(cm_high[i]);
      range_all[a][b]++;
      all_items++;
      if (cm_required[i]) range_required[a][b]++;
      if (cm_low[i] < 0) possible_under++;
      if (cm_high[i] < 0 && cm_required[i]) required_under++;
      if (cm_high[i] > 511) possible_over++;
      if (cm_low[i] > 511 && cm_required[i]) required_over++;
    end
    if (obs_under < required_under || obs_under > possible_under || obs_over < required_over || obs_over > possible_over) begin
      fail($sformatf("%s: engine %0d under/over %0d/%0d outside %0d..%0d / %0d..%0d", label, engine, obs_under, obs_over,
                     required_under, possible_under, required_over, possible_over));
    end
    // Items entirely below bin a, and entirely above bin b.
    for (int x = 0; x < 512; x++) begin
      below[x] = 0;
      above[x] = 0;
    end
    for (int x = 0; x < 512; x++) begin
      for (int y = x; y < 512; y++) begin
        if (range_all[x][y] != 0) begin
          if (y + 1 < 512) below[y + 1] += range_all[x][y];
          if (x > 0) above[x - 1] += range_all[x][y];
        end
      end
    end
    for (int x = 1; x < 512; x++) below[x] += below[x - 1];
    for (int x = 510; x >= 0; x--) above[x] += above[x + 1];
    observed_prefix[0] = 0;
    for (int x = 0; x < 512; x++) observed_prefix[x + 1] = observed_prefix[x] + obs_hist[x];
    low_bin = 511;
    high_bin = 0;
    for (int x = 0; x < 512; x++) begin
      for (int y = x; y < 512; y++) begin
        if (range_all[x][y] != 0) begin
          if (x < low_bin) low_bin = x;
          if (y > high_bin) high_bin = y;
        end
      end
      if (obs_hist[x] != 0) begin
        if (x < low_bin) low_bin = x;
        if (x > high_bin) high_bin = x;
      end
    end
    shown = 0;
    for (int x = low_bin; x <= high_bin; x++) begin
      enclosed = 0;
      for (int y = x; y <= high_bin; y++) begin
        for (int z = x; z <= y; z++) enclosed += range_required[z][y];
        observed = observed_prefix[y + 1] - observed_prefix[x];
        touching = all_items - below[x] - above[y];
        if (observed < enclosed || observed > touching) begin
          if (shown < 4) fail($sformatf("%s: engine %0d bins %0d..%0d hold %0d, expected %0d..%0d", label, engine, x, y,
                                        observed, enclosed, touching));
          shown++;
        end
      end
    end
    if (shown > 4) errors += shown - 4;
    required_count = 0;
    for (int i = 0; i < cm_count; i++) required_count += cm_required[i];
    $display("%s: engine %0d holds %0d samples against %0d expected ranges, %0d of them required (%0d intervals fail in bins %0d..%0d)",
             label, engine, observed_prefix[512], cm_count, required_count, shown, low_bin, high_bin);
  endtask

  // SNAPSHOT STROBE
  real last_strobe_time = -1000.0;
  int  strobes_sent = 0;

  task automatic pulse_strobe();
    @(negedge clk_core);
    snap_strobe = 1'b1;
    repeat (3) @(negedge clk_core);
    snap_strobe = 1'b0;
  endtask

  // Every running lane idles for its quiet length; the strobe is given while all are
  // idle, so the first word after each quiet stretch carries the tag.
  task automatic strobe_quiet(int quiet [4]);
    while ($realtime - last_strobe_time < 100.0 * period_ns) #(1.0);
    for (int n = 0; n < 4; n++) begin
      lane_quiet_seen[n] = 1'b0;
      if (lane_traffic[n] && lane_clock_run[n]) begin
        lane_quiet[n] = quiet[n];
        lane_expect_tag[n] = 1'b1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (lane_traffic[n] && lane_clock_run[n]) wait (lane_quiet_seen[n]);
    end
    #(3.0);
    pulse_strobe();
    last_strobe_time = $realtime;
    strobes_sent++;
    for (int n = 0; n < 4; n++) wait (lane_quiet[n] == 0);
  endtask

  // Lanes in 'late' start their quiet stretch 'delay' ns after the others, so they
  // also resume and pop their tagged words later.
  task automatic strobe_staggered(logic [3:0] late, real delay);
    while ($realtime - last_strobe_time < 100.0 * period_ns) #(1.0);
    for (int n = 0; n < 4; n++) lane_quiet_seen[n] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (!late[n]) begin
        lane_quiet[n] = 14;
        lane_expect_tag[n] = 1'b1;
      end
    end
    #(delay);
    for (int n = 0; n < 4; n++) begin
      if (late[n]) begin
        lane_quiet[n] = 14;
        lane_expect_tag[n] = 1'b1;
      end
    end
    for (int n = 0; n < 4; n++) wait (lane_quiet_seen[n]);
    #(0.5);
    pulse_strobe();
    last_strobe_time = $realtime;
    strobes_sent++;
    for (int n = 0; n < 4; n++) wait (lane_quiet[n] == 0);
  endtask

  task automatic strobe_all();
    int quiet [4];
    for (int n = 0; n < 4; n++) quiet[n] = 14;
    strobe_quiet(quiet);
  endtask

  // FFT REFERENCE
  int  frame [1024];                        // capture samples, signed 16 bits
  int  window_word [256];
  int  twiddle_word [256];
  int  spec_re [1024];
  int  spec_im [1024];
  int  ref_exponent;
  int  ref_peak_bin [8];
  longint ref_peak_mag [8];
  bit  ref_peak_valid [8];

  function automatic int window_at(int n);
    int i;
    i = (n < 512) ? n : 1023 - n;
    return (i % 2 == 0) ? (window_word[i / 2] & 32'hFFFF) : ((window_word[i / 2] >> 16) & 32'hFFFF);
  endfunction

  task automatic fft_reference();
    int work_re [1024];
    int work_im [1024];
    longint magnitude [512];
    longint largest;
    longint d_re;
    longint d_im;
    longint w_re;
    longint w_im;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int shift;
    int half;
    int e;
    int count;
    for (int n = 0; n < 1024; n++) begin
      work_re[n] = int'((longint'(frame[n]) * longint'(window_at(n)) + 32768) >>> 16);
      work_im[n] = 0;
    end
    ref_exponent = 0;
    for (int s = 0; s < 10; s++) begin
      largest = 0;
      for (int n = 0; n < 1024; n++) begin
        if (work_re[n] > largest) largest = work_re[n];
        if (-work_re[n] > largest) largest = -work_re[n];
        if (work_im[n] > largest) largest = work_im[n];
        if (-work_im[n] > largest) largest = -work_im[n];
      end
      shift = (largest <= 8192) ? 0 : (largest <= 16384) ? 1 : 2;
      ref_exponent += shift;
      half = 1 << (9 - s);
      for (int i = 0; i < 1024; i++) begin
        if ((i & half) != 0) continue;
        a_re = work_re[i] >>> shift;
        a_im = work_im[i] >>> shift;
        b_re = work_re[i + half] >>> shift;
        b_im = work_im[i + half] >>> shift;
        e = (i % half) << s;
        if (e < 256) begin
          w_re = sign_extend(twiddle_word[e], 16);
          w_im = sign_extend(twiddle_word[e] >> 16, 16);
        end else begin
          w_re = -sign_extend(twiddle_word[e - 256] >> 16, 16);
          w_im = sign_extend(twiddle_word[e - 256], 16);
        end
        d_re = a_re - b_re;
        d_im = a_im - b_im;
        work_re[i] = sign_extend(a_re + b_re, 16);
        work_im[i] = sign_extend(a_im + b_im, 16);
        work_re[i + half] = sign_extend((d_re * w_re + d_im * w_im + 8192) >>> 14, 16);
        work_im[i + half] = sign_extend((d_im * w_re - d_re * w_im + 8192) >>> 14, 16);
      end
    end
    for (int k = 0; k < 1024; k++) begin
      spec_re[k] = work_re[bitrev10(k)];
      spec_im[k] = work_im[bitrev10(k)];
    end
    for (int k = 0; k < 512; k++) magnitude[k] = longint'(spec_re[k]) * spec_re[k] + longint'(spec_im[k]) * spec_im[k];
    count = 0;
    for (int p = 0; p < 8; p++) begin
      ref_peak_valid[p] = 1'b0;
      ref_peak_bin[p] = 0;
      ref_peak_mag[p] = 0;
    end
    for (int k = 1; k <= 510; k++) begin
      if (magnitude[k] > magnitude[k - 1] && magnitude[k] > magnitude[k + 1]) begin
        for (int p = 0; p < 8; p++) begin
          if (!ref_peak_valid[p] || magnitude[k] > ref_peak_mag[p]) begin
            for (int q = 7; q > p; q--) begin
              ref_peak_valid[q] = ref_peak_valid[q - 1];
              ref_peak_bin[q] = ref_peak_bin[q - 1];
              ref_peak_mag[q] = ref_peak_mag[q - 1];
            end
            ref_peak_valid[p] = 1'b1;
            ref_peak_bin[p] = k;
            ref_peak_mag[p] = magnitude[k];
            break;
          end
        end
      end
    end
  endtask

  task automatic make_tables_hann();
    int w [512];
    real c;
    real s;
    for (int n = 0; n < 512; n++) begin
      s = $sin(3.141592653589793 * n / 1024.0);
      w[n] = $rtoi($floor(65535.0 * s * s + 0.5));
    end
    for (int i = 0; i < 256; i++) window_word[i] = (w[2 * i + 1] << 16) | w[2 * i];
    for (int e = 0; e < 256; e++) begin
      c = 16384.0 * $cos(6.283185307179586 * e / 1024.0);
      s = 16384.0 * $sin(6.283185307179586 * e / 1024.0);
      twiddle_word[e] = ((($rtoi($floor(s + 0.5))) & 32'hFFFF) << 16) | (($rtoi($floor(c + 0.5))) & 32'hFFFF);
    end
  endtask

  task automatic load_tables();
    for (int i = 0; i < 256; i++) write_reg(ADDR_WINDOW + 16'(4 * i), window_word[i]);
    for (int i = 0; i < 256; i++) write_reg(ADDR_TWIDDLE + 16'(4 * i), twiddle_word[i]);
  endtask

  // Starts a transform and waits for done; returns FFT_CYCLES.
  task automatic run_fft(input int lane, output int cycles);
    logic [31:0] data;
    logic [31:0] running;
    int guard;
    write_reg(ADDR_FFT_CTRL, 32'h100 | lane);
    read_reg(ADDR_FFT_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0) fail($sformatf("FFT_STATUS after START = 0x%08h, expected busy", data));
    // START clears the peak list and the cycle count, which then counts up.
    check_reg(ADDR_PEAK, 0);
    check_reg(ADDR_PEAK + 16'd60, 0);
    read_reg(ADDR_FFT_CYCLES, data);
    running = data;
    read_reg(ADDR_FFT_CYCLES, data);
    if (running == 0 || data <= running || data > 2999) fail($sformatf("FFT_CYCLES while busy %0d then %0d", running, data));
    guard = 0;
    do begin
      #(200.0);
      read_reg(ADDR_FFT_STATUS, data);
      guard++;
    end while (data[0] && guard < 100);
    if (data[1:0] !== 2'b10) fail($sformatf("FFT_STATUS after the transform = 0x%08h", data));
    if (data[12:8] !== 5'(ref_exponent)) fail($sformatf("EXPONENT = %0d, expected %0d", data[12:8], ref_exponent));
    read_reg(ADDR_FFT_CYCLES, data);
    cycles = data[15:0];
    if (cycles > 2999 || cycles < 2560) fail($sformatf("FFT_CYCLES = %0d, outside 2560..2999", cycles));
  endtask

  task automatic check_spectrum(string label, int stride = 1);
    logic [31:0] data;
    logic [31:0] expected;
    int shown;
    shown = 0;
    for (int k = 0; k < 1024; k += stride) begin
      read_reg(ADDR_SPECTRUM + 16'(4 * k), data);
      checks++;
      expected = {16'(spec_im[k]), 16'(spec_re[k])};
      if (data !== expected) begin
        if (shown < 6) fail($sformatf("%s: spectrum bin %0d = 0x%08h, expected 0x%08h", label, k, data, expected));
        else errors++;
        shown++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      read_reg(ADDR_PEAK + 16'(8 * p), data);
      expected = {ref_peak_valid[p], 22'd0, 9'(ref_peak_bin[p])};
      if (data !== expected) fail($sformatf("%s: PEAK_BIN %0d = 0x%08h, expected 0x%08h", label, p, data, expected));
      read_reg(ADDR_PEAK + 16'(8 * p + 4), data);
      if (data !== 32'(ref_peak_mag[p])) fail($sformatf("%s: PEAK_MAG %0d = 0x%08h, expected 0x%08h", label, p, data, 32'(ref_peak_mag[p])));
    end
    $display("%s: spectrum and peaks compared, exponent %0d, %0d bins differ", label, ref_exponent, shown);
  endtask

  // FFT VECTORS
  logic [15:0] vector_in [1024];
  logic [31:0] vector_out [1024];
  logic [31:0] vector_meta [18];
  logic [31:0] vector_table [256];

  // A missing file leaves the sentinel in place, and the case then fails.
  localparam logic [31:0] SENTINEL = 32'hDEAD_BEEF;

  task automatic load_vector_table(string name, bit twiddle);
    vector_table[255] = SENTINEL;
    $readmemh(name, vector_table);
    if (vector_table[255] === SENTINEL) begin
      fail($sformatf("vector file %s missing or short", name));
      return;
    end
    for (int i = 0; i < 256; i++) begin
      if (twiddle) twiddle_word[i] = vector_table[i];
      else window_word[i] = vector_table[i];
    end
  endtask

  // Writes one case into lane 'lane' over the capture window, transforms it and compares
  // the result with the vectors and with the bench's own reference.
  task automatic fft_vector_case(string name, int lane);
    string prefix;
    logic [31:0] data;
    int cycles;
    int mismatches;
    prefix = {"tests/cases/fft_", name};
    vector_in[1023] = SENTINEL[15:0];
    vector_out[1023] = SENTINEL;
    vector_meta[17] = SENTINEL;
    $readmemh({prefix, "_in.hex"}, vector_in);
    $readmemh({prefix, "_out.hex"}, vector_out);
    $readmemh({prefix, "_meta.hex"}, vector_meta);
    if (vector_in[1023] === SENTINEL[15:0] || vector_out[1023] === SENTINEL || vector_meta[17] === SENTINEL) begin
      fail($sformatf("vector files for %s missing or short", name));
      return;
    end
    load_vector_table(vector_meta[0] == 0 ? "tests/cases/fft_window_hann.hex" : "tests/cases/fft_window_flat.hex", 0);
    for (int i = 0; i < 256; i++) write_reg(ADDR_WINDOW + 16'(4 * i), window_word[i]);
    for (int s = 0; s < 1024; s++) begin
      frame[s] = sign_extend(vector_in[s], 16);
      write_reg(ADDR_CAPTURE + 16'(lane * 16'h1000) + 16'(4 * s), 32'(frame[s]));
    end
    for (int s = 0; s < 1024; s += 37) begin
      read_reg(ADDR_CAPTURE + 16'(lane * 16'h1000) + 16'(4 * s), data);
      if (data !== 32'(frame[s])) fail($sformatf("%s: capture lane %0d sample %0d = 0x%08h, expected 0x%08h", name, lane, s, data, 32'(frame[s])));
    end
    fft_reference();
    mismatches = 0;
    for (int k = 0; k < 1024; k++) begin
      if (vector_out[k] !== {16'(spec_im[k]), 16'(spec_re[k])}) mismatches++;
    end
    if (vector_meta[1] != ref_exponent) mismatches++;
    for (int p = 0; p < 8; p++) begin
      if (vector_meta[2 + 2 * p] !== {ref_peak_valid[p], 22'd0, 9'(ref_peak_bin[p])}) mismatches++;
      if (vector_meta[3 + 2 * p] !== 32'(ref_peak_mag[p])) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("bench: %s vectors and the bench reference differ in %0d items", name, mismatches));
    // Compare against the vectors from here on.
    for (int k = 0; k < 1024; k++) begin
      spec_re[k] = sign_extend(vector_out[k], 16);
      spec_im[k] = sign_extend(vector_out[k] >> 16, 16);
    end
    ref_exponent = vector_meta[1];
    for (int p = 0; p < 8; p++) begin
      ref_peak_valid[p] = vector_meta[2 + 2 * p][31];
      ref_peak_bin[p] = vector_meta[2 + 2 * p][8:0];
      ref_peak_mag[p] = vector_meta[3 + 2 * p];
    end
    run_fft(lane, cycles);
    $display("FFT %s: lane %0d, %0d cycles", name, lane, cycles);
    check_spectrum(name);
  endtask

  // COMMON SETUP
  task automatic program_tie(int shift, int gain);
    freq_shift = shift;
    vote_gain = gain;
    write_reg(ADDR_TIE_CFG, (gain << 4) | shift);
  endtask

  task automatic program_hist(int offset, int shift);
    hist_offset = offset;
    hist_shift = shift;
    write_reg(ADDR_HIST_CFG, (shift << 16) | (offset & 32'hFFFF));
  endtask

  task automatic clear_all_hist();
    write_reg(ADDR_HIST_CLEAR, 32'h1F);
    for (int e = 0; e < 5; e++) ref_hist_clear(e);
  endtask

  // Waits for traffic to drain through every pipeline.
  task automatic drain();
    traffic(0);
    #(80.0);
  endtask

  task automatic check_fault(logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] data;
    read_reg(ADDR_FAULT, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: FAULT = 0x%08h, expected 0x%08h (mask 0x%08h)", label, data, expected, mask));
  endtask

  task automatic check_lane_status(logic [15:0] expected, logic [15:0] mask, string label);
    logic [31:0] data;
    read_reg(ADDR_LANE_STATUS, data);
    if ((data[15:0] & mask) !== (expected & mask)) begin
      fail($sformatf("%s: LANE_STATUS = 0x%04h, expected 0x%04h (mask 0x%04h)", label, data[15:0], expected, mask));
    end
  endtask

  // TEST HELPERS
  int  phase_first [4];

  task automatic mark_first();
    for (int n = 0; n < 4; n++) phase_first[n] = word_count[n];
  endtask

  task automatic reference_lanes(int first [4]);
    for (int n = 0; n < 4; n++) begin
      ref_hist_clear(n);
      tie_reset_state(n);
      tie_reference(n, first[n], word_count[n] - 1);
      ref_hist_lane(n, first[n], word_count[n] - 1);
    end
  endtask

  task automatic check_lanes_exact(string label);
    for (int n = 0; n < 4; n++) check_hist_exact(n, label);
  endtask

  task automatic check_common_mode(int first [4], string label);
    int last [4];
    for (int n = 0; n < 4; n++) last[n] = word_count[n] - 1;
    cm_reference(first, last);
    check_hist_ranges(4, label);
  endtask

  // Builds a capture frame from lane n's samples: the first sample with origin = 1 at
  // or after word 'first', then every decim-th sample.
  task automatic capture_reference(int n, int first, int decim);
    int k;
    int kept;
    int skip;
    k = first;
    while (k < word_count[n] && !(sample_valid[n][k] && sample_origin[n][k])) k++;
    kept = 0;
    skip = 0;
    while (k < word_count[n] && kept < 1024) begin
      if (sample_valid[n][k]) begin
        if (skip == 0) begin
          frame[kept] = sample_tie[n][k];
          kept++;
        end
        skip = (skip + 1) % decim;
      end
      k++;
    end
    if (kept < 1024) fail($sformatf("bench: lane %0d capture reference has only %0d samples", n, kept));
  endtask

  task automatic check_capture(int n, int stride, string label);
    logic [31:0] data;
    int shown;
    shown = 0;
    for (int s = 0; s < 1024; s += stride) begin
      read_reg(ADDR_CAPTURE + 16'(n * 16'h1000) + 16'(4 * s), data);
      checks++;
      if (data !== 32'(frame[s])) begin
        if (shown < 4) fail($sformatf("%s: capture lane %0d sample %0d = 0x%08h, expected 0x%08h", label, n, s, data, 32'(frame[s])));
        else errors++;
        shown++;
      end
    end
  endtask

  task automatic wait_capture_done(logic [3:0] lanes);
    logic [31:0] data;
    int guard;
    guard = 0;
    do begin
      #(300.0);
      read_reg(ADDR_CAP_STATUS, data);
      guard++;
    end while ((data[7:4] & lanes) != lanes && guard < 100);
    if ((data[7:4] & lanes) != lanes || (data[3:0] & lanes) != 0) fail($sformatf("CAP_STATUS = 0x%08h, lanes %b not done", data, lanes));
  endtask

  task automatic lanes_ppm(real ppm [4], real spread, int shift);
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = 1.0 / (0.875 * (1.0 + ppm[n] * 1.0e-6));
      lane_spread[n] = spread;
      lane_spread_phase[n] = (n == 1 || n == 2) ? 0.5 : 0.0;
      lane_freq_base[n] = $rtoi($floor(ppm[n] * 1.0e-6 * 8192.0 * (2.0 ** shift) + 0.5));
      lane_freq_track[n] = -spread * 8192.0 * (2.0 ** shift);
    end
  endtask

  // TEST: WORKLOAD
  // A capture armed with START_ON_TAG = 0 and DECIM = 2 keeps every 16th sample from
  // the first sample after the ARM.
  task automatic check_decimated_capture(int n, real arm_start, real arm_end);
    logic [31:0] first [3];
    int start_word;
    int found;
    reference_lanes(phase_first);
    for (int s = 0; s < 3; s++) read_reg(ADDR_CAPTURE + 16'(n * 16'h1000) + 16'(4 * s), first[s]);
    found = 0;
    start_word = -1;
    for (int k = phase_first[n]; k < word_count[n] - 40; k++) begin
      if (word_time[n][k] > arm_start - 40.0 && word_time[n][k] < arm_end + 5.0 && sample_valid[n][k] &&
          first[0] == 32'(sample_tie[n][k]) && first[1] == 32'(sample_tie[n][k + 16]) && first[2] == 32'(sample_tie[n][k + 32])) begin
        start_word = k;
        found++;
      end
    end
    if (found == 0) begin
      fail($sformatf("DECIM 2 capture on lane %0d matches no run of samples after the ARM", n));
      return;
    end
    for (int s = 0; s < 1024; s++) frame[s] = sample_tie[n][start_word + 16 * s];
    check_capture(n, 7, "DECIM 2 capture");
  endtask

  task automatic test_workload();
    real ppm [4] = '{120.0, -250.0, 300.0, -80.0};
    real arm_start;
    real arm_end;
    int cycles;
    spread_period = 3000.0;
    lanes_ppm(ppm, 0.003, 9);
    for (int n = 0; n < 4; n++) begin
      lane_sine_amp[n] = 18.0 + 4 * n;
      lane_sine_period[n] = 180.0 + 70.0 * n;
      lane_vote_mode[n] = 2;
      lane_vote_a[n] = 24;
    end
    program_tie(9, 4);
    program_hist(-3, 1);
    write_reg(ADDR_CM_THRESH, 32'h7FFF);
    make_tables_hann();
    load_tables();
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    traffic(1);
    wait_words(40);
    write_reg(ADDR_CAP_CTRL, 32'h4F | (1 << 4));
    strobe_all();
    wait_words(40);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    write_reg(ADDR_ALARM_EN, 32'h1F);
    alarm_expected = 5'b0;
    alarm_watch = 1;
    wait_capture_done(4'hF);
    reference_lanes(phase_first);
    capture_reference(2, phase_first[2], 4);
    fft_reference();
    run_fft(2, cycles);
    $display("FIGURE fft_cycles %0d", cycles);
    check_spectrum("workload lane 2");
    for (int n = 0; n < 4; n++) begin
      if (n == 2) continue;
      capture_reference(n, phase_first[n], 4);
      check_capture(n, 13, "workload");
    end
    arm_start = $realtime;
    write_reg(ADDR_CAP_CTRL, 32'h28);
    arm_end = $realtime;
    check_reg(ADDR_CAP_STATUS, 32'h78, 32'hFF);
    check_reg(ADDR_CAP_CTRL, 32'h20);
    wait_capture_done(4'h8);
    alarm_watch = 0;
    check_fault(0, 32'h1FFFF, "workload");
    check_decimated_capture(3, arm_start, arm_end);
    drain();
    reference_lanes(phase_first);
    check_lanes_exact("workload");
    check_common_mode(phase_first, "workload common mode");
  endtask

  // TEST: FASTEST LANE RATE
  task automatic test_fastlane();
    int total;
    lanes_plain(0);
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = 1.140;
      lane_freq_base[n] = 629 - 300 * n;
      lane_sine_amp[n] = 30.0;
      lane_sine_period[n] = 97.0 + 31.0 * n;
      lane_vote_mode[n] = 2;
      lane_vote_a[n] = 40;
    end
    program_tie(8, 5);
    program_hist(0, 1);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    write_reg(ADDR_ALARM_EN, 32'h1F);
    #(60.0);
    check_fault(32'h4444, 32'h1FFFF, "fastlane idle lanes time out");
    mark_first();
    traffic(1);
    wait_words(40);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    check_fault(0, 32'h1FFFF, "fastlane cleared");
    alarm_expected = 5'b0;
    alarm_watch = 1;
    wait_words(2500);
    alarm_watch = 0;
    check_fault(0, 32'h1FFFF, "fastlane");
    check_lane_status(16'hAAAA, 16'hFFFF, "fastlane");
    drain();
    reference_lanes(phase_first);
    total = 0;
    for (int n = 0; n < 4; n++) total += word_count[n] - phase_first[n];
    $display("fastlane: %0d words sent", total);
    check_lanes_exact("fastlane");
    check_hist_exact(4, "fastlane common mode");
  endtask

  // TEST: PPM OFFSETS WITH SPREAD
  task automatic test_ppm();
    real ppm [4] = '{300.0, -300.0, 300.0, -300.0};
    spread_period = 3000.0;
    lanes_ppm(ppm, 0.005, 9);
    for (int n = 0; n < 4; n++) begin
      lane_sine_amp[n] = 25.0;
      lane_sine_period[n] = 400.0 + 100.0 * n;
      lane_vote_mode[n] = 2;
      lane_vote_a[n] = 20;
    end
    program_tie(9, 4);
    program_hist(0, 2);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    traffic(1);
    wait_words(30);
    strobe_all();
    wait_words(40);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    write_reg(ADDR_ALARM_EN, 32'h1F);
    alarm_expected = 5'b0;
    alarm_watch = 1;
    check_lane_status(16'h3333, 16'hFFFF, "ppm members");
    wait_words(3600);
    alarm_watch = 0;
    check_fault(0, 32'h1FFFF, "ppm");
    drain();
    reference_lanes(phase_first);
    check_lanes_exact("ppm");
    check_common_mode(phase_first, "ppm common mode");
  endtask

  // TEST: VALID GAPS
  task automatic gap_all(int length);
    for (int n = 1; n < 4; n++) lane_quiet[n] = length;
    #(3.5);
    lane_quiet[0] = length;
    for (int n = 0; n < 4; n++) wait (lane_quiet[n] == 0);
  endtask

  task automatic test_gaps();
    int limit;
    lanes_plain(0);
    lane_freq_base[0] = 10486;
    lane_freq_base[1] = -10486;
    lane_freq_base[2] = 10486 + 77;
    lane_freq_base[3] = -10486 - 131;
    for (int n = 0; n < 4; n++) begin
      lane_sine_amp[n] = 20.0;
      lane_sine_period[n] = 150.0 + 40.0 * n;
      lane_vote_mode[n] = 2;
      lane_vote_a[n] = 16;
    end
    program_tie(8, 4);
    program_hist(0, 1);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    traffic(1);
    wait_words(30);
    strobe_all();
    wait_words(40);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    gap_all(1);
    wait_words(60);
    gap_all(3);
    wait_words(60);
    gap_all(1);
    wait_words(5);
    gap_all(3);
    wait_words(60);
    check_fault(0, 32'h1FFFF, "gaps of 1 and 3");
    check_lane_status(16'h3333, 16'hFFFF, "gaps of 1 and 3");
    gap_all(15);
    wait_words(60);
    check_fault(32'h2222, 32'h1FFFF, "gap of 15");
    check_lane_status(16'hAAAA, 16'hFFFF, "gap of 15");
    write_reg(ADDR_FAULT, 32'h1FFFF);
    strobe_all();
    wait_words(60);
    check_lane_status(16'h3333, 16'hFFFF, "rejoined");
    gap_all(20);
    wait_words(60);
    check_fault(32'h2222, 32'h1FFFF, "gap of 20");
    strobe_all();
    wait_words(100);
    drain();
    reference_lanes(phase_first);
    // The phase model must keep TIE continuous over gaps below 15 for this to mean anything.
    limit = 2 * 20 + 8 + 4;
    for (int n = 0; n < 4; n++) begin
      for (int k = phase_first[n]; k < word_count[n]; k++) begin
        if (sample_valid[n][k] && (sample_tie[n][k] > limit || sample_tie[n][k] < -limit)) begin
          fail($sformatf("bench: lane %0d reference TIE %0d at word %0d jumps", n, sample_tie[n][k], k));
          break;
        end
      end
    end
    check_lanes_exact("gaps");
    check_common_mode(phase_first, "gaps common mode");
  endtask

  // TEST: READ-AND-CLEAR DURING ACQUISITION
  task automatic test_rdclr();
    logic [31:0] data;
    longint taken [2][512];
    int engines [2] = '{0, 3};
    real clear_start;
    real clear_end;
    int low;
    int high;
    int even;
    int odd;
    lanes_plain(3 * 256);
    lane_freq_base[0] = 700;
    lane_freq_base[3] = -333;
    for (int n = 0; n < 4; n += 3) begin
      lane_sine_amp[n] = 30.0;
      lane_sine_period[n] = 230.0 + 50.0 * n;
      lane_vote_mode[n] = 2;
      lane_vote_a[n] = 40;
    end
    lane_vote_mode[1] = 3;
    lane_vote_a[1] = 10;
    lane_vote_b[1] = 11;
    lane_vote_mode[2] = 0;
    lane_vote_a[2] = 20;
    program_tie(8, 8);
    program_hist(0, 0);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    traffic(1);
    wait_words(20);
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < 512; b++) begin
        read_reg(hist_addr(engines[i], b, 1), data);
        taken[i][b] = data;
      end
    end
    // Clear lanes 1 and 2 in mid-burst.
    clear_start = $realtime;
    write_reg(ADDR_HIST_CLEAR, 32'h6);
    clear_end = $realtime;
    wait_words(300);
    drain();
    reference_lanes(phase_first);
    for (int i = 0; i < 2; i++) begin
      read_hist(engines[i], 0, 511);
      for (int b = 0; b < 512; b++) begin
        if (obs_hist[b] + taken[i][b] != ref_hist[engines[i]][b]) begin
          fail($sformatf("rdclr: engine %0d bin %0d read %0d + %0d, expected %0d", engines[i], b, taken[i][b], obs_hist[b],
                         ref_hist[engines[i]][b]));
        end
      end
      if (obs_under != ref_under[engines[i]] || obs_over != ref_over[engines[i]]) fail("rdclr: under/over differ");
      checks += 514;
      // A second read-and-clear pass must find every bin empty.
      for (int b = 0; b < 512; b += 7) begin
        read_reg(hist_addr(engines[i], b, 1), data);
        if (data != obs_hist[b]) fail($sformatf("rdclr: engine %0d bin %0d read-and-clear %0d, read %0d", engines[i], b, data, obs_hist[b]));
        read_reg(hist_addr(engines[i], b, 0), data);
        if (data != 0) fail($sformatf("rdclr: engine %0d bin %0d = %0d after read-and-clear", engines[i], b, data));
      end
    end
    // Same-bin burst: lane 2 sits in bin 276, neighbours 266 and 267 alternate on lane 1.
    for (int n = 1; n <= 2; n++) begin
      low = 0;
      high = 0;
      for (int k = phase_first[n]; k < word_count[n]; k++) begin
        if (word_time[n][k] > clear_end + 1.0) low++;
        if (word_time[n][k] > clear_start - 40.0) high++;
      end
      read_hist(n, 0, 511);
      if (n == 2) begin
        even = obs_hist[276];
        if (even < low || even > high) fail($sformatf("rdclr: bin 276 after the clear = %0d, expected %0d..%0d", even, low, high));
        obs_hist[276] = 0;
      end else begin
        even = obs_hist[266];
        odd = obs_hist[267];
        if (even + odd < low || even + odd > high || even - odd > 1 || odd - even > 1) begin
          fail($sformatf("rdclr: bins 266/267 after the clear = %0d/%0d, expected a sum in %0d..%0d", even, odd, low, high));
        end
        obs_hist[266] = 0;
        obs_hist[267] = 0;
      end
      for (int b = 0; b < 512; b++) begin
        if (obs_hist[b] != 0) fail($sformatf("rdclr: engine %0d bin %0d = %0d after the clear", n, b, obs_hist[b]));
      end
      if (obs_under != 0 || obs_over != 0) fail("rdclr: under/over after the clear");
      $display("rdclr: engine %0d after the clear holds %0d in %0d..%0d", n, (n == 2) ? even : even + odd, low, high);
    end
  endtask

  // TEST: RESETS
  // Every word carries a label (its vote sum, TIE = vote with VOTE_GAIN 8 and an exact
  // ramp), so each word's count is visible in one bin. Per phase a word is counted
  // surely, surely not, or either way near a reset edge.
  real sure_from [4];                       // words at or after this time are counted
  real none_before [4];                     // words before this time are not
  real none_from [4];                       // words in [none_from, none_to) are not
  real none_to [4];

  task automatic bounds_default();
    for (int n = 0; n < 4; n++) begin
      sure_from[n] = -1.0;
      none_before[n] = -1.0;
      none_from[n] = 0.0;
      none_to[n] = 0.0;
    end
  endtask

  // Words before early_sure are counted surely as well.
  task automatic check_labels(int n, string label, real early_sure = -1.0);
    int low [512];
    int high [512];
    real t;
    longint total;
    for (int b = 0; b < 512; b++) begin
      low[b] = 0;
      high[b] = 0;
    end
    for (int k = phase_first[n]; k < word_count[n]; k++) begin
      t = word_time[n][k];
      if (t < none_before[n] || (t >= none_from[n] && t < none_to[n])) continue;
      high[word_vote[n][k] + 256]++;
      if (t >= sure_from[n] || t < early_sure) low[word_vote[n][k] + 256]++;
    end
    read_hist(n, 196, 316);
    checks += 123;
    total = 0;
    for (int b = 196; b <= 316; b++) begin
      total += obs_hist[b];
      if (obs_hist[b] < low[b] || obs_hist[b] > high[b]) begin
        fail($sformatf("%s: lane %0d label bin %0d = %0d, expected %0d..%0d", label, n, b, obs_hist[b], low[b], high[b]));
      end
    end
    if (obs_under != 0 || obs_over != 0) fail($sformatf("%s: lane %0d under/over %0d/%0d", label, n, obs_under, obs_over));
    $display("%s: lane %0d holds %0d words", label, n, total);
  endtask

  task automatic labels_restart();
    for (int n = 0; n < 4; n++) lane_label[n] = 0;
    mark_first();
    bounds_default();
  endtask

  // Leaves the snapshot toggle at 'level' after the phase's own strobe. The extra strobe
  // is given while the lanes are idle, so its tag lands on the first word.
  bit parity_strobe;

  task automatic strobe_parity(bit level);
    parity_strobe = strobes_sent % 2 == int'(level);
    if (parity_strobe) begin
      while ($realtime - last_strobe_time < 100.0 * period_ns) #(1.0);
      pulse_strobe();
      last_strobe_time = $realtime;
      strobes_sent++;
    end
  endtask

  task automatic program_resets_config();
    write_reg(ADDR_TIE_CFG, 32'h88);
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
  endtask

  // Starts a phase with every lane a member and the snapshot toggle at 'level'.
  task automatic reset_phase_start(bit level = 1);
    drain();
    strobe_parity(level);
    clear_all_hist();
    write_reg(ADDR_FAULT, 32'h1FFFF);
    labels_restart();
    // The lanes start 2.5 ns apart, so the tagged first words pop in separate cycles
    // (same-cycle tags after a silent strobe are covered by test=strobe).
    for (int n = 0; n < 4; n++) begin
      lane_traffic[n] = 1'b1;
      if (parity_strobe) #(2.5);
    end
    wait_words(4);
    strobe_all();
    wait_words(8);
    write_reg(ADDR_FAULT, 32'h1FFFF);
  endtask

  task automatic read_at_release(logic [15:0] addr, logic [31:0] expected, string label);
    logic [31:0] data;
    logic [1:0] resp;
    int guard;
    // Presented in the first clk_cfg cycle after the release.
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    guard = 0;
    while (s_axi_arvalid) begin
      cfg_step();
      if (s_axi_arready) begin
        cfg_step();
        s_axi_arvalid = 1'b0;
      end
      guard++;
      if (guard > 500) begin
        fail({label, ": read after release not accepted"});
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    while (!s_axi_rvalid && guard < 1000) begin
      cfg_step();
      guard++;
    end
    if (s_axi_rresp !== RESP_OKAY || s_axi_rdata !== expected) begin
      fail($sformatf("%s: read after release 0x%08h resp %b, expected 0x%08h", label, s_axi_rdata, s_axi_rresp, expected));
    end
  endtask

  task automatic write_at_release(logic [15:0] addr, logic [31:0] data, string label);
    int guard;
    // Presented in the first clk_cfg cycle after the release, with both channels at once.
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    guard = 0;
    while (s_axi_awvalid) begin
      cfg_step();
      if (s_axi_awready !== s_axi_wready) fail({label, ": AWREADY and WREADY differ"});
      if (s_axi_awready) begin
        cfg_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      guard++;
      if (guard > 500) begin
        fail({label, ": write after release not accepted"});
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    while (!s_axi_bvalid && guard < 1000) begin
      cfg_step();
      guard++;
    end
    if (!s_axi_bvalid || s_axi_bresp !== RESP_OKAY) fail($sformatf("%s: write after release resp %b valid %b", label, s_axi_bresp, s_axi_bvalid));
  endtask

  // A write and a read of the same register presented together in the first cycle after a
  // release: the write goes first, so the read returns the new value.
  task automatic access_at_release(logic [15:0] addr, logic [31:0] data, string label);
    fork
      write_at_release(addr, data, label);
      read_at_release(addr, data, label);
    join
  endtask

  task automatic lane_reset_phase(int lane);
    real assert_time;
    real release_time;
    int other;
    reset_phase_start();
    wait_words(20);
    #(0.37 * lane);
    rst_lane_n[lane] = 1'b0;
    assert_time = $realtime;
    #(11.3);
    rst_lane_n[lane] = 1'b1;
    release_time = $realtime;
    access_at_release(ADDR_CM_THRESH, 32'hFFF0 | lane, $sformatf("lane %0d reset", lane));
    wait_words(100);
    check_fault(32'h8 << (4 * lane), 32'h8888, $sformatf("lane %0d reset", lane));
    check_lane_status((16'h1111 & ~(16'h1 << (4 * lane))) | (16'h8 << (4 * lane)), 16'hDDDD, $sformatf("lane %0d reset, no new tag", lane));
    drain();
    none_from[lane] = assert_time + 4.0 * lane_period[lane];
    none_to[lane] = release_time;
    sure_from[lane] = release_time + 40.0;
    check_labels(lane, $sformatf("lane %0d reset", lane), assert_time - 30.0);
    other = (lane + 1) % 4;
    check_labels(other, $sformatf("lane %0d reset, lane %0d", lane, other));
    check_cm_continues(lane, release_time);
  endtask


  // After a lane reset the other lanes stay members, so common-mode samples go on. A
  // false tag on the reset lane would open a strobe episode and stop them.
  task automatic check_cm_continues(int lane, real release_time);
    int reference;
    int low;
    longint total;
    reference = (lane == 0) ? 1 : 0;
    low = 0;
    for (int k = phase_first[reference]; k < word_count[reference] - 4; k++) begin
      if (word_time[reference][k] > release_time + 80.0) low++;
    end
    read_hist(4, 190, 322);
    total = obs_under + obs_over;
    for (int b = 190; b <= 322; b++) total += obs_hist[b];
    if (total < low) fail($sformatf("lane %0d reset: %0d common-mode samples, expected at least %0d", lane, total, low));
    $display("lane %0d reset: %0d common-mode samples, at least %0d expected", lane, total, low);
  endtask

  task automatic cfg_reset_phase();
    logic [31:0] data;
    reset_phase_start();
    wait_words(20);
    // A read in flight when the clk_cfg reset arrives is cancelled.
    cfg_step();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) cfg_step();
    cfg_step();
    s_axi_arvalid = 1'b0;
    #(0.3);
    rst_cfg_n = 1'b0;
    #(9.1);
    rst_cfg_n = 1'b1;
    fork
      read_at_release(ADDR_TIE_CFG, 32'h88, "clk_cfg reset");
      write_at_release(ADDR_CM_THRESH, 32'h1234, "clk_cfg reset");
    join
    check_reg(ADDR_CM_THRESH, 32'h1234);
    write_reg(ADDR_CM_THRESH, 32'hFFFF);
    read_reg(ADDR_HIST_EN, data);
    if (data !== 32'h1F) fail($sformatf("clk_cfg reset: HIST_EN = 0x%08h", data));
    wait_words(60);
    check_fault(0, 32'h1FFFF, "clk_cfg reset");
    check_lane_status(16'h1111, 16'hDDDD, "clk_cfg reset");
    drain();
    for (int n = 0; n < 4; n++) check_labels(n, "clk_cfg reset");
  endtask

  task automatic check_core_reset_values(string label);
    check_reg(ADDR_LANE_EN, 0);
    check_reg(ADDR_TIE_CFG, 32'h8);
    check_reg(ADDR_HIST_CFG, 0);
    check_reg(ADDR_HIST_EN, 0);
    check_reg(ADDR_FAULT, 0);
    check_reg(ADDR_ALARM_EN, 0);
    check_reg(ADDR_CM_THRESH, 32'hFFFF);
    check_reg(ADDR_SNAP_COUNT, 0);
    check_reg(ADDR_ALARM_MASK, 32'hF);
    check_reg(ADDR_CAP_CTRL, 0);
    check_reg(ADDR_CAP_STATUS, 32'h0, 32'hFF);
    check_reg(ADDR_FFT_CTRL, 0);
    check_reg(ADDR_FFT_STATUS, 0, 32'h3);
    check_reg(ADDR_FFT_CYCLES, 0);
    if (alarm !== 5'b0) fail({label, ": alarm after the core reset"});
  endtask

  task automatic core_reset_phase();
    real assert_time;
    real program_time;
    int guard;
    reset_phase_start();
    // Registers away from their reset values, and a transform running, when the reset hits.
    write_reg(ADDR_ALARM_EN, 32'h1F);
    write_reg(ADDR_CM_THRESH, 32'h1234);
    write_reg(ADDR_CAP_CTRL, 32'h60);
    write_reg(ADDR_HIST_CFG, 32'h5_0321);
    write_reg(ADDR_FFT_CTRL, 32'h103);
    wait_words(10);
    // A read accepted just before the core reset is answered, with SLVERR or the data.
    cfg_step();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) cfg_step();
    cfg_step();
    s_axi_arvalid = 1'b0;
    rst_core_n = 1'b0;
    assert_time = $realtime;
    // A strobe during the reset, held high across the release, is no rising edge.
    #(2.0);
    snap_strobe = 1'b1;
    guard = 0;
    while (!s_axi_rvalid && guard < 200) begin
      if (guard == 2) traffic(0);
      cfg_step();
      guard++;
    end
    traffic(0);
    if (!s_axi_rvalid) fail("core reset: a read in flight got no response");
    else if (s_axi_rresp == RESP_OKAY && s_axi_rdata !== ID_VALUE) fail("core reset: read in flight returned wrong data");
    #(12.0);
    rst_core_n = 1'b1;
    strobes_sent = 0;
    read_at_release(ADDR_ID, ID_VALUE, "core reset");
    check_core_reset_values("core reset");
    snap_strobe = 1'b0;
    read_hist(0, 196, 316);
    for (int b = 196; b <= 316; b++) if (obs_hist[b] != 0) fail($sformatf("core reset: bin %0d = %0d, not cleared", b, obs_hist[b]));
    program_resets_config();
    write_reg(ADDR_CAP_CTRL, 32'h4F);
    program_time = $realtime;
    traffic(1);
    wait_words(1100);
    // No strobe since the reset, so no capture may have started.
    check_reg(ADDR_CAP_STATUS, 32'h0F, 32'hFF);
    check_lane_status(16'h8888, 16'hDDDD, "core reset, no tag");
    strobe_all();
    wait_words(1040);
    check_reg(ADDR_CAP_STATUS, 32'hF0, 32'hFF);
    drain();
    none_before[0] = program_time;
    none_before[1] = program_time;
    check_labels(0, "core reset");
    check_labels(1, "core reset");
    for (int n = 0; n < 4; n++) check_tagged_capture(n, program_time, "core reset");
  endtask

  // A capture armed with START_ON_TAG = 1 must hold the labels from lane n's first word
  // tagged after 'after'.
  task automatic check_tagged_capture(int n, real after, string label);
    logic [31:0] data;
    int tag_word;
    tag_word = -1;
    for (int k = phase_first[n]; k < word_count[n]; k++) begin
      if (word_tag[n][k] && word_time[n][k] > after) begin
        tag_word = k;
        break;
      end
    end
    for (int s = 0; s < 1024; s += 97) begin
      read_reg(ADDR_CAPTURE + 16'(n * 16'h1000) + 16'(4 * s), data);
      checks++;
      if (tag_word < 0 || data !== 32'(word_vote[n][tag_word + s])) begin
        fail($sformatf("%s: capture lane %0d sample %0d = 0x%08h, expected 0x%08h", label, n, s, data,
                       (tag_word < 0) ? 0 : 32'(word_vote[n][tag_word + s])));
      end
    end
  endtask

  // FIRST STROBE AFTER A RESET
  // The snapshot toggle crosses into each lane through a synchronizer that no reset
  // clears. The first strobe after a lane reset is given with the toggle at 0, or at 1
  // after a strobe during the reset, which is counted but tags no word of that lane.
  task automatic lane_reset_strobe_phase(int lane, bit strobe_in_reset);
    string label;
    logic [31:0] count;
    real release_time;
    label = $sformatf("lane %0d reset%s", lane, strobe_in_reset ? " with a strobe" : "");
    reset_phase_start(0);
    wait_words(20);
    read_reg(ADDR_SNAP_COUNT, count);
    if (strobe_in_reset) while ($realtime - last_strobe_time < 100.0 * period_ns) #(1.0);
    rst_lane_n[lane] = 1'b0;
    if (strobe_in_reset) begin
      pulse_strobe();
      last_strobe_time = $realtime;
      strobes_sent++;
      #(10.0);
    end else begin
      #(7.9);
    end
    rst_lane_n[lane] = 1'b1;
    release_time = $realtime;
    wait_words(60);
    check_reg(ADDR_SNAP_COUNT, count + strobe_in_reset);
    check_fault(32'hA << (4 * lane), 32'hBBBB, label);
    check_lane_status((16'h1111 & ~(16'h1 << (4 * lane))) | (16'h8 << (4 * lane)), 16'hDDDD, label);
    write_reg(ADDR_CAP_CTRL, 32'h4F);
    strobe_all();
    wait_words(1040);
    check_reg(ADDR_SNAP_COUNT, count + strobe_in_reset + 1);
    check_reg(ADDR_CAP_STATUS, 32'hF0, 32'hFF);
    check_lane_status(16'h1111, 16'hDDDD, {label, ", first strobe"});
    drain();
    for (int n = 0; n < 4; n++) check_tagged_capture(n, release_time, {label, ", first strobe"});
  endtask

  // Traffic goes on through the core reset, with the toggle at 0 before it.
  task automatic core_reset_strobe_phase();
    string label;
    real program_time;
    label = "core reset, toggle at 0";
    reset_phase_start(0);
    wait_words(20);
    rst_core_n = 1'b0;
    #(9.7);
    rst_core_n = 1'b1;
    strobes_sent = 0;
    read_at_release(ADDR_SNAP_COUNT, 0, label);
    program_resets_config();
    write_reg(ADDR_CAP_CTRL, 32'h4F);
    program_time = $realtime;
    wait_words(200);
    check_reg(ADDR_CAP_STATUS, 32'h0F, 32'hFF);
    check_lane_status(16'h8888, 16'hDDDD, label);
    strobe_all();
    wait_words(1040);
    check_reg(ADDR_SNAP_COUNT, 1);
    check_reg(ADDR_CAP_STATUS, 32'hF0, 32'hFF);
    check_lane_status(16'h1111, 16'hDDDD, {label, ", first strobe"});
    drain();
    for (int n = 0; n < 4; n++) check_tagged_capture(n, program_time, {label, ", first strobe"});
  endtask

  // Lane 1 and the core in reset together, released in either order.
  task automatic overlap_phase(bit lane_first);
    real core_release;
    real lane_assert;
    real lane_release;
    real program_time;
    reset_phase_start();
    wait_words(20);
    rst_lane_n[1] = 1'b0;
    lane_assert = $realtime;
    #(3.1);
    rst_core_n = 1'b0;
    #(9.0);
    if (lane_first) begin
      rst_lane_n[1] = 1'b1;
      lane_release = $realtime;
      #(14.2);
      rst_core_n = 1'b1;
      core_release = $realtime;
      access_at_release(ADDR_TIE_CFG, 32'h88, "lane 1 then core release");
    end else begin
      rst_core_n = 1'b1;
      core_release = $realtime;
      access_at_release(ADDR_TIE_CFG, 32'h88, "core then lane 1 release");
      #(25.3);
      rst_lane_n[1] = 1'b1;
      lane_release = $realtime;
    end
    strobes_sent = 0;
    program_resets_config();
    program_time = $realtime;
    wait_words(90);
    drain();
    for (int n = 0; n < 2; n++) begin
      none_before[n] = core_release;
      sure_from[n] = program_time + 80.0;
      if (n == 1 && lane_release + 80.0 > sure_from[n]) sure_from[n] = lane_release + 80.0;
    end
    none_from[1] = lane_assert + 4.0 * lane_period[1];
    none_to[1] = lane_release;
    check_labels(0, lane_first ? "lane 1 then core release" : "core then lane 1 release");
    check_labels(1, lane_first ? "lane 1 then core release" : "core then lane 1 release");
  endtask

  task automatic stopped_clock_phase();
    real program_start;
    real stop_time;
    real restart_time;
    real program_time;
    reset_phase_start();
    wait_words(20);
    lane_clock_run[3] = 1'b0;
    stop_time = $realtime;
    #(20.0);
    rst_core_n = 1'b0;
    #(10.0);
    rst_core_n = 1'b1;
    strobes_sent = 0;
    read_at_release(ADDR_ID, ID_VALUE, "core reset with rclk3 stopped");
    #(100.0);
    program_start = $realtime;
    program_resets_config();
    write_reg(ADDR_ALARM_EN, 32'h1F);
    program_time = $realtime;
    #(150.0);
    check_lane_status(16'hC888, 16'hFDDD, "rclk3 stopped");
    check_fault(32'h8000, 32'h8888, "rclk3 stopped");
    if (alarm !== 5'b01000) fail($sformatf("rclk3 stopped: alarm = %b, expected 01000", alarm));
    lane_clock_run[3] = 1'b1;
    restart_time = $realtime;
    #(100.0);
    check_lane_status(16'h0000, 16'h4444, "rclk3 restarted");
    write_reg(ADDR_FAULT, 32'h1FFFF);
    wait_words(60);
    drain();
    none_before[0] = program_start;
    sure_from[0] = program_time + 80.0;
    none_before[3] = restart_time;
    sure_from[3] = restart_time + 80.0;
    check_labels(0, "rclk3 stopped");
    check_labels(3, "rclk3 stopped");
  endtask

  // Each lane gets a reset pulse of 0.3 ns between two rising edges of its rclk. The
  // synchronizer's first two flops clear asynchronously, so the pulse must still reset the
  // lane and run the buffer handshake.
  task automatic short_lane_reset_phase();
    reset_phase_start();
    wait_words(20);
    for (int n = 0; n < 4; n++) begin
      @(posedge rclk[n]);
      #(0.2);
      rst_lane_n[n] = 1'b0;
      #(0.3);
      rst_lane_n[n] = 1'b1;
    end
    wait_words(60);
    check_fault(32'h8888, 32'h8888, "short lane reset pulses");
    check_lane_status(16'h8888, 16'hDDDD, "short lane reset pulses");
  endtask

  task automatic test_resets();
    lanes_plain(2 * 256);
    for (int n = 0; n < 4; n++) lane_vote_mode[n] = 1;
    program_tie(8, 8);
    program_hist(0, 0);
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    for (int lane = 0; lane < 4; lane++) lane_reset_phase(lane);
    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_strobe_phase(lane, 0);
      lane_reset_strobe_phase(lane, 1);
    end
    short_lane_reset_phase();
    cfg_reset_phase();
    core_reset_phase();
    core_reset_strobe_phase();
    overlap_phase(1);
    overlap_phase(0);
    stopped_clock_phase();
  endtask

  // TEST: FULL-SCALE FRAMES
  task automatic test_fullscale();
    load_vector_table("tests/cases/fft_twiddle.hex", 1);
    for (int i = 0; i < 256; i++) write_reg(ADDR_TWIDDLE + 16'(4 * i), twiddle_word[i]);
    fft_vector_case("fullscale_alt", 0);
    fft_vector_case("fullscale_tone", 3);
    tie_limit_phase(0);
    tie_limit_phase(1);
    check_reg(ADDR_SNAP_COUNT, 2);
    fft_abort_phase();
  endtask

  // TIE AT FULL SCALE
  // Reads the bins the reference fills, bins 0 and 511 and the under and over counts.
  task automatic check_hist_sparse(int engine, string label);
    logic [31:0] data;
    int shown;
    shown = 0;
    for (int b = 0; b < 512; b++) begin
      if (ref_hist[engine][b] == 0 && b != 0 && b != 511) continue;
      read_reg(hist_addr(engine, b, 0), data);
      checks++;
      if (data != ref_hist[engine][b]) begin
        if (shown < 4) fail($sformatf("%s: engine %0d bin %0d = %0d, expected %0d", label, engine, b, data, ref_hist[engine][b]));
        shown++;
      end
    end
    read_reg(ADDR_HIST_UNDER + 16'(8 * engine), data);
    if (data != ref_under[engine]) fail($sformatf("%s: engine %0d under = %0d, expected %0d", label, engine, data, ref_under[engine]));
    read_reg(ADDR_HIST_UNDER + 16'(8 * engine + 4), data);
    if (data != ref_over[engine]) fail($sformatf("%s: engine %0d over = %0d, expected %0d", label, engine, data, ref_over[engine]));
    checks += 2;
  endtask

  // Common-mode samples taken while every member sits at the limit all fall in one bin.
  // The bin is read with read-and-clear and must then read 0.
  task automatic check_cm_limit(int limit, int bin, string label);
    logic [31:0] data;
    real first_saturated;
    real all_saturated;
    real t;
    int required;
    int possible;
    first_saturated = 1.0e9;
    all_saturated = 0.0;
    for (int n = 0; n < 4; n++) begin
      t = -1.0;
      for (int k = phase_first[n]; k < word_count[n]; k++) begin
        if (sample_valid[n][k] && sample_tie[n][k] == limit) begin
          t = word_time[n][k];
          break;
        end
      end
      if (t < 0.0) fail($sformatf("bench: %s: lane %0d never reaches %0d", label, n, limit));
      if (t < first_saturated) first_saturated = t;
      if (t > all_saturated) all_saturated = t;
    end
    required = 0;
    possible = 0;
    for (int k = phase_first[0]; k < word_count[0]; k++) begin
      if (!sample_valid[0][k] || !sample_member[0][k]) continue;
      t = word_time[0][k];
      if (t > all_saturated + CM_WINDOW && k < word_count[0] - 4) required++;
      if (t >= first_saturated - CM_WINDOW) possible++;
    end
    read_reg(hist_addr(4, bin, 1), data);
    checks++;
    if (required < 100 || data < required || data > possible) begin
      fail($sformatf("%s: common-mode bin %0d = %0d, expected %0d..%0d", label, bin, data, required, possible));
    end
    check_reg(hist_addr(4, bin, 0), 0);
    $display("%s: %0d common-mode samples at %0d, %0d..%0d expected", label, data, limit, required, possible);
  endtask

  // Every lane moves its code 60 steps per word ahead of its frequency word, so the
  // accumulator saturates after about 546 words, and a vote sum of 5 then carries the TIE
  // sum past the limit on every word. HIST_OFFSET puts the 512 codes nearest the limit into
  // bins 0 to 511, so the limit lands in bin 511 or bin 0. In the negative phase lane 3
  // leaves the member set through a gap, and the mean of three members at -32768,
  // (-98304 x 10923) >>> 15 = -32769, must saturate as well.
  task automatic tie_limit_phase(bit negative);
    string label;
    int sign;
    label = negative ? "TIE at -32768" : "TIE at +32767";
    sign = negative ? -1 : 1;
    lanes_plain(2 * 256);
    for (int n = 0; n < 4; n++) lane_vote_a[n] = 5 * sign;
    program_tie(8, 8);
    program_hist(32512 * sign, 0);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    traffic(1);
    wait_words(20);
    strobe_all();
    wait_words(20);
    for (int n = 0; n < 4; n++) lane_offset_target[n] = 40000 * sign;
    wait_words(600);
    if (negative) begin
      lane_quiet[3] = 16;
      wait (lane_quiet[3] == 0);
    end
    wait_words(150);
    drain();
    reference_lanes(phase_first);
    for (int n = 0; n < 4; n++) check_hist_sparse(n, label);
    check_cm_limit(negative ? -32768 : 32767, negative ? 0 : 511, label);
  endtask

  // CORE RESET DURING A TRANSFORM
  // The full-scale tone is transformed again and a core reset of one clock cycle hits
  // stage 0, where every butterfly output exceeds 8192. Nothing of the stopped transform
  // may reach the next one, of a small lane-0 frame whose stage 0 needs no shift. The
  // START of that transform is the engine's first access after the reset, because any
  // table or spectrum access would clock the engine earlier.
  // A DECIM 3 capture on lane 1 runs until the reset stops it, and the words it wrote stay.
  // Lane 1 sends labelled words (TIE = vote sum), so every 16th label must appear.
  // A strobe accepted just before the reset does not hold off the first one after it.
  task automatic fft_abort_phase();
    logic [31:0] data;
    real arm_start;
    real arm_end;
    int start_word;
    int cycles;
    longint largest;
    longint windowed;
    lanes_plain(2 * 256);
    lane_vote_mode[1] = 1;
    lane_label[1] = 0;
    lane_sine_amp[0] = 400.0;
    lane_sine_period[0] = 1024.0 * (1.0 / 0.875) / 37.0;
    lane_vote_mode[0] = 2;
    lane_vote_a[0] = 6;
    program_tie(8, 8);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    traffic(1);
    wait_words(20);
    arm_start = $realtime;
    write_reg(ADDR_CAP_CTRL, 32'h32);
    arm_end = $realtime;
    wait_words(600);
    check_reg(ADDR_CAP_STATUS, 32'h02, 32'hFF);
    check_reg(ADDR_CAP_CTRL, 32'h30);
    write_reg(ADDR_FFT_CTRL, 32'h103);
    // The load takes 265 cycles, so this is the middle of stage 0.
    wait_core(360);
    pulse_strobe();
    wait_core(6);
    #(0.1);
    rst_core_n = 1'b0;
    #(period_ns);
    rst_core_n = 1'b1;
    wait_core(12);
    pulse_strobe();
    last_strobe_time = $realtime;
    check_reg(ADDR_SNAP_COUNT, 1);
    check_reg(ADDR_FFT_STATUS, 0, 32'h3);
    check_reg(ADDR_CAP_STATUS, 0, 32'hFF);
    program_tie(8, 8);
    write_reg(ADDR_LANE_EN, 32'hF);

    // Lane 1: the capture started at the first sample after the ARM
    read_reg(ADDR_CAPTURE + 16'h1000, data);
    start_word = -1;
    for (int k = phase_first[1]; k < word_count[1]; k++) begin
      if (word_time[1][k] > arm_start - 40.0 && word_time[1][k] < arm_end + 5.0 && 32'(word_vote[1][k]) == data) start_word = k;
    end
    if (start_word < 0) begin
      fail($sformatf("DECIM 3 capture: sample 0 = 0x%08h matches no word sent around the ARM", data));
    end else begin
      for (int s = 1; s < 32; s++) begin
        read_reg(ADDR_CAPTURE + 16'h1000 + 16'(4 * s), data);
        checks++;
        if (data !== 32'(word_vote[1][start_word + 16 * s])) begin
          fail($sformatf("DECIM 3 capture: sample %0d = 0x%08h, expected 0x%08h", s, data, 32'(word_vote[1][start_word + 16 * s])));
        end
      end
    end

    // Lane 0: a tagged capture of the small sine, then its transform
    mark_first();
    write_reg(ADDR_CAP_CTRL, 32'h41);
    strobe_all();
    wait_words(1030);
    wait_capture_done(4'h1);
    check_reg(ADDR_SNAP_COUNT, 2);
    drain();
    reference_lanes(phase_first);
    capture_reference(0, phase_first[0], 1);
    check_capture(0, 61, "capture after the core reset");
    fft_reference();
    largest = 0;
    for (int n = 0; n < 1024; n++) begin
      windowed = (longint'(frame[n]) * longint'(window_at(n)) + 32768) >>> 16;
      if (windowed > largest) largest = windowed;
      if (-windowed > largest) largest = -windowed;
    end
    if (largest > 8192) fail($sformatf("bench: the small frame reaches %0d, so stage 0 shifts", largest));
    run_fft(0, cycles);
    $display("FFT lane 0 after a core reset in stage 0: %0d cycles, exponent %0d", cycles, ref_exponent);
    check_spectrum("transform after a core reset", 16);
  endtask

  // TEST: TONES
  task automatic test_tones();
    int cycles;
    load_vector_table("tests/cases/fft_twiddle.hex", 1);
    for (int i = 0; i < 256; i++) write_reg(ADDR_TWIDDLE + 16'(4 * i), twiddle_word[i]);
    fft_vector_case("tones", 1);
    fft_vector_case("peak_stage", 2);
    start_while_busy(2, 1);
    // One capture taken from lane traffic, with the Hann table still loaded.
    lanes_plain(0);
    lane_freq_base[0] = 1000;
    lane_sine_amp[0] = 400.0;
    lane_sine_period[0] = 1024.0 * (1.0 / 0.875) / 37.0;
    lane_vote_mode[0] = 2;
    lane_vote_a[0] = 6;
    program_tie(10, 3);
    program_hist(100, 5);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1);
    write_reg(ADDR_LANE_EN, 32'h1);
    write_reg(ADDR_CAP_CTRL, 32'h41);
    mark_first();
    lane_traffic[0] = 1'b1;
    wait_words(20);
    strobe_all();
    wait_words(1030);
    wait_capture_done(4'h1);
    drain();
    reference_lanes(phase_first);
    capture_reference(0, phase_first[0], 1);
    check_capture(0, 11, "tones from lane 0");
    fft_reference();
    run_fft(0, cycles);
    $display("FFT lane 0 traffic: %0d cycles", cycles);
    check_spectrum("tones from lane 0");
    check_hist_exact(0, "tones lane 0");
    check_untagged_capture();
  endtask

  // START WHILE BUSY
  // The last transform is run again on the same capture. A START of another lane during
  // the load and one of the same lane in a later stage are refused, and the transform
  // must end as the undisturbed one did. FFT_CYCLES must go on counting across each
  // refused START, and done must not come late.
  task automatic start_while_busy(int lane, int other);
    logic [31:0] data;
    logic [31:0] running;
    logic [31:0] cycles;
    real start_time;
    real elapsed;
    int guard;
    read_reg(ADDR_FFT_CYCLES, cycles);
    start_time = $realtime;
    write_reg(ADDR_FFT_CTRL, 32'h100 | lane);
    wait_core(150);
    read_reg(ADDR_FFT_CYCLES, running);
    write_expect(ADDR_FFT_CTRL, 32'h100 | other, 4'hF, RESP_SLVERR);
    check_reg(ADDR_FFT_CTRL, lane);
    read_reg(ADDR_FFT_STATUS, data);
    if (data[1:0] !== 2'b01) fail($sformatf("START while busy: FFT_STATUS = 0x%08h after the refused START", data));
    read_reg(ADDR_FFT_CYCLES, data);
    if (data <= running) fail($sformatf("START while busy: FFT_CYCLES %0d, then %0d after the refused START", running, data));
    wait_core(1200);
    read_reg(ADDR_FFT_CYCLES, running);
    write_expect(ADDR_FFT_CTRL, 32'h100 | lane, 4'hF, RESP_SLVERR);
    check_reg(ADDR_FFT_CTRL, lane);
    read_reg(ADDR_FFT_CYCLES, data);
    if (data <= running) fail($sformatf("START while busy: FFT_CYCLES %0d, then %0d after the refused START", running, data));
    guard = 0;
    do begin
      read_reg(ADDR_FFT_STATUS, data);
      guard++;
    end while (data[0] && guard < 1000);
    elapsed = ($realtime - start_time) / period_ns;
    if (data[1:0] !== 2'b10) fail($sformatf("START while busy: FFT_STATUS = 0x%08h", data));
    if (data[12:8] !== 5'(ref_exponent)) fail($sformatf("START while busy: EXPONENT = %0d, expected %0d", data[12:8], ref_exponent));
    check_reg(ADDR_FFT_CYCLES, cycles);
    checks++;
    if (elapsed > cycles + 100.0) fail($sformatf("START while busy: done %0.0f cycles after START, FFT_CYCLES %0d", elapsed, cycles));
    $display("START while busy: done %0.0f cycles after START, FFT_CYCLES %0d", elapsed, cycles);
    check_spectrum("START while busy", 4);
  endtask

  // With START_ON_TAG = 0 a capture starts at the next sample after ARM. Lane 1 sends
  // labelled words, so the captured run must be consecutive words from about then.
  task automatic check_untagged_capture();
    logic [31:0] data;
    real arm_start;
    real arm_end;
    int start_word;
    lanes_plain(512);
    lane_vote_mode[1] = 1;
    lane_label[1] = 0;
    program_tie(8, 8);
    write_reg(ADDR_LANE_EN, 32'h2);
    mark_first();
    lane_traffic[1] = 1'b1;
    wait_words(40);
    arm_start = $realtime;
    write_reg(ADDR_CAP_CTRL, 32'h2);
    arm_end = $realtime;
    wait_words(1040);
    wait_capture_done(4'h2);
    drain();
    read_reg(ADDR_CAPTURE + 16'h1000, data);
    start_word = -1;
    for (int k = phase_first[1]; k < word_count[1]; k++) begin
      if (word_time[1][k] > arm_start - 40.0 && word_time[1][k] < arm_end + 5.0 && 32'(word_vote[1][k]) == data) start_word = k;
    end
    if (start_word < 0) begin
      fail($sformatf("untagged capture: sample 0 = 0x%08h matches no word sent around the ARM", data));
      return;
    end
    for (int s = 1; s < 1024; s += 9) begin
      read_reg(ADDR_CAPTURE + 16'h1000 + 16'(4 * s), data);
      if (data !== 32'(word_vote[1][start_word + s])) begin
        fail($sformatf("untagged capture: sample %0d = 0x%08h, expected 0x%08h", s, data, 32'(word_vote[1][start_word + s])));
      end
    end
  endtask

  // TEST: LOCK LOSS AND A STOPPED CLOCK
  task automatic add_cm_item(int low_value, int high_value, bit required);
    cm_low[cm_count] = hist_bin(low_value, hist_offset, hist_shift);
    cm_high[cm_count] = hist_bin(high_value, hist_offset, hist_shift);
    cm_required[cm_count] = required;
    cm_count++;
  endtask

  // Adds one item per sample of lane n with word time in [from, to). The common mode
  // moves from value_before to value at 'from', so samples within 'margin' of it may
  // take either value or none, and samples near 'to' are optional.
  task automatic add_cm_span(int n, real from, real to, real margin, int value_before, int value);
    real t;
    for (int k = phase_first[n]; k < word_count[n]; k++) begin
      t = word_time[n][k];
      if (t < from || t >= to || !sample_valid[n][k]) continue;
      if (t < from + margin) begin
        add_cm_item((value_before < value) ? value_before : value, (value_before < value) ? value : value_before, 1'b0);
      end else begin
        add_cm_item(value, value, t < to - 8.0);
      end
    end
  endtask

  function automatic real last_tag_time(int epoch);
    real latest;
    latest = 0.0;
    for (int n = 0; n < 4; n++) if (lane_tag_time[n][epoch] > latest) latest = lane_tag_time[n][epoch];
    return latest;
  endfunction

  task automatic test_lockloss();
    int votes [4] = '{60, 8, -40, 20};
    int cm4;
    int cm3;
    int cm2;
    int cm1;
    real stop0;
    real stop2;
    real lock3;
    real resume;
    real tag2_start;
    lanes_plain(2 * 256);
    for (int n = 0; n < 4; n++) lane_vote_a[n] = votes[n];
    cm4 = cm_value(60 + 8 - 40 + 20, 4);
    cm3 = cm_value(8 - 40 + 20, 3);
    cm2 = cm_value(8 + 20, 2);
    cm1 = cm_value(8, 1);
    program_tie(8, 8);
    program_hist(0, 0);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1B);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    traffic(1);
    wait_words(20);
    strobe_all();
    wait_words(150);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    write_reg(ADDR_ALARM_EN, 32'h1F);
    check_lane_status(16'h3333, 16'hFFFF, "lockloss members");
    // Lane 0, the reference lane, loses lock and valid together.
    lane_traffic[0] = 1'b0;
    stop0 = $realtime;
    #(100.0);
    check_fault(32'h4, 32'h1FFFF, "lane 0 silent");
    check_lane_status(16'h333A, 16'hFFFF, "lane 0 silent");
    if (alarm !== 5'b00001) fail($sformatf("lane 0 silent: alarm = %b", alarm));
    wait_words(150);
    // rclk2 stops in mid-traffic.
    lane_clock_run[2] = 1'b0;
    stop2 = $realtime;
    #(100.0);
    check_fault(32'h404, 32'h1FFFF, "rclk2 stopped");
    check_lane_status(16'h3A3A, 16'hFFFF, "rclk2 stopped");
    if (alarm !== 5'b00101) fail($sformatf("rclk2 stopped: alarm = %b", alarm));
    wait_words(150);
    // Lane 3 sends words with lock = 0.
    lock3 = $realtime;
    lane_lock_low[3] = 6;
    wait_words(150);
    check_fault(32'h1404, 32'h1FFFF, "lane 3 lock loss");
    check_lane_status(16'hAA3A, 16'hFFFF, "lane 3 lock loss");
    if (alarm !== 5'b01101) fail($sformatf("lane 3 lock loss: alarm = %b", alarm));
    // Lanes 0 and 2 return without a tag and stay out of the member set.
    lane_traffic[0] = 1'b1;
    lane_clock_run[2] = 1'b1;
    resume = $realtime;
    wait_words(150);
    check_lane_status(16'hAA3A, 16'hFFFF, "lanes 0 and 2 back");
    tag2_start = $realtime;
    strobe_all();
    wait_words(150);
    check_lane_status(16'h3333, 16'hFFFF, "all rejoined");
    drain();
    reference_lanes(phase_first);
    ref_hist_clear(2);
    check_lanes_exact("lockloss, engine 2 disabled");
    cm_count = 0;
    add_cm_span(0, last_tag_time(0), stop0, CM_WINDOW, cm4, cm4);
    add_cm_span(1, stop0, stop2, 45.0, cm3, cm3);
    add_cm_span(1, stop2, lock3, 45.0, cm3, cm2);
    add_cm_span(1, lock3, tag2_start, 20.0, cm2, cm1);
    add_cm_span(0, last_tag_time(1), $realtime, CM_WINDOW, cm4, cm4);
    check_hist_ranges(4, "lockloss common mode");
  endtask

  // TEST: STROBE
  task automatic test_strobe();
    int votes [4] = '{5, -7, 9, 3};
    int offsets [4] = '{900, 1500, -1200, 2100};
    int quiet [4] = '{14, 14, 14, 14};
    int cm_far;
    longint sum;
    logic [31:0] data;
    lanes_plain(3 * 256);
    for (int n = 0; n < 4; n++) lane_vote_a[n] = votes[n];
    program_tie(8, 8);
    program_hist(0, 2);
    clear_all_hist();
    write_reg(ADDR_HIST_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    mark_first();
    // A strobe while every lane is silent tags each lane's first word, which also
    // carries gap 15, so no lane joins. The four tagged words pop within a cycle or two
    // of each other, and lane 0 pops its tag last at the next strobe. Every lane must
    // then be a member and common mode must flow.
    #(40.0);
    for (int n = 0; n < 4; n++) lane_expect_tag[n] = 1'b1;
    pulse_strobe();
    last_strobe_time = $realtime;
    strobes_sent++;
    #(20.0);
    traffic(1);
    wait_words(20);
    check_lane_status(16'hAAAA, 16'hFFFF, "strobe while silent");
    strobe_staggered(4'b0001, 2.3);
    wait_words(100);
    check_lane_status(16'h3333, 16'hFFFF, "strobe members");
    for (int n = 0; n < 4; n++) lane_offset_target[n] = offsets[n];
    wait_words(150);
    sum = 0;
    for (int n = 0; n < 4; n++) sum += offsets[n] + votes[n];
    cm_far = cm_value(sum, 4);
    // Threshold just at and just below the common mode.
    write_reg(ADDR_CM_THRESH, cm_far);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    write_reg(ADDR_ALARM_EN, 32'h10);
    wait_words(40);
    check_fault(0, 32'h1FFFF, "CM_THRESH at the common mode");
    if (alarm !== 5'b0) fail("CM_THRESH at the common mode: alarm raised");
    write_reg(ADDR_CM_THRESH, cm_far - 1);
    wait_words(40);
    check_fault(32'h10000, 32'h1FFFF, "CM_THRESH below the common mode");
    if (alarm !== 5'b10000) fail($sformatf("CM_THRESH below the common mode: alarm = %b", alarm));
    write_reg(ADDR_CM_THRESH, 32'hFFFF);
    write_reg(ADDR_FAULT, 32'h10000);
    // Second strobe with lane 0 resuming first, so it pops its tagged word while the
    // other lanes still stand at their old origins.
    strobe_staggered(4'b1110, 2.3);
    wait_words(150);
    check_fault(0, 32'h1FFFF, "second strobe");
    check_reg(ADDR_SNAP_COUNT, 3);
    drain();
    reference_lanes(phase_first);
    check_lanes_exact("strobe");
    check_common_mode(phase_first, "strobe common mode");
    // Holdoff: an edge 60 cycles after an accepted one is ignored, one 68 cycles after is
    // taken, and a long pulse counts once.
    @(negedge clk_core);
    snap_strobe = 1'b1;
    wait_core(2);
    snap_strobe = 1'b0;
    wait_core(58);
    snap_strobe = 1'b1;
    wait_core(2);
    snap_strobe = 1'b0;
    wait_core(6);
    snap_strobe = 1'b1;
    wait_core(2);
    snap_strobe = 1'b0;
    wait_core(100);
    snap_strobe = 1'b1;
    wait_core(150);
    snap_strobe = 1'b0;
    wait_core(10);
    check_reg(ADDR_SNAP_COUNT, 6);
    wait_core(40);
    snap_strobe = 1'b1;
    wait_core(2);
    snap_strobe = 1'b0;
    wait_core(10);
    check_reg(ADDR_SNAP_COUNT, 7);
  endtask

  // TEST: CONTROL PORT
  task automatic rw_field(logic [15:0] addr, logic [31:0] mask, logic [31:0] avoid, logic [31:0] restore);
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[i]) begin
      write_reg(addr, patterns[i] & ~avoid);
      check_reg(addr, patterns[i] & ~avoid & mask);
    end
    write_reg(addr, 0);
    check_reg(addr, 0);
    write_reg(addr, restore);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [1:0] resp_w;
    logic [1:0] resp_r;
    logic [15:0] unmapped [15] = '{16'h0038, 16'h003C, 16'h004C, 16'h0050, 16'h007C, 16'h00C0, 16'h0128,
                                   16'h0800, 16'h1800, 16'h1FFC, 16'h4800, 16'h5FFC, 16'h8800, 16'h9FFC, 16'h0FFC};
    int cycles;
    // Reset values
    check_reg(ADDR_ID, ID_VALUE);
    check_reg(ADDR_LANE_EN, 0);
    check_reg(ADDR_TIE_CFG, 32'h8);
    check_reg(ADDR_HIST_CFG, 0);
    check_reg(ADDR_HIST_EN, 0);
    check_reg(ADDR_HIST_CLEAR, 0);
    check_reg(ADDR_FAULT, 0);
    check_reg(ADDR_ALARM_EN, 0);
    check_reg(ADDR_LANE_STATUS, 0);
    check_reg(ADDR_CM_THRESH, 32'hFFFF);
    check_reg(ADDR_SNAP_COUNT, 0);
    check_reg(ADDR_ALARM_MASK, 32'hF);
    check_reg(ADDR_CAP_CTRL, 0);
    check_reg(ADDR_CAP_STATUS, 0);
    check_reg(ADDR_FFT_CTRL, 0);
    check_reg(ADDR_FFT_STATUS, 0);
    check_reg(ADDR_FFT_CYCLES, 0);
    if (alarm !== 5'b0) fail("alarm after reset");
    check_reg(16'h0003, ID_VALUE);
    // Read-write fields
    rw_field(ADDR_TIE_CFG, 32'hFF, 0, 32'h8);
    rw_field(ADDR_HIST_CFG, 32'h7_FFFF, 0, 0);
    rw_field(ADDR_HIST_EN, 32'h1F, 0, 0);
    rw_field(ADDR_ALARM_EN, 32'h1F, 0, 0);
    rw_field(ADDR_ALARM_MASK, 32'hF, 0, 32'hF);
    rw_field(ADDR_CM_THRESH, 32'hFFFF, 0, 32'hFFFF);
    rw_field(ADDR_CAP_CTRL, 32'h70, 32'hF, 0);
    rw_field(ADDR_FFT_CTRL, 32'h3, 32'h100, 0);
    rw_field(ADDR_LANE_EN, 32'hF, 0, 0);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    write_reg(16'h0006, 32'h3);
    check_reg(ADDR_LANE_EN, 32'h3);
    write_reg(ADDR_LANE_EN, 0);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    check_reg(ADDR_FAULT, 0);
    write_reg(ADDR_HIST_CLEAR, 32'h1F);
    check_reg(ADDR_HIST_CLEAR, 0);
    for (int e = 0; e < 5; e++) begin
      check_reg(ADDR_HIST_UNDER + 16'(8 * e), 0);
      check_reg(ADDR_HIST_UNDER + 16'(8 * e + 4), 0);
      check_reg(hist_addr(e, 511 - 100 * e, 0), 0);
      check_reg(hist_addr(e, 3 * e, 1), 0);
    end
    // Writes to read-only registers are ignored
    write_reg(ADDR_ID, 32'h0);
    check_reg(ADDR_ID, ID_VALUE);
    write_reg(ADDR_SNAP_COUNT, 32'h55);
    write_reg(ADDR_CAP_STATUS, 32'hFF);
    write_reg(ADDR_FFT_STATUS, 32'h3);
    write_reg(ADDR_FFT_CYCLES, 32'h1234);
    write_reg(ADDR_LANE_STATUS, 32'hFFFF);
    write_reg(ADDR_HIST_UNDER + 16'd12, 32'h77);
    read_reg(ADDR_PEAK + 16'd8, earlier);
    write_reg(ADDR_PEAK + 16'd8, ~earlier);
    check_reg(ADDR_PEAK + 16'd8, earlier);
    check_reg(ADDR_SNAP_COUNT, 0);
    check_reg(ADDR_CAP_STATUS, 0);
    check_reg(ADDR_FFT_STATUS, 0);
    check_reg(ADDR_FFT_CYCLES, 0);
    check_reg(ADDR_LANE_STATUS, 0);
    check_reg(ADDR_HIST_UNDER + 16'd12, 0);
    // WSTRB other than 1111
    write_reg(ADDR_TIE_CFG, 32'h8);
    for (int strobe = 0; strobe < 15; strobe++) write_expect(ADDR_TIE_CFG, 32'hFFFF_FF57, 4'(strobe), RESP_SLVERR);
    check_reg(ADDR_TIE_CFG, 32'h8);
    write_expect(ADDR_LANE_EN, 32'hF, 4'h1, RESP_SLVERR);
    check_reg(ADDR_LANE_EN, 0);
    write_reg(ADDR_WINDOW + 16'd20, 32'h1234_ABCD);
    write_expect(ADDR_WINDOW + 16'd20, 32'h0, 4'h3, RESP_SLVERR);
    check_reg(ADDR_WINDOW + 16'd20, 32'h1234_ABCD);
    // Unmapped addresses and read-only windows
    foreach (unmapped[i]) begin
      read_expect_error(unmapped[i]);
      write_expect(unmapped[i], 32'h1, 4'hF, RESP_SLVERR);
    end
    write_expect(hist_addr(2, 5, 0), 32'h1, 4'hF, RESP_SLVERR);
    write_expect(hist_addr(4, 500, 1), 32'h1, 4'hF, RESP_SLVERR);
    write_expect(ADDR_SPECTRUM + 16'd40, 32'h1, 4'hF, RESP_SLVERR);
    read_reg(hist_addr(4, 511, 0), data);
    check_reg(hist_addr(0, 0, 0), 0);
    // Fault bits are write-one-to-clear and drive the alarms
    write_reg(ADDR_ALARM_EN, 32'h1F);
    write_reg(ADDR_LANE_EN, 32'hF);
    #(80.0);
    check_fault(32'h4444, 32'h1FFFF, "idle lanes time out");
    if (alarm !== 5'b01111) fail($sformatf("alarm = %b with TIMEOUT on every lane", alarm));
    write_reg(ADDR_FAULT, 32'h4);
    check_fault(32'h4440, 32'h1FFFF, "RW1C of bit 2");
    write_reg(ADDR_FAULT, 32'h0);
    check_fault(32'h4440, 32'h1FFFF, "RW1C of nothing");
    wait_core(3);
    if (alarm !== 5'b01110) fail($sformatf("alarm = %b after clearing lane 0", alarm));
    write_reg(ADDR_ALARM_EN, 32'h1B);
    wait_core(3);
    if (alarm !== 5'b01010) fail($sformatf("alarm = %b with ALARM_EN 0x1B", alarm));
    write_reg(ADDR_LANE_EN, 32'h0);
    write_reg(ADDR_FAULT, 32'hFFFF_FFFF);
    check_fault(0, 32'h1FFFF, "all cleared");
    wait_core(3);
    if (alarm !== 5'b0) fail($sformatf("alarm = %b after clearing", alarm));
    write_reg(ADDR_LANE_EN, 32'h2);
    #(80.0);
    check_fault(32'h40, 32'h1FFFF, "only lane 1 enabled");
    write_reg(ADDR_LANE_EN, 0);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    #(80.0);
    check_fault(0, 32'h1FFFF, "no lane enabled");
    write_reg(ADDR_ALARM_EN, 0);
    // Snapshot count
    pulse_strobe();
    wait_core(8);
    check_reg(ADDR_SNAP_COUNT, 1);
    // Tables and capture window
    write_reg(ADDR_TWIDDLE + 16'd800, 32'h8001_7FFF);
    check_reg(ADDR_TWIDDLE + 16'd800, 32'h8001_7FFF);
    check_reg(ADDR_WINDOW + 16'd20, 32'h1234_ABCD);
    for (int s = 0; s < 12; s++) write_reg(ADDR_CAPTURE + 16'h2000 + 16'(4 * s), (s % 3 == 0) ? 32'hFFFF_8001 + s : 32'(s * 1111));
    for (int s = 0; s < 12; s++) check_reg(ADDR_CAPTURE + 16'h2000 + 16'(4 * s), (s % 3 == 0) ? 32'hFFFF_8001 + s : 32'(s * 1111));
    for (int s = 0; s < 4; s++) write_reg(ADDR_CAPTURE + 16'h3000 + 16'(4 * s), 32'(s + 100));
    // Staged samples stay invisible until the fourth sample of the word is written.
    for (int s = 4; s < 7; s++) write_reg(ADDR_CAPTURE + 16'h2000 + 16'(4 * s), 32'(s + 200));
    check_reg(ADDR_CAPTURE + 16'h2000 + 16'd16, 32'(4 * 1111));
    check_reg(ADDR_CAPTURE + 16'h2000 + 16'd20, 32'(5 * 1111));
    write_reg(ADDR_CAPTURE + 16'h2000 + 16'd28, 32'hFFFF_FFF9);
    for (int s = 4; s < 7; s++) check_reg(ADDR_CAPTURE + 16'h2000 + 16'(4 * s), 32'(s + 200));
    check_reg(ADDR_CAPTURE + 16'h2000 + 16'd28, 32'hFFFF_FFF9);
    // Order rules while the transform runs
    write_reg(ADDR_FFT_CTRL, 32'h101);
    check_reg(ADDR_FFT_STATUS, 32'h1, 32'h3);
    check_reg(ADDR_FFT_CTRL, 32'h1);
    write_expect(ADDR_CAP_CTRL, 32'h1, 4'hF, RESP_SLVERR);
    write_expect(ADDR_FFT_CTRL, 32'h102, 4'hF, RESP_SLVERR);
    read_expect_error(ADDR_WINDOW + 16'd20);
    write_expect(ADDR_TWIDDLE + 16'd800, 32'h0, 4'hF, RESP_SLVERR);
    read_expect_error(ADDR_CAPTURE + 16'h3000);
    write_expect(ADDR_CAPTURE + 16'h3000, 32'h7, 4'hF, RESP_SLVERR);
    read_expect_error(ADDR_SPECTRUM + 16'd12);
    check_reg(ADDR_CAP_STATUS, 0, 32'hF);
    check_reg(ADDR_FFT_CTRL, 32'h1);
    write_reg(ADDR_FFT_CTRL, 32'h3);
    check_reg(ADDR_FFT_CTRL, 32'h3);
    check_reg(ADDR_FFT_STATUS, 32'h1, 32'h3);
    write_reg(ADDR_FFT_CTRL, 32'h1);
    do begin
      #(100.0);
      read_reg(ADDR_FFT_STATUS, data);
    end while (data[0]);
    check_reg(ADDR_FFT_STATUS, 32'h2, 32'h3);
    read_reg(ADDR_FFT_CYCLES, data);
    if (data > 2999 || data < 2560) fail($sformatf("FFT_CYCLES = %0d", data));
    check_reg(ADDR_TWIDDLE + 16'd800, 32'h8001_7FFF);
    check_reg(ADDR_WINDOW + 16'd20, 32'h1234_ABCD);
    for (int s = 0; s < 4; s++) check_reg(ADDR_CAPTURE + 16'h3000 + 16'(4 * s), 32'(s + 100));
    read_reg(ADDR_SPECTRUM + 16'd12, data);
    // Order rules while a capture is armed
    write_reg(ADDR_CAP_CTRL, 32'h4);
    check_reg(ADDR_CAP_STATUS, 32'h4, 32'hFF);
    write_reg(ADDR_CAP_CTRL, 32'h4);
    check_reg(ADDR_CAP_STATUS, 32'h4, 32'hFF);
    check_reg(ADDR_CAP_CTRL, 0);
    read_expect_error(ADDR_CAPTURE + 16'h2000);
    write_expect(ADDR_CAPTURE + 16'h2004, 32'h5, 4'hF, RESP_SLVERR);
    check_reg(ADDR_CAPTURE + 16'h1000, 32'h0, 32'h0);
    write_expect(ADDR_FFT_CTRL, 32'h102, 4'hF, RESP_SLVERR);
    check_reg(ADDR_FFT_STATUS, 32'h2, 32'h3);
    write_reg(ADDR_FFT_CTRL, 32'h103);
    check_reg(ADDR_FFT_STATUS, 32'h1, 32'h3);
    do begin
      #(100.0);
      read_reg(ADDR_FFT_STATUS, data);
    end while (data[0]);
    check_reg(ADDR_CAP_STATUS, 32'h4, 32'hFF);
    // Read and write presented in the same cycle: the write goes first
    fork
      axi_write(ADDR_CM_THRESH, 32'h1234, 4'hF, resp_w);
      axi_read(ADDR_CM_THRESH, data, resp_r);
    join
    if (resp_w !== RESP_OKAY || resp_r !== RESP_OKAY || data !== 32'h1234) begin
      fail($sformatf("simultaneous write and read: %b %b 0x%08h", resp_w, resp_r, data));
    end
    fork
      axi_write(ADDR_HIST_CFG, 32'h3_0010, 4'hF, resp_w);
      axi_read(ADDR_CM_THRESH, data, resp_r);
    join
    if (resp_w !== RESP_OKAY || resp_r !== RESP_OKAY || data !== 32'h1234) fail("simultaneous accesses to two registers");
    check_reg(ADDR_HIST_CFG, 32'h3_0010);
    fork
      axi_write(ADDR_FFT_CTRL, 32'h2, 4'hF, resp_w);
      axi_read(ADDR_ID, data, resp_r);
    join
    if (data !== ID_VALUE) fail("simultaneous read of ID");
    check_reg(ADDR_FFT_CTRL, 32'h2);
    // Back-to-back writes without a gap on the bus
    for (int i = 0; i < 6; i++) write_reg(ADDR_CM_THRESH, 32'(i * 4097));
    check_reg(ADDR_CM_THRESH, 32'(5 * 4097));
    late_response_check();
    staging_across_capture();
  endtask

  // A clk_cfg reset while a histogram read waits in csr_block. Lane 2 runs at the core
  // clock rate, above its rated frequency, so it pops in every core cycle and the engine-2
  // read waits until its traffic stops. That response then arrives after the reset and
  // after the next read was issued, and the sequence bit must keep it from answering the
  // read of ID.
  task automatic late_response_check();
    logic [31:0] data;
    real stop_time;
    real answer_time;
    int guard;
    lane_period[2] = period_ns;
    lane_traffic[2] = 1'b1;
    write_reg(ADDR_HIST_CFG, 0);
    write_reg(ADDR_LANE_EN, 32'h4);
    write_reg(ADDR_HIST_EN, 32'h4);
    #(40.0);
    cfg_step();
    s_axi_araddr = hist_addr(2, 256, 0);
    s_axi_arvalid = 1'b1;
    guard = 0;
    while (!s_axi_arready && guard < 200) begin
      cfg_step();
      guard++;
    end
    if (!s_axi_arready) begin
      fail("engine 2 read not accepted");
      s_axi_arvalid = 1'b0;
      lane_traffic[2] = 1'b0;
      return;
    end
    cfg_step();
    s_axi_arvalid = 1'b0;
    #(0.3);
    rst_cfg_n = 1'b0;
    #(2.0);
    rst_cfg_n = 1'b1;
    fork
      begin
        read_at_release(ADDR_ID, ID_VALUE, "read after a cancelled histogram read");
        answer_time = $realtime;
      end
      begin
        #(60.0);
        lane_traffic[2] = 1'b0;
        stop_time = $realtime;
      end
    join
    // The read of ID can only be taken once the held-off read has been answered.
    if (answer_time < stop_time) fail("bench: the histogram read was not held off by the lane 2 traffic");
    lane_period[2] = 1.0 / 0.875;
    #(40.0);
    read_reg(hist_addr(2, 256, 0), data);
    if (data < 60) fail($sformatf("engine 2 bin 256 = %0d after the traffic at the core rate", data));
    write_reg(ADDR_LANE_EN, 0);
    write_reg(ADDR_HIST_EN, 0);
  endtask

  // Samples staged before a capture of their lane must still go into the word written
  // after it. Lane 0 captures with DECIM 0 and lane 1 with DECIM 1.
  task automatic staging_across_capture();
    logic [31:0] data;
    logic [15:0] base;
    int values [4] = '{17999, -3210, 1234, -32767};
    for (int n = 0; n < 2; n++) begin
      base = ADDR_CAPTURE + 16'(n * 16'h1000) + 16'(4 * 276);
      write_reg(ADDR_LANE_EN, 32'h1 << n);
      for (int s = 0; s < 3; s++) write_reg(base + 16'(4 * s), 32'(values[s] + n));
      write_reg(ADDR_CAP_CTRL, (n << 4) | (1 << n));
      lane_traffic[n] = 1'b1;
      wait_capture_done(4'h1 << n);
      lane_traffic[n] = 1'b0;
      write_reg(base + 16'd12, 32'(values[3] + n));
      for (int s = 0; s < 4; s++) begin
        read_reg(base + 16'(4 * s), data);
        checks++;
        if (data !== 32'(values[s] + n)) begin
          fail($sformatf("staging across a DECIM %0d capture: lane %0d sample %0d = 0x%08h, expected 0x%08h", n, n, 276 + s,
                         data, 32'(values[s] + n)));
        end
      end
    end
    write_reg(ADDR_LANE_EN, 0);
  endtask

  // TEST: ALARM MASK
  // Alarm bits that must stay low
  logic [4:0] alarm_quiet = '0;

  always @(negedge clk_core) begin
    if ((alarm & alarm_quiet) !== 5'b0) begin
      fail($sformatf("alarm = %b, bits %b must stay low", alarm, alarm_quiet));
      alarm_quiet <= '0;
    end
  end

  // Core cycles from an alarm change to the clk_cfg edge on which the write's BVALID rises,
  // taken from a write of ALARM_EN. Writes of ALARM_MASK and FAULT must give the same.
  int alarm_lead = -1;

  // Writes a register while alarm goes from alarm_expected to 'after'. The alarm may change
  // once, in one step, after the write was accepted and no later than the rise of BVALID.
  // A write with a partial strobe must get SLVERR and leave the alarm alone.
  task automatic alarm_step(logic [15:0] addr, logic [31:0] data, logic [4:0] after, string label,
                            output int lead, input logic [3:0] strobe = 4'hF);
    logic [4:0] old_alarm;
    logic [1:0] resp;
    bit written;
    bit presented;
    int cycle;
    int accept_cycle;
    int change_cycle;
    int response_cycle;
    old_alarm = alarm_expected;
    alarm_watch = 0;
    checks++;
    if (alarm !== old_alarm) fail($sformatf("%s: alarm = %b before the write of 0x%04h, expected %b", label, alarm, addr, old_alarm));
    written = 0;
    presented = 0;
    cycle = 0;
    accept_cycle = -1;
    change_cycle = -1;
    response_cycle = -1;
    fork
      begin
        axi_write(addr, data, strobe, resp);
        written = 1;
      end
      while (!written) begin
        @(negedge clk_core);
        cycle++;
        if (s_axi_awvalid || s_axi_wvalid) presented = 1;
        if (presented && !s_axi_awvalid && !s_axi_wvalid && accept_cycle < 0) accept_cycle = cycle;
        if (s_axi_bvalid && response_cycle < 0) response_cycle = cycle;
        if (change_cycle < 0 && alarm !== old_alarm) begin
          change_cycle = cycle;
          if (alarm !== after) fail($sformatf("%s: alarm = %b during the write of 0x%04h = 0x%08h, expected %b then %b", label,
                                              alarm, addr, data, old_alarm, after));
        end else if (change_cycle >= 0 && alarm !== after) begin
          fail($sformatf("%s: alarm = %b after changing to %b", label, alarm, after));
        end
      end
    join
    checks++;
    if (resp !== ((strobe == 4'hF) ? RESP_OKAY : RESP_SLVERR)) fail($sformatf("%s: write 0x%04h strobe %b got %b", label, addr, strobe, resp));
    lead = -1;
    if (old_alarm === after) begin
      if (change_cycle >= 0) fail($sformatf("%s: alarm changed from %b on a write of 0x%04h = 0x%08h", label, old_alarm, addr, data));
    end else if (change_cycle < 0 || response_cycle < 0) begin
      fail($sformatf("%s: alarm = %b at BVALID of 0x%04h = 0x%08h, expected %b", label, alarm, addr, data, after));
    end else begin
      lead = response_cycle - change_cycle;
      if (change_cycle < accept_cycle) fail($sformatf("%s: alarm changed before the write of 0x%04h was accepted", label, addr));
      if (lead < 0) fail($sformatf("%s: alarm changed %0d core cycles after BVALID of 0x%04h = 0x%08h", label, -lead, addr, data));
    end
    alarm_expected = after;
    alarm_watch = 1;
  endtask

  task automatic mask_step(logic [3:0] mask, logic [4:0] after, string label);
    logic [4:0] old_alarm;
    int lead;
    old_alarm = alarm_expected;
    alarm_step(ADDR_ALARM_MASK, 32'(mask), after, $sformatf("%s, ALARM_MASK %b", label, mask), lead);
    checks++;
    if (old_alarm !== after && lead != alarm_lead) begin
      fail($sformatf("%s: alarm changed %0d core cycles before BVALID of ALARM_MASK %b, %0d for ALARM_EN", label, lead, mask, alarm_lead));
    end
  endtask

  // In round r lane n gets fault class r ^ n, so each lane meets each class once. The
  // class masked while the faults set lands on a different lane in each round.
  localparam int MASKED_CLASS [4] = '{0, 2, 3, 1};

  function automatic logic [4:0] round_alarm(int round, logic [3:0] mask);
    logic [4:0] value;
    value = 5'h10;
    for (int n = 0; n < 4; n++) value[n] = mask[round ^ n];
    return value;
  endfunction

  // LOCK from two unlocked words, DISC from a silence of 17 words (gap 15 but no
  // timeout), TIMEOUT from a lane gone silent, RESET from a lane held in reset.
  task automatic make_faults(int round);
    for (int n = 0; n < 4; n++) begin
      case (round ^ n)
        0: lane_lock_low[n] = 2;
        1: lane_quiet[n] = 17;
        2: lane_traffic[n] = 1'b0;
        default: rst_lane_n[n] = 1'b0;
      endcase
    end
  endtask

  task automatic mask_round(int round);
    string label;
    logic [31:0] faults;
    logic [3:0] mask;
    int masked;
    int lead;
    label = $sformatf("round %0d", round);
    masked = MASKED_CLASS[round];
    faults = 32'h10000;
    for (int n = 0; n < 4; n++) faults |= 32'h1 << (4 * n + (round ^ n));

    // One class masked while the faults set
    mask = 4'hF & ~(4'h1 << masked);
    mask_step(mask, 5'h10, label);
    alarm_watch = 0;
    alarm_quiet = 5'h1 << (round ^ masked);
    make_faults(round);
    #(80.0);
    check_fault(faults, 32'h1FFFF, label);
    alarm_expected = round_alarm(round, mask);
    checks++;
    if (alarm !== alarm_expected) fail($sformatf("%s: alarm = %b with class %0d masked, expected %b", label, alarm, masked, alarm_expected));
    alarm_quiet = '0;
    alarm_watch = 1;

    // Reference from ALARM_EN
    alarm_step(ADDR_ALARM_EN, 32'h10, 5'h10, {label, ", ALARM_EN"}, lead);
    alarm_step(ADDR_ALARM_EN, 32'h1F, round_alarm(round, mask), {label, ", ALARM_EN"}, alarm_lead);
    if (alarm_lead < 0) fail({label, ": no reference from ALARM_EN"});

    // Each class masked alone, then each class alone, with every fault still set
    for (int c = 0; c < 4; c++) begin
      mask = 4'hF & ~(4'h1 << c);
      mask_step(mask, round_alarm(round, mask), label);
    end
    for (int c = 0; c < 4; c++) begin
      mask = 4'h1 << c;
      mask_step(mask, round_alarm(round, mask), label);
    end
    mask_step(4'h0, 5'h10, label);
    alarm_step(ADDR_ALARM_MASK, 32'hF, 5'h10, {label, ", partial strobe"}, lead, 4'h1 << (round % 4));
    check_reg(ADDR_ALARM_MASK, 32'h0);
    mask_step(4'hF, 5'h1F, label);
    check_fault(faults, 32'h1FFFF, label);

    // Lanes back to traffic, whose first words carry gap 15
    alarm_watch = 0;
    for (int n = 0; n < 4; n++) begin
      rst_lane_n[n] = 1'b1;
      lane_traffic[n] = 1'b1;
    end
    wait_words(40);
    write_reg(ADDR_FAULT, 32'hFFFF);
    check_fault(32'h10000, 32'h1FFFF, {label, ", cleared"});
    alarm_expected = 5'h10;
    alarm_watch = 1;
  endtask

  // Presents a write with both channels and pulls rst_core_n, rst_cfg_n or both low 'offset'
  // core cycles after the clk_cfg edge that raises AWREADY, then releases them. The slave is
  // idle, so AWREADY rises on the first clk_cfg edge after the write is presented.
  // A response on the first clk_cfg edge after the assertion is marked 'early'. Each reset
  // port reaches the logic through a synchronizer flop, so that response may still precede
  // the reset. A response on a later edge is marked 'late'.
  task automatic write_with_reset(logic [15:0] addr, logic [31:0] data, int offset, bit core, bit cfg, string label,
                                  output bit answered, output bit early, output bit late, output logic [1:0] resp);
    real first_edge;
    real edge_time;
    answered = 0;
    early = 0;
    late = 0;
    resp = 2'bxx;
    first_edge = -1.0;
    cfg_step();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    fork
      begin
        #(0.1 + (offset + 1) * period_ns);
        if (core) rst_core_n = 1'b0;
        if (cfg) rst_cfg_n = 1'b0;
        @(posedge clk_cfg);
        first_edge = $realtime;
      end
      begin
        cfg_step();
        if (!s_axi_awready || !s_axi_wready) fail($sformatf("%s: bench, write not taken on the expected edge", label));
        for (int step = 0; step < 14; step++) begin
          cfg_step();
          if (step == 0) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
          end
          if (s_axi_bvalid) begin
            edge_time = $realtime - 0.2 - period_ns;
            if (answered) begin
              fail($sformatf("%s: a second response", label));
            end else begin
              answered = 1;
              resp = s_axi_bresp;
              if (first_edge > 0.0 && edge_time < first_edge + 0.05) early = 1;
              else if (first_edge > 0.0) late = 1;
            end
          end
        end
      end
    join
    #(10.3);
    rst_core_n = 1'b1;
    #(2.1);
    rst_cfg_n = 1'b1;
  endtask

  function automatic string answer_text(bit answered, bit early, logic [1:0] resp);
    string text;
    if (!answered) return "no response";
    text = (resp === RESP_OKAY) ? "OKAY" : "SLVERR";
    if (early) return {text, " on the first clk_cfg edge after the assertion"};
    return {text, " on a later clk_cfg edge"};
  endfunction

  // A write of ALARM_MASK = 0x0 over 0xB, TIMEOUT set on every lane, with rst_core_n low from
  // 'offset' core cycles after AWREADY rises. An answer on the first clk_cfg edge after the
  // assertion may still be OKAY, later ones must be SLVERR. The reset value must win, and
  // alarm[3:0] must stay low until TIMEOUT is recorded again after the reset.
  task automatic mask_write_core_reset(int offset, bit cfg);
    string label;
    bit answered;
    bit early;
    bit late;
    logic [1:0] resp;
    label = $sformatf("core reset %0d cycles into a write of ALARM_MASK", offset);
    if (cfg) label = {label, " with a clk_cfg reset"};
    mask_step(4'hB, 5'h00, label);
    alarm_quiet = 5'h0F;
    write_with_reset(ADDR_ALARM_MASK, 32'h0, offset, 1'b1, cfg, label, answered, early, late, resp);
    checks++;
    if (cfg) begin
      if (late) fail($sformatf("%s: answered %b while rst_cfg_n was asserted", label, resp));
    end else if (!answered) begin
      fail($sformatf("%s: no response", label));
    end else if (resp !== RESP_SLVERR && !(early && resp === RESP_OKAY)) begin
      fail($sformatf("%s: response %b, expected SLVERR", label, resp));
    end
    $display("alarmmask: %s: %s", label, answer_text(answered, early, resp));
    read_at_release(ADDR_ALARM_MASK, 32'hF, label);
    check_reg(ADDR_ALARM_EN, 0);
    check_reg(ADDR_FAULT, 0);

    // Mask 0xF at work again
    write_reg(ADDR_ALARM_EN, 32'h1F);
    alarm_quiet = '0;
    alarm_watch = 0;
    write_reg(ADDR_LANE_EN, 32'hF);
    #(80.0);
    check_fault(32'h4444, 32'h1FFFF, label);
    alarm_expected = 5'h0F;
    checks++;
    if (alarm !== alarm_expected) fail($sformatf("%s: alarm = %b with TIMEOUT on every lane, expected 01111", label, alarm));
    alarm_watch = 1;
  endtask

  // A write of ALARM_MASK = 0xF over 0x7, lane 2's RESET held, with rst_cfg_n low from 'offset'
  // core cycles after AWREADY rises. Either value may stand, and alarm[2] must follow it.
  task automatic mask_write_cfg_reset(int offset);
    string label;
    bit answered;
    bit early;
    bit late;
    logic [1:0] resp;
    logic [31:0] mask;
    label = $sformatf("clk_cfg reset %0d cycles into a write of ALARM_MASK", offset);
    mask_step(4'h7, 5'h10, label);
    alarm_watch = 0;
    alarm_quiet = 5'h0B;
    write_with_reset(ADDR_ALARM_MASK, 32'hF, offset, 1'b0, 1'b1, label, answered, early, late, resp);
    checks++;
    if (late) fail($sformatf("%s: answered %b while rst_cfg_n was asserted", label, resp));
    read_reg(ADDR_ALARM_MASK, mask);
    checks++;
    if (mask !== 32'h7 && mask !== 32'hF) fail($sformatf("%s: ALARM_MASK = 0x%08h, expected 0x7 or 0xF", label, mask));
    if (early && resp === RESP_OKAY && mask !== 32'hF) fail($sformatf("%s: answered OKAY but ALARM_MASK = 0x%08h", label, mask));
    alarm_expected = mask[3] ? 5'h14 : 5'h10;
    wait_core(2);
    alarm_quiet = '0;
    checks++;
    if (alarm !== alarm_expected) fail($sformatf("%s: alarm = %b with ALARM_MASK 0x%0h and lane 2 in reset", label, alarm, mask));
    check_fault(32'h10800, 32'h1FFFF, label);
    alarm_watch = 1;
    $display("alarmmask: %s: %s, ALARM_MASK reads 0x%0h", label, answer_text(answered, early, resp), mask);
  endtask

  task automatic test_alarmmask();
    logic [3:0] partial_strobes [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'hB};
    logic [15:0] neighbours [11] = '{16'h0028, 16'h0024, 16'h003C, 16'h000C, 16'h006C, 16'h00AC, 16'h012C, 16'h022C,
                                     16'h042C, 16'h082C, 16'h102C};
    logic [1:0] neighbour_resp [11] = '{RESP_OKAY, RESP_OKAY, RESP_SLVERR, RESP_OKAY, RESP_SLVERR, RESP_OKAY, RESP_SLVERR,
                                        RESP_SLVERR, RESP_SLVERR, RESP_SLVERR, RESP_OKAY};
    int lead;

    // Register
    check_reg(ADDR_ID, ID_VALUE);
    check_reg(ADDR_ALARM_MASK, 32'hF);
    write_reg(ADDR_ALARM_MASK, 32'hFFFF_FFF0);
    check_reg(ADDR_ALARM_MASK, 32'h0);
    write_reg(ADDR_ALARM_MASK, 32'h5A5A_5A5A);
    check_reg(ADDR_ALARM_MASK, 32'hA);
    check_reg(ADDR_ALARM_MASK + 16'd3, 32'hA);
    foreach (partial_strobes[i]) write_expect(ADDR_ALARM_MASK, 32'h5, partial_strobes[i], RESP_SLVERR);
    check_reg(ADDR_ALARM_MASK, 32'hA);

    // Addresses one decode bit away from 0x002C
    foreach (neighbours[i]) write_expect(neighbours[i], 32'h5, 4'hF, neighbour_resp[i]);
    check_reg(ADDR_ALARM_MASK, 32'hA);
    write_reg(ADDR_ALARM_MASK, 32'h3);
    check_reg(ADDR_CM_THRESH, 32'h5);
    check_reg(ADDR_HIST_CFG, 32'h5);
    check_reg(ADDR_SNAP_COUNT, 32'h0);
    write_reg(ADDR_HIST_CFG, 32'h0);
    write_reg(ADDR_ALARM_MASK, 32'hF);

    // A common-mode fault, kept set in FAULT, holds alarm[4] through every mask write
    lanes_plain(2 * 256);
    for (int n = 0; n < 4; n++) lane_vote_a[n] = 20;
    program_tie(8, 8);
    write_reg(ADDR_LANE_EN, 32'hF);
    traffic(1);
    wait_words(20);
    write_reg(ADDR_CM_THRESH, 32'h0);
    write_reg(ADDR_FAULT, 32'h1FFFF);
    strobe_all();
    wait_words(20);
    write_reg(ADDR_CM_THRESH, 32'hFFFF);
    write_reg(ADDR_FAULT, 32'hFFFF);
    check_fault(32'h10000, 32'h1FFFF, "common mode");
    write_reg(ADDR_ALARM_EN, 32'h1F);
    wait_core(2);
    alarm_expected = 5'h10;
    alarm_watch = 1;

    for (int round = 0; round < 4; round++) mask_round(round);
    $display("alarmmask: the alarm changes %0d core cycles before BVALID of the write", alarm_lead);

    // Planned resets of every lane with RESET and DISC masked
    mask_step(4'h5, 5'h10, "lane resets");
    for (int n = 0; n < 4; n++) rst_lane_n[n] = 1'b0;
    #(11.3);
    for (int n = 0; n < 4; n++) rst_lane_n[n] = 1'b1;
    wait_words(60);
    check_fault(32'h1AAAA, 32'h1FFFF, "lane resets");
    mask_step(4'hD, 5'h1F, "lane resets, RESET unmasked");
    alarm_step(ADDR_FAULT, 32'hFFFF, 5'h10, "lane resets, FAULT cleared", lead);
    checks++;
    if (lead != alarm_lead) fail($sformatf("FAULT clear: alarm changed %0d core cycles before BVALID, %0d for ALARM_EN", lead, alarm_lead));

    // Planned reset of lane 1, unmasked before FAULT is cleared
    // The alarm must rise within the unmask's write and fall within the clear's write.
    mask_step(4'h5, 5'h10, "lane 1 reset");
    rst_lane_n[1] = 1'b0;
    #(11.3);
    rst_lane_n[1] = 1'b1;
    wait_words(60);
    check_fault(32'h100A0, 32'h1FFFF, "lane 1 reset");
    mask_step(4'hF, 5'h12, "lane 1 reset, unmasked before the clear");
    wait_core(20);
    alarm_step(ADDR_FAULT, 32'hA0, 5'h10, "lane 1 reset, FAULT cleared after the unmask", lead);
    checks++;
    if (lead != alarm_lead) fail($sformatf("lane 1 FAULT clear: alarm changed %0d core cycles before BVALID, %0d for ALARM_EN", lead, alarm_lead));

    // RESET masked, lane 0 in a planned reset and lane 3 reset beside it
    mask_step(4'h7, 5'h10, "lanes 0 and 3 in reset");
    alarm_quiet = 5'h0F;
    rst_lane_n[0] = 1'b0;
    wait_core(30);
    check_fault(32'h10008, 32'h1FFFF, "lane 0 in reset");
    rst_lane_n[3] = 1'b0;
    wait_core(30);
    check_fault(32'h18008, 32'h1FFFF, "lanes 0 and 3 in reset");
    alarm_quiet = '0;
    mask_step(4'hF, 5'h19, "lanes 0 and 3 in reset, RESET unmasked");
    mask_step(4'h5, 5'h10, "lanes 0 and 3 in reset, DISC masked for the release");
    rst_lane_n[0] = 1'b1;
    rst_lane_n[3] = 1'b1;
    wait_words(60);
    check_fault(32'h1A00A, 32'h1FFFF, "lanes 0 and 3 released");
    write_reg(ADDR_FAULT, 32'hFFFF);
    mask_step(4'hF, 5'h10, "lanes 0 and 3 released");

    // clk_cfg reset with RESET masked and held
    mask_step(4'h7, 5'h10, "clk_cfg reset");
    rst_lane_n[2] = 1'b0;
    wait_core(40);
    check_fault(32'h10800, 32'h1FFFF, "clk_cfg reset, lane 2 held in reset");
    rst_cfg_n = 1'b0;
    #(9.1);
    rst_cfg_n = 1'b1;
    check_reg(ADDR_ALARM_MASK, 32'h7);
    check_fault(32'h10800, 32'h1FFFF, "clk_cfg reset");
    mask_step(4'hF, 5'h14, "clk_cfg reset, RESET unmasked");

    // clk_cfg reset with a write of ALARM_MASK in flight
    for (int offset = 0; offset < 6; offset++) mask_write_cfg_reset(offset);
    mask_step(4'hF, 5'h14, "clk_cfg resets in writes, RESET unmasked");
    alarm_watch = 0;
    rst_lane_n[2] = 1'b1;
    wait_words(40);

    // Core reset with TIMEOUT masked and set on every lane
    write_reg(ADDR_FAULT, 32'h1FFFF);
    alarm_expected = 5'h00;
    wait_core(2);
    alarm_watch = 1;
    mask_step(4'hB, 5'h00, "core reset");
    traffic(0);
    #(80.0);
    check_fault(32'h4444, 32'h1FFFF, "core reset, lanes silent");
    rst_core_n = 1'b0;
    #(10.3);
    rst_core_n = 1'b1;
    read_at_release(ADDR_ALARM_MASK, 32'hF, "core reset");
    check_reg(ADDR_FAULT, 0);
    check_reg(ADDR_ALARM_EN, 0);
    write_reg(ADDR_ALARM_EN, 32'h1F);
    alarm_watch = 0;
    write_reg(ADDR_LANE_EN, 32'hF);
    #(80.0);
    check_fault(32'h4444, 32'h1FFFF, "core reset, lanes enabled and silent");
    checks++;
    if (alarm !== 5'h0F) fail($sformatf("core reset: alarm = %b with TIMEOUT on every lane, expected 01111", alarm));

    // Core reset with a write of ALARM_MASK = 0x0 in flight
    alarm_expected = 5'h0F;
    alarm_watch = 1;
    for (int offset = 0; offset < 6; offset++) mask_write_core_reset(offset, 1'b0);
    mask_write_core_reset(3, 1'b1);
  endtask

  // TEST: FREQ_SHIFT WRITES UNDER TRAFFIC
  // Lane 0 runs at the fastest lane rate with a random freq word, so a word that takes two
  // FREQ_SHIFT values leaves a wrong fraction or prediction behind. Each write sits alone
  // between two origin restarts. Words come in about four core cycles of five, and a write
  // that lands in an empty cycle splits no word, so raises and lowers are each written four
  // times.
  localparam int SHIFT_STEPS = 8;
  localparam int SHIFT_VALUES [SHIFT_STEPS + 1] = '{1, 12, 3, 14, 2, 15, 0, 9, 1};
  localparam int SHIFT_GAIN = 5;
  localparam real SHIFT_LEAD = 16.0;        // ns, longest path from the lane pins to a sample

  logic [31:0] shift_capture [1024];
  int  shift_start_word;
  int  shift_first [SHIFT_STEPS];           // segment of each write, from an origin restart
  int  shift_last [SHIFT_STEPS];
  int  shift_cut_first [SHIFT_STEPS];       // words that may be the first with the new value
  int  shift_cut_last [SHIFT_STEPS];

  // Reference of one segment in which word 'cut' and every later word take the new value
  // for both the fraction and the prediction
  task automatic shift_segment(input int step, input int cut, output int compared, output int wrong, output int first_wrong);
    int from;
    int to;
    tie_reset_state(0);
    freq_shift = SHIFT_VALUES[step];
    tie_reference(0, shift_first[step], cut - 1);
    freq_shift = SHIFT_VALUES[step + 1];
    tie_reference(0, cut, shift_last[step]);
    from = (shift_first[step] > shift_start_word) ? shift_first[step] : shift_start_word;
    to = (shift_last[step] < shift_start_word + 1023) ? shift_last[step] : shift_start_word + 1023;
    compared = 0;
    wrong = 0;
    first_wrong = -1;
    for (int k = from; k <= to; k++) begin
      compared++;
      if (!sample_valid[0][k] || shift_capture[k - shift_start_word] !== 32'(sample_tie[0][k])) begin
        if (first_wrong < 0) first_wrong = k;
        wrong++;
      end
    end
  endtask

  task automatic test_tieshift();
    real arm_start;
    real arm_end;
    real write_start;
    int  tags;
    bit  same;
    int  found;
    int  fits;
    int  compared;
    int  wrong;
    int  first_wrong;
    int  best_cut;
    int  best_wrong;
    string label;

    lanes_plain(0);
    lane_period[0] = 1.140;
    lane_random_freq[0] = 1'b1;
    lane_vote_mode[0] = 2;
    lane_vote_a[0] = 40;
    program_tie(SHIFT_VALUES[0], SHIFT_GAIN);
    write_reg(ADDR_LANE_EN, 32'h1);
    mark_first();
    lane_traffic[0] = 1'b1;
    wait_words(40);
    write_reg(ADDR_FAULT, 32'h1FFFF);

    // Capture from the next sample, DECIM 0
    arm_start = $realtime;
    write_reg(ADDR_CAP_CTRL, 32'h1);
    arm_end = $realtime;

    // One write in each segment
    for (int step = 0; step < SHIFT_STEPS; step++) begin
      if (step > 0) strobe_all();
      wait_words(32);
      write_start = $realtime;
      program_tie(SHIFT_VALUES[step + 1], SHIFT_GAIN);
      shift_cut_last[step] = word_count[0];
      shift_cut_first[step] = word_count[0];
      for (int k = word_count[0] - 1; k >= phase_first[0] && word_time[0][k] >= write_start - SHIFT_LEAD; k--) shift_cut_first[step] = k;
      if (step < SHIFT_STEPS - 1) wait_words(80);
    end
    wait_capture_done(4'h1);
    check_fault(0, 32'h1FFFF, "tieshift");
    drain();

    // Segments between tagged words
    tags = 0;
    shift_first[0] = phase_first[0];
    for (int k = phase_first[0]; k < word_count[0]; k++) begin
      if (word_tag[0][k]) begin
        tags++;
        if (tags < SHIFT_STEPS) begin
          shift_last[tags - 1] = k - 1;
          shift_first[tags] = k;
        end
      end
    end
    shift_last[SHIFT_STEPS - 1] = word_count[0] - 1;
    if (tags != SHIFT_STEPS - 1) begin
      fail($sformatf("bench: %0d tagged words on lane 0, expected %0d", tags, SHIFT_STEPS - 1));
      return;
    end
    for (int step = 0; step < SHIFT_STEPS; step++) begin
      if (shift_cut_first[step] <= shift_first[step] || shift_cut_last[step] > shift_last[step]) begin
        fail($sformatf("bench: write %0d window, words %0d to %0d, leaves its segment", step, shift_cut_first[step], shift_cut_last[step]));
        return;
      end
    end

    for (int s = 0; s < 1024; s++) read_reg(ADDR_CAPTURE + 16'(4 * s), shift_capture[s]);

    // First captured word, before any write
    tie_reset_state(0);
    freq_shift = SHIFT_VALUES[0];
    tie_reference(0, shift_first[0], shift_cut_first[0] - 1);
    fits = 0;
    shift_start_word = -1;
    for (int k = phase_first[0]; k + 8 < shift_cut_first[0]; k++) begin
      same = 1;
      for (int s = 0; s < 8; s++) begin
        if (shift_capture[s] !== 32'(sample_tie[0][k + s])) same = 0;
      end
      if (same && word_time[0][k] > arm_start - 40.0 && word_time[0][k] < arm_end + 5.0) begin
        shift_start_word = k;
        fits++;
      end
    end
    if (fits != 1) begin
      fail($sformatf("tieshift: capture samples 0 to 7 match %0d runs of words sent around the ARM", fits));
      return;
    end
    if (shift_start_word + 1023 < shift_cut_last[SHIFT_STEPS - 1] + 64) begin
      fail("bench: the capture ends too soon after the last write");
      return;
    end

    // Every cut word in each window, both uses of FREQ_SHIFT together
    for (int step = 0; step < SHIFT_STEPS; step++) begin
      label = $sformatf("FREQ_SHIFT %0d to %0d (%s)", SHIFT_VALUES[step], SHIFT_VALUES[step + 1],
                        (SHIFT_VALUES[step + 1] > SHIFT_VALUES[step]) ? "raise" : "lower");
      fits = 0;
      found = -1;
      best_cut = shift_cut_first[step];
      best_wrong = 1 << 30;
      for (int cut = shift_cut_first[step]; cut <= shift_cut_last[step]; cut++) begin
        shift_segment(step, cut, compared, wrong, first_wrong);
        if (wrong == 0) begin
          if (found < 0) found = cut;
          fits++;
        end else if (wrong < best_wrong) begin
          best_cut = cut;
          best_wrong = wrong;
        end
      end
      checks += compared;
      if (fits == 0) begin
        shift_segment(step, best_cut, compared, wrong, first_wrong);
        fail($sformatf("tieshift: %s, no cut at words %0d to %0d gives the capture; from word %0d on, %0d of %0d samples differ, first sample %0d = %0d, expected %0d",
                       label, shift_cut_first[step], shift_cut_last[step], best_cut, wrong, compared, first_wrong - shift_start_word,
                       int'(shift_capture[first_wrong - shift_start_word]), sample_tie[0][first_wrong]));
      end else begin
        $display("tieshift: %s from word %0d, %0d of %0d words into its window, cuts that fit: %0d", label, found,
                 found - shift_cut_first[step], shift_cut_last[step] - shift_cut_first[step] + 1, fits);
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(150000.0);
    fail("watchdog: run did not finish in 150 us");
    finish_run();
  end

  // MAIN
  // Each test runs in its own process once power-up is done.
  bit test_go = 0;
  bit test_known = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #(0.01);
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = 1.0 / 0.875;
      lane_spread[n] = 0.0;
      lane_spread_phase[n] = 0.0;
    end
    lanes_plain(0);
    power_up();
    test_go = 1;
    #(1.0);
    if (!test_known) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_known = 1;
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fastlane") begin
      test_known = 1;
      test_fastlane();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ppm") begin
      test_known = 1;
      test_ppm();
      traffic(0);
      #(200.0);
      power_up();
      test_tieshift();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "gaps") begin
      test_known = 1;
      test_gaps();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "rdclr") begin
      test_known = 1;
      test_rdclr();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_known = 1;
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fullscale") begin
      test_known = 1;
      test_fullscale();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tones") begin
      test_known = 1;
      test_tones();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lockloss") begin
      test_known = 1;
      test_lockloss();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "strobe") begin
      test_known = 1;
      test_strobe();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "axi") begin
      test_known = 1;
      test_axi();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "alarmmask") begin
      test_known = 1;
      test_alarmmask();
      finish_run();
    end
  end

endmodule
