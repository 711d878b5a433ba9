// AXI4-Lite slave in clk_cfg that forwards each transfer to the control registers in clk_core.
module axil_slave (
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  input  logic        core_rst,          // clk_core reset flop, timed path

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_toggle,
  output logic        req_seq,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        taken_seq,         // sequence bit of the request csr_block took last
  input  logic        resp_toggle,
  input  logic        resp_seq,
  input  logic        resp_err,
  input  logic [31:0] resp_rdata
);

  logic        write_ready;
  logic        read_ready;
  logic        bvalid;
  logic        bresp_err;
  logic        rvalid;
  logic        rresp_err;
  logic [31:0] rdata;
  logic        link_busy;          // request sent, response not yet back
  logic        resp_seen;

  logic        write_busy;
  logic        read_busy;
  logic        can_start;
  logic        start_write;
  logic        start_read;
  logic        write_accept;
  logic        read_accept;
  logic        write_local_err;
  logic        read_local_err;
  logic        issue;
  logic        link_done;
  logic        link_abort;
  logic        link_end;

  // ACCEPT
  // Ready is a one-cycle pulse raised only when the master already holds valid, so the transfer
  // completes on the edge that ends the pulse. The write channels wait for both AWVALID and WVALID.
  assign write_busy = (link_busy & req_write) | bvalid;
  assign read_busy = (link_busy & ~req_write) | rvalid;
  assign can_start = ~link_busy & ~write_ready & ~read_ready & ~core_rst;
  assign start_write = can_start & ~write_busy & s_axi_awvalid & s_axi_wvalid;
  assign start_read = can_start & ~read_busy & s_axi_arvalid & ~start_write;

  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = read_ready & s_axi_arvalid;

  // A transfer that completes on the edge where the core reset is first seen never reaches csr_block.
  assign write_local_err = core_rst | (s_axi_wstrb != 4'b1111);
  assign read_local_err = core_rst;
  assign issue = (write_accept & ~write_local_err) | (read_accept & ~read_local_err);

  // RESPONSE
  // A response counts only when it carries the sequence bit of the request in flight. The core
  // reset flop stays high for at least two core cycles, so every clk_cfg edge in it sees it.
  assign link_done = link_busy & ~core_rst & (resp_toggle != resp_seen) & (resp_seq == req_seq);
  assign link_abort = link_busy & core_rst;
  assign link_end = link_done | link_abort;

  always_ff @(posedge clk_cfg) begin
    resp_seen <= resp_toggle;
  end

  // LINK TO CSR_BLOCK
  // During its own reset the slave restarts its sequence bit from the one csr_block took last,
  // so the first new request differs from any request csr_block may still be finishing.
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      req_toggle <= 1'b0;
      req_seq <= core_rst ? 1'b0 : taken_seq;
      link_busy <= 1'b0;
    end else begin
      if (issue) begin
        req_toggle <= ~req_toggle;
        req_seq <= ~req_seq;
        link_busy <= 1'b1;
      end else if (link_end) begin
        link_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_accept) begin
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr[15:2];
      req_wdata <= s_axi_wdata;
    end else if (read_accept) begin
      req_write <= 1'b0;
      req_addr <= s_axi_araddr[15:2];
    end
  end

  // READY PULSES
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= start_write;
      read_ready <= start_read;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      bvalid <= 1'b0;
      bresp_err <= 1'b0;
    end else if (write_accept & write_local_err) begin
      bvalid <= 1'b1;
      bresp_err <= 1'b1;
    end else if (link_end & req_write) begin
      bvalid <= 1'b1;
      bresp_err <= link_abort | resp_err;
    end else if (s_axi_bready) begin
      bvalid <= 1'b0;
    end
  end

  // READ RESPONSE
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      rvalid <= 1'b0;
      rresp_err <= 1'b0;
    end else if (read_accept & read_local_err) begin
      rvalid <= 1'b1;
      rresp_err <= 1'b1;
    end else if (link_end & ~req_write) begin
      rvalid <= 1'b1;
      rresp_err <= link_abort | resp_err;
    end else if (s_axi_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_accept & read_local_err) begin
      rdata <= '0;
    end else if (link_end & ~req_write) begin
      rdata <= link_abort ? '0 : resp_rdata;
    end
  end

  // PORTS
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = {bresp_err, 1'b0};
  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = {rresp_err, 1'b0};
  assign s_axi_rdata = rdata;

endmodule
