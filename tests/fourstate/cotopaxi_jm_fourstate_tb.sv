`timescale 1ns/1fs

module cotopaxi_jm_fourstate_tb;

  localparam real CORE_PERIOD = 0.889;      // ns, clk_cfg is twice this
  localparam real DRIVE_DELAY = 0.1;        // ns after a clk_cfg edge
  localparam real TIME_LIMIT = 2000.0;      // ns
  localparam int  SETTLE_CYCLES = 40;       // clk_cfg cycles after the last reset release
  localparam int  HANDSHAKE_LIMIT = 200;    // clk_cfg cycles for one AXI channel
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_LANE_EN = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h434A_0002;
  localparam logic [31:0] LANE_EN_VALUE = 32'h0000_000A;

  // PORTS
  logic         clk_core;
  logic         clk_cfg;
  logic [3:0]   rclk;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [3:0]   rst_lane_n;
  logic [7:0]   lane_code;
  logic [15:0]  lane_freq;
  logic [127:0] lane_votes;
  logic         lane_lock;
  logic         lane_valid;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         snap_strobe;
  logic [4:0]   alarm;
  logic         scan_en;
  logic         scan_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  // Every lane sees the same idle inputs.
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
    .lane0_code    (lane_code),
    .lane0_freq    (lane_freq),
    .lane0_votes   (lane_votes),
    .lane0_lock    (lane_lock),
    .lane0_valid   (lane_valid),
    .lane1_code    (lane_code),
    .lane1_freq    (lane_freq),
    .lane1_votes   (lane_votes),
    .lane1_lock    (lane_lock),
    .lane1_valid   (lane_valid),
    .lane2_code    (lane_code),
    .lane2_freq    (lane_freq),
    .lane2_votes   (lane_votes),
    .lane2_lock    (lane_lock),
    .lane2_valid   (lane_valid),
    .lane3_code    (lane_code),
    .lane3_freq    (lane_freq),
    .lane3_votes   (lane_votes),
    .lane3_lock    (lane_lock),
    .lane3_valid   (lane_valid),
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both core-side clocks come from one loop so that every clk_cfg rising edge lands in the
  // same time step as a clk_core rising edge.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rclk
    localparam real LANE_PERIOD = 1.140 + 0.002 * n;

    initial begin
      rclk[n] = 1'b0;
      #(0.13 + 0.29 * n);
      forever begin
        rclk[n] = 1'b1;
        #(LANE_PERIOD / 2.0);
        rclk[n] = 1'b0;
        #(LANE_PERIOD / 2.0);
      end
    end
  end

  // RESETS
  logic core_released;
  logic cfg_released;
  logic [3:0] lane_done;

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_lane_n = '0;
    core_released = 1'b0;
    cfg_released = 1'b0;
    lane_done = '0;
  end

  initial begin
    repeat (8) @(posedge clk_core);
    #(0.2);
    rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (6) @(posedge clk_cfg);
    #(0.3);
    rst_cfg_n = 1'b1;
    cfg_released = 1'b1;
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_reset
    initial begin
      repeat (7 + n) @(posedge rclk[n]);
      #(0.17);
      rst_lane_n[n] = 1'b1;
      lane_done[n] = 1'b1;
    end
  end

  // IDLE INPUTS
  initial begin
    lane_code = '0;
    lane_freq = '0;
    lane_votes = '0;
    lane_lock = 1'b0;
    lane_valid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    snap_strobe = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // RESULT
  string failures [$];
  int    checked_cycles;

  task automatic fail(input string what);
    bit seen;
    seen = 1'b0;
    foreach (failures[i]) begin
      if (failures[i] == what) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      failures.push_back(what);
    end
  endtask

  task automatic finish_run;
    string names;
    if (failures.size() == 0) begin
      $display("FOURSTATE PASS (control outputs known on %0d clk_core edges after reset, ID and LANE_EN transfers correct)", checked_cycles);
      $finish;
    end
    names = failures[0];
    for (int i = 1; i < failures.size(); i++) begin
      names = {names, " ", failures[i]};
    end
    $display("FOURSTATE FAIL: %s", names);
    $fatal(1, "four-state check failed");
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("time_limit");
    finish_run();
  end

  // KNOWN-VALUE MONITOR
  // A reduction XOR is X whenever any bit is X or Z.
  logic monitoring;

  initial begin
    monitoring = 1'b0;
    checked_cycles = 0;
  end

  always @(posedge clk_core) begin
    if (monitoring) begin
      checked_cycles <= checked_cycles + 1;
      if ((^s_axi_awready) === 1'bx) fail("s_axi_awready");
      if ((^s_axi_wready) === 1'bx) fail("s_axi_wready");
      if ((^s_axi_bvalid) === 1'bx) fail("s_axi_bvalid");
      if ((^s_axi_arready) === 1'bx) fail("s_axi_arready");
      if ((^s_axi_rvalid) === 1'bx) fail("s_axi_rvalid");
      for (int n = 0; n < 5; n++) begin
        if (alarm[n] !== 1'b0 && alarm[n] !== 1'b1) fail($sformatf("alarm[%0d]", n));
      end
      if ((^scan_out) === 1'bx) fail("scan_out");
      if (s_axi_bvalid === 1'b1 && (^s_axi_bresp) === 1'bx) fail("s_axi_bresp");
      if (s_axi_rvalid === 1'b1 && (^s_axi_rresp) === 1'bx) fail("s_axi_rresp");
      if (s_axi_rvalid === 1'b1 && (^s_axi_rdata) === 1'bx) fail("s_axi_rdata");
    end
  end

  // AXI TRANSFERS
  // Ready is a pulse that answers a valid already held, so the transfer completes on the edge
  // where the bench sees ready high.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int cycles;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycles < HANDSHAKE_LIMIT);
    if (cycles >= HANDSHAKE_LIMIT) fail("s_axi_awready_timeout");
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axi_bvalid !== 1'b1 && cycles < HANDSHAKE_LIMIT);
    if (cycles >= HANDSHAKE_LIMIT) fail("s_axi_bvalid_timeout");
    response = s_axi_bresp;
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [1:0] response, output logic [31:0] data);
    int cycles;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < HANDSHAKE_LIMIT);
    if (cycles >= HANDSHAKE_LIMIT) fail("s_axi_arready_timeout");
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;

    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (s_axi_rvalid !== 1'b1 && cycles < HANDSHAKE_LIMIT);
    if (cycles >= HANDSHAKE_LIMIT) fail("s_axi_rvalid_timeout");
    response = s_axi_rresp;
    data = s_axi_rdata;
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [1:0]  response;
    logic [31:0] data;

    wait (core_released === 1'b1 && cfg_released === 1'b1 && lane_done === 4'hF);
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    monitoring = 1'b1;
    repeat (4) @(posedge clk_cfg);

    axi_read(ADDR_ID, response, data);
    if (response !== 2'b00) fail($sformatf("s_axi_rresp(ID)=%b", response));
    if (data !== ID_VALUE) fail($sformatf("s_axi_rdata(ID)=%h", data));

    axi_write(ADDR_LANE_EN, LANE_EN_VALUE, response);
    if (response !== 2'b00) fail($sformatf("s_axi_bresp(LANE_EN)=%b", response));

    axi_read(ADDR_LANE_EN, response, data);
    if (response !== 2'b00) fail($sformatf("s_axi_rresp(LANE_EN)=%b", response));
    if (data !== LANE_EN_VALUE) fail($sformatf("s_axi_rdata(LANE_EN)=%h", data));

    // Lanes 1 and 3 are now enabled with no words, so their pop timeouts set FAULT bits
    // while the monitor is still running.
    repeat (64) @(posedge clk_cfg);
    finish_run();
  end

endmodule
