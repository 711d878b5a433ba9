====
Runs
====

Each row is a run that decided something. Slack is at SS with the constraints of the
``func`` mode, in ps. Runs before routing have no DRC count and use placement
parasitics with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 10 10 10 8 12

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `bench_strobe_episode <bench_strobe_episode.rst>`_
     - 66d3ec6, d5d7ea0
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - `mutants_first <mutants_first.rst>`_
     - d5d7ea0
     - RTL mutants and coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - `placement <placement.rst>`_
     - d5d7ea0
     - detailed placement
     - -20.1 (clk_core)
     - -873.4
     - not judged
     - not routed
     - not routed
     - 8,909 um2 cells, 9,129 um2 macros
   * - `cts <cts.rst>`_
     - d5d7ea0
     - clock tree, repaired
     - +6.2 (clk_core)
     - 0
     - +0.8 (FF)
     - not routed
     - not routed
     - 19,936 um2 with macros
   * - `route <route.rst>`_
     - d5d7ea0
     - global route; detailed route stopped in its second iteration
     - +0.6 (clk_core, global route)
     - 0
     - +6.5 (FF)
     - 0
     - 20,906 after the first iteration
     - 58% utilization
   * - `rtl_check_names <rtl_check_names.rst>`_
     - 849869c
     - clock tree; sign-off's rtl check failed on renumbered registers
     - +5.3 (clk_core)
     - 0
     - +4.6 (FF)
     - not routed
     - not routed
     - 
   * - `layout_first_pass <layout_first_pass.rst>`_
     - a975d31
     - detailed route, fill, GDS and views; both ECOs not routed
     - -37.9 (clk_core, extracted)
     - -37.9
     - -2.8 (FF)
     - 0
     - 0 (router)
     - 10,620 um2 cells, 9,129 um2 macros
   * - `signoff_first <signoff_first.rst>`_
     - a975d31
     - full sign-off run: 24 checks pass, ir, slack, clocks and electrical fail
     - -37.9 (func SS)
     - -37.9
     - -2.8 (func FF), -42.7 (shift FF)
     - 0
     - 0 judged
     - 75,512 cells placed
   * - `cts_insertion <cts_insertion.rst>`_
     - a975d31
     - clock tree trial on the first layout's stitched database, judged at global route
     - +42.4 (clk_core, clock tree)
     - 0
     - +4.5 (FF)
     - not routed
     - not routed
     - 
   * - `shift_hold <shift_hold.rst>`_
     - a975d31
     - shift-hold stage trial on the first layout's clock-tree database
     - 
     - 
     - -84.4 to +15.0 (shift FF)
     - not routed
     - not routed
     - +0.5% (1,060 buffers)
   * - `ir_grid <ir_grid.rst>`_
     - a975d31
     - power grid rebuilt on the first layout; IR 1.42% VDD, 1.35% VSS; deck clean on the grid
     - 
     - 
     - 
     - 
     - 0 judged (grid alone)
     - 
   * - `views_read_back <views_read_back.rst>`_
     - a975d31
     - hand-off views of the first layout, each read back
     - -37.9 (func SS, OpenSTA on the views)
     - 
     - -2.8 (func FF)
     - 
     - 
     - 
   * - `eco_drt1231 <eco_drt1231.rst>`_
     - a975d31
     - functional ECO on the first layout's routed database; its route stopped on DRT-1231 twice
     - -37.9 (before the ECO)
     - 
     - -2.8 (FF, before)
     - 
     - 492 after the second pass
     - 65 cells changed
   * - `signoff_closure <signoff_closure.rst>`_
     - a975d31
     - clean ``make signoff``: routed, both ECOs, fill, GDS, views, full sign-off and own checks
     - -53.3 (func SS, snap_strobe)
     - -53.3
     - +7.2 (func FF), -47.5 (shift FF)
     - 0
     - 0 (router)
     - 77,959 cells after route, 59% utilization
   * - `shift_gated <shift_gated.rst>`_
     - a975d31
     - shift constraints with scan_en free, read on the closure build's final database; functional check after the shift ECO, tried on its 5_eco_shift (route stopped)
     - -53.3 to +11.4 (snap_strobe, global-route parasitics)
     - 
     - -47.53 (shift FF, as sign-off)
     - 
     - 
     - 1 cell swapped
   * - `signoff_final <signoff_final.rst>`_
     - a975d31
     - clean ``make signoff`` of f09a3c6: routed, ECOs, fill, GDS, views, full sign-off (SIGNOFF PASS) and own checks
     - +0.4
     - 0
     - +7.4 (func and shift FF)
     - 0
     - 0 (router)
     - 78,076 cells, 58.9% utilization
   * - `eco_release12 <eco_release12.rst>`_
     - a975d31 and eco/rtl.patch
     - ``make gds`` of c91b9d2 (release 1.1 rebuilt), then the release 1.2 ECO's change stage up to its detailed route (stopped)
     - +9.3 (release 1.1 rebuilt)
     - 0
     - +7.4 (func and shift FF, release 1.1 rebuilt)
     - 
     - 2,291 after the ECO route's first pass
     - 303 cells added, 215 removed, 732 nets rerouted
   * - `release12_layout <release12_layout.rst>`_
     - 0beb3c1
     - clean ``make signoff`` of 3a04ad0, resumed at 3391d77: routed, ECOs by threshold-voltage swap, fill, GDS, views, full sign-off (SIGNOFF PASS) and own checks
     - +19.1
     - 0
     - +8.1 (shift FF), +10.8 (func FF)
     - 0
     - 0 (router)
     - 78,641 cells, 59.0% utilization
   * - `release13_layout <release13_layout.rst>`_
     - 6efc015
     - clean ``make signoff`` of 71b4e7f: routed, functional ECO by one SLVT swap, fill, GDS, views, full sign-off (SIGNOFF PASS), own checks, and ``--release`` (SIGNOFF PASS) with record 71a4968
     - +29.6
     - 0
     - +6.3 (func and shift FF)
     - 0
     - 0 (router)
     - 79,418 cells, 59.6% utilization
