=========================================
Mutants and coverage, first measurement
=========================================

``signoff run signoff/cotopaxi_jm.toml --only lock,design,bench,mutants`` on commit
d5d7ea0 passed (360 s for the mutants). 27 of 30 mutants over all modules and 16 of 20
in control logic were caught, against bars of 26 and 14. ``--only coverage`` gave
99.3% of lines (1,144 of 1,152) and 98.2% of branches (441 of 449), against 90%.

The survivors, as the command printed them:

.. code-block:: text

   survivor 8 (all): rtl/deskew_tie.sv:27: bit 1 of 'value[16] ? 16'h8000 : 16'h7FFF' inverted
   survivor 14 (all): rtl/cjm_sync2.sv:13: u_lane1.u_sync_snap.sync_meta inverted
   survivor 24 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_fft.token_valid
   survivor 92 (control): rtl/capture_buf.sv:116: 'fft_rd_en | csr_rd_en' stuck at 1
   survivor 95 (control): rtl/axil_slave.sv:100: u_axil.req_seq stuck at 0
   survivor 106 (control): rtl/cjm_reset_sync.sv:23: scan_mode inverted in the bypass mux
   survivor 109 (control): rtl/fft_engine.sv:66: '~busy' stuck at 1

Survivor 8 shows that no run drives a lane's TIE into saturation, and survivor 95 that
no run gives a clk_cfg reset while a slow response is outstanding and then checks the
next read's data. Both need better tests. Survivor 14 inverts a toggle, which keeps its
edges, and survivor 92 only enables a macro while it is idle. The uncovered lines are
the AXI slave's branches for a response arriving while both channels are busy.
