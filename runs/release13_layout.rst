===================================================
Release 1.3: a new layout from a clean make signoff
===================================================

Release 1.3 changes ``capture_buf`` alone. In release 1.2 one 48-bit staging register took
both the kept samples of a capture and the control port's capture-window writes, so a
capture overwrote the samples that the control port had staged for its lane, and a word
written after the capture held captured samples in slots 0 to 2. Release 1.3 packs the
kept samples in an assembly register of its own (commit 6efc015). test=axi now stages
samples 276 to 278 of lanes 0 and 1, runs a whole capture (DECIM 0, then DECIM 1), writes
sample 279 and reads the four back. On release 1.2's ``capture_buf`` the six staged reads
fail, the first with::

   ERROR 9800091 ns: staging across a DECIM 0 capture: lane 0 sample 276 = 0x00000000, expected 0x0000464f

The time in that line is printed in ps with an "ns" label. With the repaired module all
twelve runs pass.

The layout was built anew rather than as an ECO on release 1.2's database. The change adds
192 flops and their multiplexers next to four macros, and any ECO that must route on
release 1.2's layout meets the 149 router violations that a fresh router session reports
there (runs/release12_layout.rst). A new layout also keeps ``make signoff`` to one layout.

The new registers add 119 um2 of synthesized cells. At 53 % the floorplan script would
have grown the core to 131.22 um high and the die past the specification's 35,437 um2, so
the floorplan now keeps the outline of RTL freeze (261.90 x 130.95 um) and the starting
utilization rises to 53.22 % (commit 71b4e7f).

How the run went
================

``make signoff THREADS=8`` was started at 21:20 UTC on a fresh clone of commit 71b4e7f,
with ``build/`` an empty folder. It ran once, without a stop, and exited 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - Synthesis to detailed route
     - 21:20
     - 1 h 2 min (routed database at 22:22)
   * - ECO stages, fill, final and GDS
     - 22:22
     - 12 min (GDS at 22:34)
   * - Views and their read-back, beside the full ``signoff run -j 8 --record``
     - 22:34
     - 14 min for the views; 20 min for the sign-off run (1,176 s for its longest check)
   * - Own checks and their self-tests
     - 22:54
     - 15 min; ``make signoff`` exited 0 at 23:09 after 108 min

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis and floorplan
     - 9,123.2 um2 of standard cells (9,004.2 for release 1.2) and 9,129.1 um2 of macros;
       core 261.900 x 130.950 um, 53.22 % starting utilization, die 266.220 x 133.110 um;
       lane fences of 3,936 cells (lanes 0 to 2) and 4,013 (lane 3); 1,387 reserved M7
       tracks
   * - Clock trees
     - before repair: setup -41.0 ps at SS, hold -41.2 ps at FF (884 endpoints); after
       repair: setup +14.8 ps at SS, hold -1.4 ps at FF (one endpoint, repaired at global
       route)
   * - Shift hold
     - FF session: -71.9 ps (445 endpoints failing) to +15.0 ps; SS session: +29.8 ps
   * - Global route and repair
     - no overflow, 623,204 um; setup -176.4 ps at SS (95 endpoints) before repair; setup
       +31.0 ps at SS, hold +14.9 ps at FF after it
   * - Detailed route
     - 20,894, 2,708, 1,934, 35, 7, 7, 0 violations in 28 min 15 s on 12 threads, 28.3 GB
       peak; 797,000 vias. Extracted: setup +29.6 ps at SS, hold +6.3 ps at FF, 2 slew pins
   * - Functional ECO
     - one driver (``_6209_``, AO21x1) from RVT to SLVT, no cell added or moved and no wire
       changed; slew misses 2 to 0, setup +29.6 ps at SS, hold +6.3 ps at FF
   * - Shift ECO
     - FF session: hold +6.3 ps; SS session: hold +26.4 ps; nothing to repair
   * - Functional check after the shift ECO
     - nothing to repair; clk_core at SS without derate 258.4 to 323.4 ps (skew 65.0 ps),
       so no leaf clock buffer came near a bound
   * - Final
     - setup +29.6 ps at SS, hold +6.3 ps at FF, no slew or capacitance violation

Sign-off
========

The full run of ``make signoff`` (``signoff run -j 8 --record``) ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  mutants      2 of 2 items passed, 1094 s
   PASS  rtl          7 of 7 items passed, 1176 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cotopaxi_jm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed, since the clone sits beside the specification's locked limits. Commit 71a4968
records the ``runs/signoff.csv`` that the ``--record`` wrote. ``signoff run --release -j 14``
on the same build, started at 23:10 in the clone pulled to that commit, ended 14 minutes
later:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cotopaxi_jm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack of each mode and corner (full run)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup func SS
     - +29.6 ps
     - u_capture0 SRAM rd_out[15] to u_csr/resp_rdata[26]
   * - setup func TT / FF
     - +195.1 / +284.1 ps
     -
   * - hold func FF
     - +6.3 ps
     - u_fft/cap_rd_addr[5] to the addr_in[5] pin of the u_capture1 SRAM
   * - hold func SS / TT
     - +30.1 / +17.6 ps
     -
   * - setup shift SS
     - +168.7 ps
     - u_lane0/buffer_word[3][4] to u_lane0/pop_word[4]
   * - hold shift SS / TT / FF
     - +26.4 / +14.3 / +6.3 ps
     - s_axi_awaddr[6] and s_axi_araddr[15] to u_axil.req_addr (SS, TT); the func FF path
       above (FF)

Other figures: worst slew 313.2 ps at SS (limit 320), clock-pin slew 44.6 ps at TT (limit
60), IR drop 1.26 % (8.85 mV) on VDD and 1.29 % (9.03 mV) on VSS, power 132.0 mW at TT
(SRAM macros 105.9, sequential 11.4, clock trees 9.5, combinational 5.2), 79,418 placed
cells and 20 macros, 489,485 um of signal wire and 797,000 vias, no router violation, DRC
with no judged marker (the deck ran on 76 of 378 windows; 35,746 markers in the 18 rules
that stock blocks also break are not judged), LVS 7 of 7. Bench: 12 of 12 runs, 2,888 FFT
cycles, mutants 29 of 30 and 18 of 20, coverage 99.40 % of lines and 98.68 % of branches,
24 of 24 gate-level runs. The survivors are 14, 92 and 110; 110 is the mutant that
release 1.2's run numbered 109 (``~busy`` stuck at 1 in ``u_fft.launch``), renumbered by the
changed ``capture_buf``.

Own checks
==========

``make own-checks`` ran after the sign-off run in the same ``make signoff``:

.. code-block:: text

   Ran 48 tests in 1.591s, OK                      (model)
   FOURSTATE PASS (control outputs known on 171 clk_core edges after reset, ID and LANE_EN transfers correct)
   macro_enable: PASS (12 runs, 621246 core cycles judged, build 52 s, runs 5 s)
   gray_bus: PASS (parasitics: extracted (build/flow/6_final.spef))
   clock_report: PASS (parasitics: extracted (build/flow/6_final.spef))
   vt_share: PASS (SLVT 22.83% of 79418 cells, limit 25%)
   scan_shift: PASS (21 chains, 136 bits each, pattern 0011 and its complement)
   starting utilization 53.22%
   check_floorplan: pass
   check-selftest: PASS (every own check failed on its bad input)
   read_back: PASS
   check-views-selftest: PASS (every read-back check failed on its bad input)

The clock report at SS gives clk_core 258.4 to 323.4 ps (skew 65.0 ps) and clk_cfg 273.7
to 300.4 ps (skew 26.8 ps). The Gray-bus report gives pointer bits up to 118.9 ps with a
widest spread of 25.6 ps, and read data up to 301.6 ps against its 500 ps bound. The scan
chains hold 89 to 618 flops, 10,890 in all.

Against release 1.2
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Synthesized standard cells
     - 9,004.2 um2
     - 9,123.2 um2
   * - Starting utilization
     - 52.87 %
     - 53.22 %
   * - Placed cells
     - 78,641
     - 79,418
   * - Scan flops
     - 10,698
     - 10,890
   * - Setup at SS
     - +19.1 ps
     - +29.6 ps
   * - Hold at FF (func, shift)
     - +10.8, +8.1 ps
     - +6.3, +6.3 ps
   * - clk_core at SS (insertion, skew)
     - 341.8, 76.1 ps (after six leaf buffers to SLVT)
     - 323.4, 65.0 ps (no swap)
   * - Signal wire, vias
     - 474,561 um, 792,793
     - 489,485 um, 797,000
   * - IR drop (VDD, VSS)
     - 1.45 %, 1.44 %
     - 1.26 %, 1.29 %
   * - Power at TT
     - 131.9 mW
     - 132.0 mW
   * - SLVT share
     - 23.79 %
     - 22.83 %

Not checked
===========

- No ECO route ran on this layout, so whether the fresh-router violations of release 1.2's
  layout appear here too is not known.
- The power and IR figures rest on typical-only SRAM models and are estimates.
