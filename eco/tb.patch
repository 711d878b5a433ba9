--- a/tb/cjm_tb_pkg.sv
+++ b/tb/cjm_tb_pkg.sv
@@ -14,6 +14,7 @@
   localparam logic [15:0] ADDR_LANE_STATUS = 16'h0020;
   localparam logic [15:0] ADDR_CM_THRESH   = 16'h0024;
   localparam logic [15:0] ADDR_SNAP_COUNT  = 16'h0028;
+  localparam logic [15:0] ADDR_ALARM_MASK  = 16'h002C;
   localparam logic [15:0] ADDR_CAP_CTRL    = 16'h0030;
   localparam logic [15:0] ADDR_CAP_STATUS  = 16'h0034;
   localparam logic [15:0] ADDR_FFT_CTRL    = 16'h0040;
@@ -28,7 +29,7 @@
   localparam logic [15:0] ADDR_CAPTURE     = 16'hA000;
   localparam logic [15:0] ADDR_SPECTRUM    = 16'hE000;
 
-  localparam logic [31:0] ID_VALUE = 32'h434A_0001;
+  localparam logic [31:0] ID_VALUE = 32'h434A_0002;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
--- a/tb/cotopaxi_jm_tb.sv
+++ b/tb/cotopaxi_jm_tb.sv
@@ -1988,6 +1988,7 @@
     check_reg(ADDR_ALARM_EN, 0);
     check_reg(ADDR_CM_THRESH, 32'hFFFF);
     check_reg(ADDR_SNAP_COUNT, 0);
+    check_reg(ADDR_ALARM_MASK, 32'hF);
     check_reg(ADDR_CAP_CTRL, 0);
     check_reg(ADDR_CAP_STATUS, 32'h0, 32'hFF);
     check_reg(ADDR_FFT_CTRL, 0);
@@ -2803,7 +2804,7 @@
     logic [31:0] earlier;
     logic [1:0] resp_w;
     logic [1:0] resp_r;
-    logic [15:0] unmapped [16] = '{16'h002C, 16'h0038, 16'h003C, 16'h004C, 16'h0050, 16'h007C, 16'h00C0, 16'h0128,
+    logic [15:0] unmapped [15] = '{16'h0038, 16'h003C, 16'h004C, 16'h0050, 16'h007C, 16'h00C0, 16'h0128,
                                    16'h0800, 16'h1800, 16'h1FFC, 16'h4800, 16'h5FFC, 16'h8800, 16'h9FFC, 16'h0FFC};
     int cycles;
     // Reset values
@@ -2818,6 +2819,7 @@
     check_reg(ADDR_LANE_STATUS, 0);
     check_reg(ADDR_CM_THRESH, 32'hFFFF);
     check_reg(ADDR_SNAP_COUNT, 0);
+    check_reg(ADDR_ALARM_MASK, 32'hF);
     check_reg(ADDR_CAP_CTRL, 0);
     check_reg(ADDR_CAP_STATUS, 0);
     check_reg(ADDR_FFT_CTRL, 0);
@@ -2830,6 +2832,7 @@
     rw_field(ADDR_HIST_CFG, 32'h7_FFFF, 0, 0);
     rw_field(ADDR_HIST_EN, 32'h1F, 0, 0);
     rw_field(ADDR_ALARM_EN, 32'h1F, 0, 0);
+    rw_field(ADDR_ALARM_MASK, 32'hF, 0, 32'hF);
     rw_field(ADDR_CM_THRESH, 32'hFFFF, 0, 32'hFFFF);
     rw_field(ADDR_CAP_CTRL, 32'h70, 32'hF, 0);
     rw_field(ADDR_FFT_CTRL, 32'h3, 32'h100, 0);
@@ -3060,6 +3063,455 @@
     write_reg(ADDR_HIST_EN, 0);
   endtask
 
+  // TEST: ALARM MASK
+  // Alarm bits that must stay low
+  logic [4:0] alarm_quiet = '0;
+
+  always @(negedge clk_core) begin
+    if ((alarm & alarm_quiet) !== 5'b0) begin
+      fail($sformatf("alarm = %b, bits %b must stay low", alarm, alarm_quiet));
+      alarm_quiet <= '0;
+    end
+  end
+
+  // Core cycles from an alarm change to the clk_cfg edge on which the write's BVALID rises,
+  // taken from a write of ALARM_EN. Writes of ALARM_MASK and FAULT must give the same.
+  int alarm_lead = -1;
+
+  // Writes a register while alarm goes from alarm_expected to 'after'. The alarm may change
+  // once, in one step, after the write was accepted and no later than the rise of BVALID.
+  // A write with a partial strobe must get SLVERR and leave the alarm alone.
+  task automatic alarm_step(logic [15:0] addr, logic [31:0] data, logic [4:0] after, string label,
+                            output int lead, input logic [3:0] strobe = 4'hF);
+    logic [4:0] old_alarm;
+    logic [1:0] resp;
+    bit written;
+    bit presented;
+    int cycle;
+    int accept_cycle;
+    int change_cycle;
+    int response_cycle;
+    old_alarm = alarm_expected;
+    alarm_watch = 0;
+    checks++;
+    if (alarm !== old_alarm) fail($sformatf("%s: alarm = %b before the write of 0x%04h, expected %b", label, alarm, addr, old_alarm));
+    written = 0;
+    presented = 0;
+    cycle = 0;
+    accept_cycle = -1;
+    change_cycle = -1;
+    response_cycle = -1;
+    fork
+      begin
+        axi_write(addr, data, strobe, resp);
+        written = 1;
+      end
+      while (!written) begin
+        @(negedge clk_core);
+        cycle++;
+        if (s_axi_awvalid || s_axi_wvalid) presented = 1;
+        if (presented && !s_axi_awvalid && !s_axi_wvalid && accept_cycle < 0) accept_cycle = cycle;
+        if (s_axi_bvalid && response_cycle < 0) response_cycle = cycle;
+        if (change_cycle < 0 && alarm !== old_alarm) begin
+          change_cycle = cycle;
+          if (alarm !== after) fail($sformatf("%s: alarm = %b during the write of 0x%04h = 0x%08h, expected %b then %b", label,
+                                              alarm, addr, data, old_alarm, after));
+        end else if (change_cycle >= 0 && alarm !== after) begin
+          fail($sformatf("%s: alarm = %b after changing to %b", label, alarm, after));
+        end
+      end
+    join
+    checks++;
+    if (resp !== ((strobe == 4'hF) ? RESP_OKAY : RESP_SLVERR)) fail($sformatf("%s: write 0x%04h strobe %b got %b", label, addr, strobe, resp));
+    lead = -1;
+    if (old_alarm === after) begin
+      if (change_cycle >= 0) fail($sformatf("%s: alarm changed from %b on a write of 0x%04h = 0x%08h", label, old_alarm, addr, data));
+    end else if (change_cycle < 0 || response_cycle < 0) begin
+      fail($sformatf("%s: alarm = %b at BVALID of 0x%04h = 0x%08h, expected %b", label, alarm, addr, data, after));
+    end else begin
+      lead = response_cycle - change_cycle;
+      if (change_cycle < accept_cycle) fail($sformatf("%s: alarm changed before the write of 0x%04h was accepted", label, addr));
+      if (lead < 0) fail($sformatf("%s: alarm changed %0d core cycles after BVALID of 0x%04h = 0x%08h", label, -lead, addr, data));
+    end
+    alarm_expected = after;
+    alarm_watch = 1;
+  endtask
+
+  task automatic mask_step(logic [3:0] mask, logic [4:0] after, string label);
+    logic [4:0] old_alarm;
+    int lead;
+    old_alarm = alarm_expected;
+    alarm_step(ADDR_ALARM_MASK, 32'(mask), after, $sformatf("%s, ALARM_MASK %b", label, mask), lead);
+    checks++;
+    if (old_alarm !== after && lead != alarm_lead) begin
+      fail($sformatf("%s: alarm changed %0d core cycles before BVALID of ALARM_MASK %b, %0d for ALARM_EN", label, lead, mask, alarm_lead));
+    end
+  endtask
+
+  // In round r lane n gets fault class r ^ n, so each lane meets each class once. The
+  // class masked while the faults set lands on a different lane in each round.
+  localparam int MASKED_CLASS [4] = '{0, 2, 3, 1};
+
+  function automatic logic [4:0] round_alarm(int round, logic [3:0] mask);
+    logic [4:0] value;
+    value = 5'h10;
+    for (int n = 0; n < 4; n++) value[n] = mask[round ^ n];
+    return value;
+  endfunction
+
+  // LOCK from two unlocked words, DISC from a silence of 17 words (gap 15 but no
+  // timeout), TIMEOUT from a lane gone silent, RESET from a lane held in reset.
+  task automatic make_faults(int round);
+    for (int n = 0; n < 4; n++) begin
+      case (round ^ n)
+        0: lane_lock_low[n] = 2;
+        1: lane_quiet[n] = 17;
+        2: lane_traffic[n] = 1'b0;
+        default: rst_lane_n[n] = 1'b0;
+      endcase
+    end
+  endtask
+
+  task automatic mask_round(int round);
+    string label;
+    logic [31:0] faults;
+    logic [3:0] mask;
+    int masked;
+    int lead;
+    label = $sformatf("round %0d", round);
+    masked = MASKED_CLASS[round];
+    faults = 32'h10000;
+    for (int n = 0; n < 4; n++) faults |= 32'h1 << (4 * n + (round ^ n));
+
+    // One class masked while the faults set
+    mask = 4'hF & ~(4'h1 << masked);
+    mask_step(mask, 5'h10, label);
+    alarm_watch = 0;
+    alarm_quiet = 5'h1 << (round ^ masked);
+    make_faults(round);
+    #(80.0);
+    check_fault(faults, 32'h1FFFF, label);
+    alarm_expected = round_alarm(round, mask);
+    checks++;
+    if (alarm !== alarm_expected) fail($sformatf("%s: alarm = %b with class %0d masked, expected %b", label, alarm, masked, alarm_expected));
+    alarm_quiet = '0;
+    alarm_watch = 1;
+
+    // Reference from ALARM_EN
+    alarm_step(ADDR_ALARM_EN, 32'h10, 5'h10, {label, ", ALARM_EN"}, lead);
+    alarm_step(ADDR_ALARM_EN, 32'h1F, round_alarm(round, mask), {label, ", ALARM_EN"}, alarm_lead);
+    if (alarm_lead < 0) fail({label, ": no reference from ALARM_EN"});
+
+    // Each class masked alone, then each class alone, with every fault still set
+    for (int c = 0; c < 4; c++) begin
+      mask = 4'hF & ~(4'h1 << c);
+      mask_step(mask, round_alarm(round, mask), label);
+    end
+    for (int c = 0; c < 4; c++) begin
+      mask = 4'h1 << c;
+      mask_step(mask, round_alarm(round, mask), label);
+    end
+    mask_step(4'h0, 5'h10, label);
+    alarm_step(ADDR_ALARM_MASK, 32'hF, 5'h10, {label, ", partial strobe"}, lead, 4'h1 << (round % 4));
+    check_reg(ADDR_ALARM_MASK, 32'h0);
+    mask_step(4'hF, 5'h1F, label);
+    check_fault(faults, 32'h1FFFF, label);
+
+    // Lanes back to traffic, whose first words carry gap 15
+    alarm_watch = 0;
+    for (int n = 0; n < 4; n++) begin
+      rst_lane_n[n] = 1'b1;
+      lane_traffic[n] = 1'b1;
+    end
+    wait_words(40);
+    write_reg(ADDR_FAULT, 32'hFFFF);
+    check_fault(32'h10000, 32'h1FFFF, {label, ", cleared"});
+    alarm_expected = 5'h10;
+    alarm_watch = 1;
+  endtask
+
+  // Presents a write with both channels and pulls rst_core_n, rst_cfg_n or both low 'offset'
+  // core cycles after the clk_cfg edge that raises AWREADY, then releases them. The slave is
+  // idle, so AWREADY rises on the first clk_cfg edge after the write is presented.
+  // A response on the first clk_cfg edge after the assertion is marked 'early'. Each reset
+  // port reaches the logic through a synchronizer flop, so that response may still precede
+  // the reset. A response on a later edge is marked 'late'.
+  task automatic write_with_reset(logic [15:0] addr, logic [31:0] data, int offset, bit core, bit cfg, string label,
+                                  output bit answered, output bit early, output bit late, output logic [1:0] resp);
+    real first_edge;
+    real edge_time;
+    answered = 0;
+    early = 0;
+    late = 0;
+    resp = 2'bxx;
+    first_edge = -1.0;
+    cfg_step();
+    s_axi_awaddr = addr;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    fork
+      begin
+        #(0.1 + (offset + 1) * period_ns);
+        if (core) rst_core_n = 1'b0;
+        if (cfg) rst_cfg_n = 1'b0;
+        @(posedge clk_cfg);
+        first_edge = $realtime;
+      end
+      begin
+        cfg_step();
+        if (!s_axi_awready || !s_axi_wready) fail($sformatf("%s: bench, write not taken on the expected edge", label));
+        for (int step = 0; step < 14; step++) begin
+          cfg_step();
+          if (step == 0) begin
+            s_axi_awvalid = 1'b0;
+            s_axi_wvalid = 1'b0;
+          end
+          if (s_axi_bvalid) begin
+            edge_time = $realtime - 0.2 - period_ns;
+            if (answered) begin
+              fail($sformatf("%s: a second response", label));
+            end else begin
+              answered = 1;
+              resp = s_axi_bresp;
+              if (first_edge > 0.0 && edge_time < first_edge + 0.05) early = 1;
+              else if (first_edge > 0.0) late = 1;
+            end
+          end
+        end
+      end
+    join
+    #(10.3);
+    rst_core_n = 1'b1;
+    #(2.1);
+    rst_cfg_n = 1'b1;
+  endtask
+
+  function automatic string answer_text(bit answered, bit early, logic [1:0] resp);
+    string text;
+    if (!answered) return "no response";
+    text = (resp === RESP_OKAY) ? "OKAY" : "SLVERR";
+    if (early) return {text, " on the first clk_cfg edge after the assertion"};
+    return {text, " on a later clk_cfg edge"};
+  endfunction
+
+  // A write of ALARM_MASK = 0x0 over 0xB, TIMEOUT set on every lane, with rst_core_n low from
+  // 'offset' core cycles after AWREADY rises. An answer on the first clk_cfg edge after the
+  // assertion may still be OKAY, later ones must be SLVERR. The reset value must win, and
+  // alarm[3:0] must stay low until TIMEOUT is recorded again after the reset.
+  task automatic mask_write_core_reset(int offset, bit cfg);
+    string label;
+    bit answered;
+    bit early;
+    bit late;
+    logic [1:0] resp;
+    label = $sformatf("core reset %0d cycles into a write of ALARM_MASK", offset);
+    if (cfg) label = {label, " with a clk_cfg reset"};
+    mask_step(4'hB, 5'h00, label);
+    alarm_quiet = 5'h0F;
+    write_with_reset(ADDR_ALARM_MASK, 32'h0, offset, 1'b1, cfg, label, answered, early, late, resp);
+    checks++;
+    if (cfg) begin
+      if (late) fail($sformatf("%s: answered %b while rst_cfg_n was asserted", label, resp));
+    end else if (!answered) begin
+      fail($sformatf("%s: no response", label));
+    end else if (resp !== RESP_SLVERR && !(early && resp === RESP_OKAY)) begin
+      fail($sformatf("%s: response %b, expected SLVERR", label, resp));
+    end
+    $display("alarmmask: %s: %s", label, answer_text(answered, early, resp));
+    read_at_release(ADDR_ALARM_MASK, 32'hF, label);
+    check_reg(ADDR_ALARM_EN, 0);
+    check_reg(ADDR_FAULT, 0);
+
+    // Mask 0xF at work again
+    write_reg(ADDR_ALARM_EN, 32'h1F);
+    alarm_quiet = '0;
+    alarm_watch = 0;
+    write_reg(ADDR_LANE_EN, 32'hF);
+    #(80.0);
+    check_fault(32'h4444, 32'h1FFFF, label);
+    alarm_expected = 5'h0F;
+    checks++;
+    if (alarm !== alarm_expected) fail($sformatf("%s: alarm = %b with TIMEOUT on every lane, expected 01111", label, alarm));
+    alarm_watch = 1;
+  endtask
+
+  // A write of ALARM_MASK = 0xF over 0x7, lane 2's RESET held, with rst_cfg_n low from 'offset'
+  // core cycles after AWREADY rises. Either value may stand, and alarm[2] must follow it.
+  task automatic mask_write_cfg_reset(int offset);
+    string label;
+    bit answered;
+    bit early;
+    bit late;
+    logic [1:0] resp;
+    logic [31:0] mask;
+    label = $sformatf("clk_cfg reset %0d cycles into a write of ALARM_MASK", offset);
+    mask_step(4'h7, 5'h10, label);
+    alarm_watch = 0;
+    alarm_quiet = 5'h0B;
+    write_with_reset(ADDR_ALARM_MASK, 32'hF, offset, 1'b0, 1'b1, label, answered, early, late, resp);
+    checks++;
+    if (late) fail($sformatf("%s: answered %b while rst_cfg_n was asserted", label, resp));
+    read_reg(ADDR_ALARM_MASK, mask);
+    checks++;
+    if (mask !== 32'h7 && mask !== 32'hF) fail($sformatf("%s: ALARM_MASK = 0x%08h, expected 0x7 or 0xF", label, mask));
+    if (early && resp === RESP_OKAY && mask !== 32'hF) fail($sformatf("%s: answered OKAY but ALARM_MASK = 0x%08h", label, mask));
+    alarm_expected = mask[3] ? 5'h14 : 5'h10;
+    wait_core(2);
+    alarm_quiet = '0;
+    checks++;
+    if (alarm !== alarm_expected) fail($sformatf("%s: alarm = %b with ALARM_MASK 0x%0h and lane 2 in reset", label, alarm, mask));
+    check_fault(32'h10800, 32'h1FFFF, label);
+    alarm_watch = 1;
+    $display("alarmmask: %s: %s, ALARM_MASK reads 0x%0h", label, answer_text(answered, early, resp), mask);
+  endtask
+
+  task automatic test_alarmmask();
+    logic [3:0] partial_strobes [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'hB};
+    logic [15:0] neighbours [11] = '{16'h0028, 16'h0024, 16'h003C, 16'h000C, 16'h006C, 16'h00AC, 16'h012C, 16'h022C,
+                                     16'h042C, 16'h082C, 16'h102C};
+    logic [1:0] neighbour_resp [11] = '{RESP_OKAY, RESP_OKAY, RESP_SLVERR, RESP_OKAY, RESP_SLVERR, RESP_OKAY, RESP_SLVERR,
+                                        RESP_SLVERR, RESP_SLVERR, RESP_SLVERR, RESP_OKAY};
+    int lead;
+
+    // Register
+    check_reg(ADDR_ID, ID_VALUE);
+    check_reg(ADDR_ALARM_MASK, 32'hF);
+    write_reg(ADDR_ALARM_MASK, 32'hFFFF_FFF0);
+    check_reg(ADDR_ALARM_MASK, 32'h0);
+    write_reg(ADDR_ALARM_MASK, 32'h5A5A_5A5A);
+    check_reg(ADDR_ALARM_MASK, 32'hA);
+    check_reg(ADDR_ALARM_MASK + 16'd3, 32'hA);
+    foreach (partial_strobes[i]) write_expect(ADDR_ALARM_MASK, 32'h5, partial_strobes[i], RESP_SLVERR);
+    check_reg(ADDR_ALARM_MASK, 32'hA);
+
+    // Addresses one decode bit away from 0x002C
+    foreach (neighbours[i]) write_expect(neighbours[i], 32'h5, 4'hF, neighbour_resp[i]);
+    check_reg(ADDR_ALARM_MASK, 32'hA);
+    write_reg(ADDR_ALARM_MASK, 32'h3);
+    check_reg(ADDR_CM_THRESH, 32'h5);
+    check_reg(ADDR_HIST_CFG, 32'h5);
+    check_reg(ADDR_SNAP_COUNT, 32'h0);
+    write_reg(ADDR_HIST_CFG, 32'h0);
+    write_reg(ADDR_ALARM_MASK, 32'hF);
+
+    // A common-mode fault, kept set in FAULT, holds alarm[4] through every mask write
+    lanes_plain(2 * 256);
+    for (int n = 0; n < 4; n++) lane_vote_a[n] = 20;
+    program_tie(8, 8);
+    write_reg(ADDR_LANE_EN, 32'hF);
+    traffic(1);
+    wait_words(20);
+    write_reg(ADDR_CM_THRESH, 32'h0);
+    write_reg(ADDR_FAULT, 32'h1FFFF);
+    strobe_all();
+    wait_words(20);
+    write_reg(ADDR_CM_THRESH, 32'hFFFF);
+    write_reg(ADDR_FAULT, 32'hFFFF);
+    check_fault(32'h10000, 32'h1FFFF, "common mode");
+    write_reg(ADDR_ALARM_EN, 32'h1F);
+    wait_core(2);
+    alarm_expected = 5'h10;
+    alarm_watch = 1;
+
+    for (int round = 0; round < 4; round++) mask_round(round);
+    $display("alarmmask: the alarm changes %0d core cycles before BVALID of the write", alarm_lead);
+
+    // Planned resets of every lane with RESET and DISC masked
+    mask_step(4'h5, 5'h10, "lane resets");
+    for (int n = 0; n < 4; n++) rst_lane_n[n] = 1'b0;
+    #(11.3);
+    for (int n = 0; n < 4; n++) rst_lane_n[n] = 1'b1;
+    wait_words(60);
+    check_fault(32'h1AAAA, 32'h1FFFF, "lane resets");
+    mask_step(4'hD, 5'h1F, "lane resets, RESET unmasked");
+    alarm_step(ADDR_FAULT, 32'hFFFF, 5'h10, "lane resets, FAULT cleared", lead);
+    checks++;
+    if (lead != alarm_lead) fail($sformatf("FAULT clear: alarm changed %0d core cycles before BVALID, %0d for ALARM_EN", lead, alarm_lead));
+
+    // Planned reset of lane 1, unmasked before FAULT is cleared
+    // The alarm must rise within the unmask's write and fall within the clear's write.
+    mask_step(4'h5, 5'h10, "lane 1 reset");
+    rst_lane_n[1] = 1'b0;
+    #(11.3);
+    rst_lane_n[1] = 1'b1;
+    wait_words(60);
+    check_fault(32'h100A0, 32'h1FFFF, "lane 1 reset");
+    mask_step(4'hF, 5'h12, "lane 1 reset, unmasked before the clear");
+    wait_core(20);
+    alarm_step(ADDR_FAULT, 32'hA0, 5'h10, "lane 1 reset, FAULT cleared after the unmask", lead);
+    checks++;
+    if (lead != alarm_lead) fail($sformatf("lane 1 FAULT clear: alarm changed %0d core cycles before BVALID, %0d for ALARM_EN", lead, alarm_lead));
+
+    // RESET masked, lane 0 in a planned reset and lane 3 reset beside it
+    mask_step(4'h7, 5'h10, "lanes 0 and 3 in reset");
+    alarm_quiet = 5'h0F;
+    rst_lane_n[0] = 1'b0;
+    wait_core(30);
+    check_fault(32'h10008, 32'h1FFFF, "lane 0 in reset");
+    rst_lane_n[3] = 1'b0;
+    wait_core(30);
+    check_fault(32'h18008, 32'h1FFFF, "lanes 0 and 3 in reset");
+    alarm_quiet = '0;
+    mask_step(4'hF, 5'h19, "lanes 0 and 3 in reset, RESET unmasked");
+    mask_step(4'h5, 5'h10, "lanes 0 and 3 in reset, DISC masked for the release");
+    rst_lane_n[0] = 1'b1;
+    rst_lane_n[3] = 1'b1;
+    wait_words(60);
+    check_fault(32'h1A00A, 32'h1FFFF, "lanes 0 and 3 released");
+    write_reg(ADDR_FAULT, 32'hFFFF);
+    mask_step(4'hF, 5'h10, "lanes 0 and 3 released");
+
+    // clk_cfg reset with RESET masked and held
+    mask_step(4'h7, 5'h10, "clk_cfg reset");
+    rst_lane_n[2] = 1'b0;
+    wait_core(40);
+    check_fault(32'h10800, 32'h1FFFF, "clk_cfg reset, lane 2 held in reset");
+    rst_cfg_n = 1'b0;
+    #(9.1);
+    rst_cfg_n = 1'b1;
+    check_reg(ADDR_ALARM_MASK, 32'h7);
+    check_fault(32'h10800, 32'h1FFFF, "clk_cfg reset");
+    mask_step(4'hF, 5'h14, "clk_cfg reset, RESET unmasked");
+
+    // clk_cfg reset with a write of ALARM_MASK in flight
+    for (int offset = 0; offset < 6; offset++) mask_write_cfg_reset(offset);
+    mask_step(4'hF, 5'h14, "clk_cfg resets in writes, RESET unmasked");
+    alarm_watch = 0;
+    rst_lane_n[2] = 1'b1;
+    wait_words(40);
+
+    // Core reset with TIMEOUT masked and set on every lane
+    write_reg(ADDR_FAULT, 32'h1FFFF);
+    alarm_expected = 5'h00;
+    wait_core(2);
+    alarm_watch = 1;
+    mask_step(4'hB, 5'h00, "core reset");
+    traffic(0);
+    #(80.0);
+    check_fault(32'h4444, 32'h1FFFF, "core reset, lanes silent");
+    rst_core_n = 1'b0;
+    #(10.3);
+    rst_core_n = 1'b1;
+    read_at_release(ADDR_ALARM_MASK, 32'hF, "core reset");
+    check_reg(ADDR_FAULT, 0);
+    check_reg(ADDR_ALARM_EN, 0);
+    write_reg(ADDR_ALARM_EN, 32'h1F);
+    alarm_watch = 0;
+    write_reg(ADDR_LANE_EN, 32'hF);
+    #(80.0);
+    check_fault(32'h4444, 32'h1FFFF, "core reset, lanes enabled and silent");
+    checks++;
+    if (alarm !== 5'h0F) fail($sformatf("core reset: alarm = %b with TIMEOUT on every lane, expected 01111", alarm));
+
+    // Core reset with a write of ALARM_MASK = 0x0 in flight
+    alarm_expected = 5'h0F;
+    alarm_watch = 1;
+    for (int offset = 0; offset < 6; offset++) mask_write_core_reset(offset, 1'b0);
+    mask_write_core_reset(3, 1'b1);
+  endtask
+
   // WATCHDOG
   initial begin
     #(150000.0);
@@ -3190,5 +3642,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "alarmmask") begin
+      test_known = 1;
+      test_alarmmask();
+      finish_run();
+    end
+  end
 
 endmodule
