// Control registers, memory windows, snapshot strobe and alarms in clk_core.
module csr_block (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_rst,          // clk_cfg reset flop, timed path

  input  logic             req_toggle,
  input  logic             req_seq,
  input  logic             req_write,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             taken_seq,
  output logic             resp_toggle,
  output logic             resp_seq,
  output logic             resp_err,
  output logic [31:0]      resp_rdata,

  input  logic             snap_strobe_q,    // port register
  output logic             snap_toggle,
  output logic [4:0]       alarm,

  output logic [3:0]       lane_en,
  output logic [3:0]       freq_shift,
  output logic [3:0]       vote_gain,
  output logic [15:0]      cm_thresh,
  input  logic [16:0]      fault_set,
  input  logic [15:0]      lane_status,

  output logic [4:0]       hist_en,
  output logic [15:0]      hist_offset,
  output logic [2:0]       hist_shift,
  output logic [4:0]       hist_clear,
  output logic [4:0]       hist_req_valid,
  output logic [8:0]       hist_req_bin,
  output logic             hist_req_clear,
  input  logic [4:0]       hist_req_ready,
  input  logic [4:0]       hist_resp_valid,
  input  logic [4:0][31:0] hist_resp_data,
  input  logic [4:0][31:0] hist_under,
  input  logic [4:0][31:0] hist_over,

  output logic [3:0]       cap_arm,
  output logic             cap_start_on_tag,
  output logic [1:0]       cap_decim,
  input  logic [3:0]       cap_busy,
  input  logic [3:0]       cap_done,
  output logic [3:0]       cap_rd_en,
  output logic [3:0]       cap_wr_en,
  output logic [9:0]       cap_sample,
  output logic [15:0]      cap_wdata,
  input  logic [3:0]       cap_rvalid,
  input  logic [3:0][15:0] cap_rdata,

  output logic             fft_start,
  output logic [1:0]       fft_lane,         // latched at START
  input  logic             fft_busy,
  input  logic             fft_done,
  input  logic [4:0]       fft_exponent,
  input  logic [15:0]      fft_cycles,
  output logic             tbl_en,
  output logic             tbl_we,
  output logic             tbl_sel,
  output logic [7:0]       tbl_addr,
  output logic [31:0]      tbl_wdata,
  input  logic             tbl_rvalid,
  input  logic [31:0]      tbl_rdata,
  output logic             spec_en,
  output logic [9:0]       spec_bin,
  input  logic             spec_rvalid,
  input  logic [31:0]      spec_rdata,
  input  logic [7:0]       peak_valid,
  input  logic [7:0][8:0]  peak_bin,
  input  logic [7:0][31:0] peak_mag
);

  // Register word offsets within 0x0000-0x07FF
  localparam logic [8:0] REG_ID          = 9'h000;
  localparam logic [8:0] REG_LANE_EN     = 9'h001;
  localparam logic [8:0] REG_TIE_CFG     = 9'h002;
  localparam logic [8:0] REG_HIST_CFG    = 9'h003;
  localparam logic [8:0] REG_HIST_EN     = 9'h004;
  localparam logic [8:0] REG_HIST_CLEAR  = 9'h005;
  localparam logic [8:0] REG_FAULT       = 9'h006;
  localparam logic [8:0] REG_ALARM_EN    = 9'h007;
  localparam logic [8:0] REG_LANE_STATUS = 9'h008;
  localparam logic [8:0] REG_CM_THRESH   = 9'h009;
  localparam logic [8:0] REG_SNAP_COUNT  = 9'h00A;
  localparam logic [8:0] REG_ALARM_MASK  = 9'h00B;
  localparam logic [8:0] REG_CAP_CTRL    = 9'h00C;
  localparam logic [8:0] REG_CAP_STATUS  = 9'h00D;
  localparam logic [8:0] REG_FFT_CTRL    = 9'h010;
  localparam logic [8:0] REG_FFT_STATUS  = 9'h011;
  localparam logic [8:0] REG_FFT_CYCLES  = 9'h012;
  localparam logic [8:0] REG_PEAK        = 9'h020;
  localparam logic [8:0] REG_HIST_COUNT  = 9'h040;

  localparam logic [31:0] ID_VALUE = 32'h434A_0002;

  // Write and pulse selects, one-hot
  localparam int SEL_LANE_EN    = 0;
  localparam int SEL_TIE_CFG    = 1;
  localparam int SEL_HIST_CFG   = 2;
  localparam int SEL_HIST_EN    = 3;
  localparam int SEL_HIST_CLEAR = 4;
  localparam int SEL_FAULT      = 5;
  localparam int SEL_ALARM_EN   = 6;
  localparam int SEL_CM_THRESH  = 7;
  localparam int SEL_CAP_CTRL   = 8;
  localparam int SEL_FFT_CTRL   = 9;
  localparam int SEL_ALARM_MASK = 10;

  // Unit selects, one-hot
  localparam int UNIT_HIST = 0;       // engines 0..4
  localparam int UNIT_CAP  = 5;       // lanes 0..3
  localparam int UNIT_TBL  = 9;
  localparam int UNIT_SPEC = 10;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXEC,
    WAIT
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_seq;
  logic [10:0] cmd_sel;
  logic [10:0] cmd_unit;
  logic        cmd_bad;               // unmapped, or a write to a read-only window
  logic [31:0] cmd_rdata;

  logic [4:0]  alarm_en;
  logic [3:0]  alarm_mask;           // fault classes that reach the lane alarms
  logic [16:0] fault;
  logic [15:0] snap_count;
  logic [1:0]  fft_ctrl_lane;
  logic        snap_prev;
  logic [5:0]  snap_holdoff;

  logic        take;
  logic [4:0]  region;
  logic [8:0]  reg_index;
  logic        is_reg;
  logic        is_tbl;
  logic        is_hist;
  logic        is_cap;
  logic        is_spec;
  logic [2:0]  hist_engine;
  logic [1:0]  cap_lane;
  logic        reg_known;
  logic [31:0] reg_rdata;
  logic [10:0] decode_sel;
  logic [10:0] decode_unit;
  logic        arm_blocked;
  logic        start_blocked;
  logic        unit_blocked;
  logic        exec_err;
  logic        exec_ok;
  logic        exec_write;
  logic        exec_unit_read;
  logic        unit_valid;
  logic [31:0] unit_rdata;
  logic [3:0][31:0] cap_rdata_wide;
  logic        respond;
  logic        snap_accept;

  // TAKE A REQUEST
  // No request is taken while either side is in reset. The slave clears its request toggle
  // in its own reset, so req_seen is cleared with it, and follows the toggle in the core reset.
  assign take = (state == IDLE) & ~rst & ~cfg_rst & (req_toggle != req_seen);

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      req_seen <= 1'b0;
    end else if (rst | take) begin
      req_seen <= req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_seq <= 1'b0;
    end else if (take) begin
      cmd_seq <= req_seq;
    end
  end

  assign taken_seq = cmd_seq;

  // ADDRESS DECODE
  assign region = cmd_addr[15:11];
  assign reg_index = cmd_addr[10:2];
  assign is_reg = (region == 5'd0) & reg_known;
  assign is_tbl = (region == 5'd2);
  assign is_hist = ((region >= 5'd4) & (region <= 5'd8)) | ((region >= 5'd12) & (region <= 5'd16));
  assign is_cap = (region >= 5'd20) & (region <= 5'd27);
  assign is_spec = (region == 5'd28) | (region == 5'd29);
  assign hist_engine = (region >= 5'd12) ? 3'(region - 5'd12) : 3'(region - 5'd4);
  assign cap_lane = cmd_addr[13:12] ^ 2'b10;

  always_comb begin
    decode_sel = '0;
    if (region == 5'd0) begin
      decode_sel[SEL_LANE_EN] = (reg_index == REG_LANE_EN);
      decode_sel[SEL_TIE_CFG] = (reg_index == REG_TIE_CFG);
      decode_sel[SEL_HIST_CFG] = (reg_index == REG_HIST_CFG);
      decode_sel[SEL_HIST_EN] = (reg_index == REG_HIST_EN);
      decode_sel[SEL_HIST_CLEAR] = (reg_index == REG_HIST_CLEAR);
      decode_sel[SEL_FAULT] = (reg_index == REG_FAULT);
      decode_sel[SEL_ALARM_EN] = (reg_index == REG_ALARM_EN);
      decode_sel[SEL_CM_THRESH] = (reg_index == REG_CM_THRESH);
      decode_sel[SEL_CAP_CTRL] = (reg_index == REG_CAP_CTRL);
      decode_sel[SEL_FFT_CTRL] = (reg_index == REG_FFT_CTRL);
      decode_sel[SEL_ALARM_MASK] = (reg_index == REG_ALARM_MASK);
    end
  end

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      decode_unit[UNIT_HIST + e] = is_hist & (hist_engine == 3'(e));
    end
    for (int n = 0; n < 4; n++) begin
      decode_unit[UNIT_CAP + n] = is_cap & (cap_lane == 2'(n));
    end
    decode_unit[UNIT_TBL] = is_tbl;
    decode_unit[UNIT_SPEC] = is_spec;
  end

  // REGISTER READ
  always_comb begin
    reg_known = 1'b1;
    reg_rdata = '0;
    case (reg_index)
      REG_ID:          reg_rdata = ID_VALUE;
      REG_LANE_EN:     reg_rdata[3:0] = lane_en;
      REG_TIE_CFG:     reg_rdata[7:0] = {vote_gain, freq_shift};
      REG_HIST_CFG:    reg_rdata[18:0] = {hist_shift, hist_offset};
      REG_HIST_EN:     reg_rdata[4:0] = hist_en;
      REG_HIST_CLEAR:  reg_rdata = '0;
      REG_FAULT:       reg_rdata[16:0] = fault;
      REG_ALARM_EN:    reg_rdata[4:0] = alarm_en;
      REG_LANE_STATUS: reg_rdata[15:0] = lane_status;
      REG_CM_THRESH:   reg_rdata[15:0] = cm_thresh;
      REG_SNAP_COUNT:  reg_rdata[15:0] = snap_count;
      REG_ALARM_MASK:  reg_rdata[3:0] = alarm_mask;
      REG_CAP_CTRL:    reg_rdata[6:4] = {cap_start_on_tag, cap_decim};
      REG_CAP_STATUS:  reg_rdata[7:0] = {cap_done, cap_busy};
      REG_FFT_CTRL:    reg_rdata[1:0] = fft_ctrl_lane;
      REG_FFT_STATUS:  reg_rdata[12:0] = {fft_exponent, 6'd0, fft_done, fft_busy};
      REG_FFT_CYCLES:  reg_rdata[15:0] = fft_cycles;
      default: begin
        reg_known = 1'b0;
        for (int n = 0; n < 8; n++) begin
          if (reg_index == REG_PEAK + 9'(2 * n)) begin
            reg_known = 1'b1;
            reg_rdata = {peak_valid[n], 22'd0, peak_bin[n]};
          end
          if (reg_index == REG_PEAK + 9'(2 * n + 1)) begin
            reg_known = 1'b1;
            reg_rdata = peak_mag[n];
          end
        end
        for (int e = 0; e < 5; e++) begin
          if (reg_index == REG_HIST_COUNT + 9'(2 * e)) begin
            reg_known = 1'b1;
            reg_rdata = hist_under[e];
          end
          if (reg_index == REG_HIST_COUNT + 9'(2 * e + 1)) begin
            reg_known = 1'b1;
            reg_rdata = hist_over[e];
          end
        end
      end
    endcase
  end

  // The decode is registered ahead of EXEC so that the wide address fan-out and the register
  // read mux do not share a cycle with the write enables.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      cmd_sel <= decode_sel;
      cmd_unit <= decode_unit;
      cmd_bad <= ~(is_reg | is_tbl | is_hist | is_cap | is_spec) | (cmd_write & (is_hist | is_spec));
      cmd_rdata <= reg_rdata;
    end
  end

  // ORDER RULES
  assign arm_blocked = cmd_sel[SEL_CAP_CTRL] & (cmd_wdata[3:0] != 4'd0) & fft_busy;
  assign start_blocked = cmd_sel[SEL_FFT_CTRL] & cmd_wdata[8] & (fft_busy | cap_busy[cmd_wdata[1:0]]);
  assign unit_blocked = (fft_busy & (cmd_unit[UNIT_SPEC:UNIT_CAP] != 6'd0))
                      | ((cmd_unit[UNIT_CAP +: 4] & cap_busy) != 4'd0);

  assign exec_err = cmd_bad | (cmd_write & (arm_blocked | start_blocked)) | unit_blocked;
  assign exec_ok = (state == EXEC) & ~exec_err;
  assign exec_write = exec_ok & cmd_write;

  // Window reads wait for the unit. Everything else is answered in EXEC.
  assign exec_unit_read = ~cmd_write & (cmd_unit != 11'd0);

  // SEQUENCER
  for (genvar n = 0; n < 4; n++) begin : g_cap_sign
    assign cap_rdata_wide[n] = {{16{cap_rdata[n][15]}}, cap_rdata[n]};
  end

  always_comb begin
    unit_valid = 1'b0;
    unit_rdata = '0;
    for (int e = 0; e < 5; e++) begin
      if (cmd_unit[UNIT_HIST + e]) begin
        unit_valid = unit_valid | hist_resp_valid[e];
        unit_rdata = unit_rdata | hist_resp_data[e];
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (cmd_unit[UNIT_CAP + n]) begin
        unit_valid = unit_valid | cap_rvalid[n];
        unit_rdata = unit_rdata | cap_rdata_wide[n];
      end
    end
    if (cmd_unit[UNIT_TBL]) begin
      unit_valid = unit_valid | tbl_rvalid;
      unit_rdata = unit_rdata | tbl_rdata;
    end
    if (cmd_unit[UNIT_SPEC]) begin
      unit_valid = unit_valid | spec_rvalid;
      unit_rdata = unit_rdata | spec_rdata;
    end
  end

  assign respond = ((state == EXEC) & (exec_err | ~exec_unit_read)) | ((state == WAIT) & unit_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXEC;
        end
        EXEC: begin
          if (respond) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          if (respond) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // Every taken request is answered, also after a clk_cfg reset. The slave drops an answer whose
  // sequence bit is not that of its own request.
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_toggle <= 1'b0;
      resp_seq <= 1'b0;
    end else if (respond) begin
      resp_toggle <= ~resp_toggle;
      resp_seq <= cmd_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      if (state == WAIT) begin
        resp_err <= 1'b0;
        resp_rdata <= unit_rdata;
      end else begin
        resp_err <= exec_err;
        resp_rdata <= (exec_err | cmd_write) ? '0 : cmd_rdata;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_en <= '0;
      freq_shift <= 4'd8;
      vote_gain <= '0;
      hist_offset <= '0;
      hist_shift <= '0;
      hist_en <= '0;
      alarm_en <= '0;
      cm_thresh <= 16'hFFFF;
      cap_decim <= '0;
      cap_start_on_tag <= 1'b0;
      fft_ctrl_lane <= '0;
    end else if (exec_write) begin
      if (cmd_sel[SEL_LANE_EN]) begin
        lane_en <= cmd_wdata[3:0];
      end
      if (cmd_sel[SEL_TIE_CFG]) begin
        freq_shift <= cmd_wdata[3:0];
        vote_gain <= cmd_wdata[7:4];
      end
      if (cmd_sel[SEL_HIST_CFG]) begin
        hist_offset <= cmd_wdata[15:0];
        hist_shift <= cmd_wdata[18:16];
      end
      if (cmd_sel[SEL_HIST_EN]) begin
        hist_en <= cmd_wdata[4:0];
      end
      if (cmd_sel[SEL_ALARM_EN]) begin
        alarm_en <= cmd_wdata[4:0];
      end
      if (cmd_sel[SEL_CM_THRESH]) begin
        cm_thresh <= cmd_wdata[15:0];
      end
      if (cmd_sel[SEL_CAP_CTRL]) begin
        cap_decim <= cmd_wdata[5:4];
        cap_start_on_tag <= cmd_wdata[6];
      end
      if (cmd_sel[SEL_FFT_CTRL]) begin
        fft_ctrl_lane <= cmd_wdata[1:0];
      end
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_clear <= '0;
      cap_arm <= '0;
      fft_start <= 1'b0;
    end else begin
      hist_clear <= (exec_write & cmd_sel[SEL_HIST_CLEAR]) ? cmd_wdata[4:0] : 5'd0;
      cap_arm <= (exec_write & cmd_sel[SEL_CAP_CTRL]) ? cmd_wdata[3:0] : 4'd0;
      fft_start <= exec_write & cmd_sel[SEL_FFT_CTRL] & cmd_wdata[8];
    end
  end

  // The capture mux follows the lane latched at START, so a later write of FFT_CTRL.LANE
  // leaves a running transform alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_lane <= '0;
    end else if (exec_write & cmd_sel[SEL_FFT_CTRL] & cmd_wdata[8]) begin
      fft_lane <= cmd_wdata[1:0];
    end
  end

  // WINDOW ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_req_valid <= '0;
      cap_rd_en <= '0;
      cap_wr_en <= '0;
      tbl_en <= 1'b0;
      spec_en <= 1'b0;
    end else begin
      for (int e = 0; e < 5; e++) begin
        if (exec_ok & cmd_unit[UNIT_HIST + e]) begin
          hist_req_valid[e] <= 1'b1;
        end else if (hist_req_ready[e]) begin
          hist_req_valid[e] <= 1'b0;
        end
      end
      for (int n = 0; n < 4; n++) begin
        cap_rd_en[n] <= exec_ok & cmd_unit[UNIT_CAP + n] & ~cmd_write;
        cap_wr_en[n] <= exec_ok & cmd_unit[UNIT_CAP + n] & cmd_write;
      end
      tbl_en <= exec_ok & cmd_unit[UNIT_TBL];
      spec_en <= exec_ok & cmd_unit[UNIT_SPEC];
    end
  end

  assign hist_req_bin = cmd_addr[10:2];
  assign hist_req_clear = region >= 5'd12;
  assign cap_sample = cmd_addr[11:2];
  assign cap_wdata = cmd_wdata[15:0];
  assign tbl_we = cmd_write;
  assign tbl_sel = cmd_addr[10];
  assign tbl_addr = cmd_addr[9:2];
  assign tbl_wdata = cmd_wdata;
  assign spec_bin = cmd_addr[11:2];

  // FAULT AND ALARMS
  // A fault pulse in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      fault <= '0;
    end else if (exec_write & cmd_sel[SEL_FAULT]) begin
      fault <= (fault & ~cmd_wdata[16:0]) | fault_set;
    end else begin
      fault <= fault | fault_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_mask <= 4'hF;
    end else if (exec_write & cmd_sel[SEL_ALARM_MASK]) begin
      alarm_mask <= cmd_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alarm <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        alarm[n] <= alarm_en[n] & ((fault[4 * n +: 4] & alarm_mask) != 4'd0);
      end
      alarm[4] <= alarm_en[4] & fault[16];
    end
  end

  // SNAPSHOT STROBE
  // snap_prev has no reset and follows the port register during a core reset, so a strobe
  // held high across the reset is not taken as a rising edge.
  always_ff @(posedge clk) begin
    snap_prev <= snap_strobe_q;
  end

  assign snap_accept = snap_strobe_q & ~snap_prev & (snap_holdoff == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_holdoff <= '0;
      snap_toggle <= 1'b0;
      snap_count <= '0;
    end else if (snap_accept) begin
      snap_holdoff <= 6'd63;
      snap_toggle <= ~snap_toggle;
      snap_count <= snap_count + 16'd1;
    end else if (snap_holdoff != 6'd0) begin
      snap_holdoff <= snap_holdoff - 6'd1;
    end
  end

endmodule
