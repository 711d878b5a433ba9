==================================================
Release 1.2: a new layout from a clean make signoff
==================================================

Release 1.2's RTL (commit 0beb3c1: ALARM_MASK, ID 0x434A_0002 and one FREQ_SHIFT a word in
``deskew_tie``) was laid out anew by ``make signoff`` from a fresh clone with an empty
``build/``, by the same flow as release 1.1. The full sign-off run of that ``make signoff``
ends SIGNOFF PASS, and every own check passes. The run needed two changes to the ECO
stages on the way, described below.

How the run went
================

``make signoff THREADS=8`` was started at 14:57 UTC on a fresh clone of commit 3a04ad0,
with ``build/`` an empty folder. It ran four times in the same ``build/``; the stages are
stamped by the content of their inputs, so each restart kept synthesis to detailed route
and began again at the functional ECO, the first stage whose script had changed.

1. Commit 3a04ad0. The routed database had five slew misses at SS, up to 15.5 ps over the
   320 ps limit, with setup +19.1 ps and hold +11.3 ps. The functional ECO added 35
   buffers in 19 nets and rerouted 54 nets. Its detailed route reported 434, then 165
   violations, and stopped in the second pass with DRT-1231 on
   ``u_lane3/buffer_word[4][35]/D``, a flop 20 um from the nearest new cell. The fallback
   of that version removed every wire and routed the block again from new incremental
   global routes: 21,476, 3,005, 2,129, 221, 167, then 166 violations in every pass up to
   the 64th. The stage stopped the build at 16:53.
2. Commit 31790cb, started at 17:16: on DRT-1231 only the nets of the named cell lose
   their wires. The route stopped at the same pin, and the retry again routed the whole
   block (21,581 violations in its first pass) and ended at 166. The build stopped at
   18:06.
3. Commit 8bf6d64, started at 18:23: where setup and hold pass and only slew fails, the
   drivers of the failing nets first take the SLVT cell of their function and size, which
   keeps every wire. Three drivers (``_4808_`` AO21x1, ``u_hist3/_2870_`` and
   ``u_hist3/_2871_`` INVx1, all RVT) cleared all five misses with setup and hold
   unchanged, so no route ran. Both shift sessions and the functional check after them
   found nothing to repair, and the GDS was written at 18:33. The full sign-off run ended
   SIGNOFF PASS (28 passed), but the own clock report failed: clk_core at SS reached
   265.7 to 350.1 ps, a skew of 84.4 ps against 80 and an insertion of 350.1 ps against
   350. The latest registers were fifteen bits of ``u_csr/tbl_wdata`` on one leaf buffer
   (349.3 to 350.1 ps), the earliest ``u_hist0/e0_tie[12]`` (265.7 ps).
4. Commit 3391d77, started at 19:22: the functional session after the shift ECO gives the
   clock buffers of clk_core registers that arrive within 5 ps of either bound the SLVT
   cell of their size, and keeps the swap only if setup and hold pass. Six leaf buffers
   (BUFx16f, LVT to SLVT) took clk_core to 265.7 to 341.8 ps, a skew of 76.1 ps, with
   setup +19.1 ps and hold +10.8 ps. The GDS was written at 19:31.

The 166 violations are mostly metal spacing on M1 (56) and M2 (93 to 97) between clock
nets and VSS. A fresh router session
on the routed database alone (``detailed_route -droute_end_iter 1`` on ``5_route.odb``, no
ECO) reported the same 149 (56 on M1, 93 on M2) in its first pass, where the routing stage
had ended with none. The router thus judges the stored route of those nets differently
from the route it made; the cause was not found. A second probe with the non-default rules
taken off every net was stopped before its first pass ended, to leave the cores to the
sign-off run. Any ECO that routes on this layout meets those 149 first.

The same commit's RTL and flow had been run to the functional ECO once before, on an
earlier machine: its stages up to the extracted routed database gave the same figures
(21,047 to 0 router violations in seven passes, 606,347 um at global route, setup +19.1 ps
and hold +11.3 ps before the ECO), so the flow repeated exactly at 8 and 12 threads.

No flow input changed during the fourth run. After it, commit 0e4070f records the
``runs/signoff.csv`` that its ``--record`` wrote, and ``signoff run --release -j 14`` ran on
the same build in the clone pulled to that commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - Synthesis to detailed route
     - 14:57
     - 1 h 3 min (routed database at 16:00)
   * - Functional ECO, first and second versions (stopped)
     - 16:00 and 17:16
     - 53 min and 50 min
   * - Functional ECO to GDS, third version
     - 18:23
     - 10 min (GDS at 18:33); sign-off and own checks to 19:10
   * - Functional ECO to GDS, fourth version
     - 19:22
     - 9 min (GDS at 19:31)
   * - Views and their read-back, beside the full ``signoff run -j 8 --record``
     - 19:31
     - 12 min for the views; 19 min for the sign-off run (1,107 s for its longest check)
   * - Own checks and their self-tests
     - 19:50
     - 14 min; ``make signoff`` exited 0 at 20:04

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis and floorplan
     - 9,004.2 um2 of standard cells (9,001 for release 1.1) and 9,129.1 um2 of macros;
       core 261.900 x 130.950 um, 52.87 % starting utilization, die 266.220 x 133.110 um;
       lane fences of 3,936 cells (lanes 0 to 2) and 4,023 (lane 3); 1,387 reserved M7
       tracks
   * - Clock trees
     - 665 clock-tree buffers; setup +6.2 ps at SS (u_csr/cmd_addr[3] to the staging
       register of u_capture0), hold +4.3 ps at FF
   * - Shift hold
     - FF session: -83.5 ps (639 endpoints failing) to +15.0 ps with 2,660 buffers; SS
       session: +24.1 ps after 1 buffer
   * - Global route and repair
     - no overflow, 606,347 um; setup -128.9 ps at SS (35 endpoints) before repair, 470
       cells added by the slew, setup and hold repairs; setup +31.5 ps at SS, hold +15.0 ps
       at FF
   * - Detailed route
     - 21,047, 2,838, 1,872, 61, 5, 5, 0 violations in 27 min 59 s on 12 threads, 27.4 GB
       peak; 474,561 um, 792,793 vias. Extracted: setup +19.1 ps at SS, hold +11.3 ps at
       FF, 5 slew pins
   * - Functional ECO (third version)
     - three drivers from RVT to SLVT, no cell added or moved and no wire changed; slew
       misses 5 to 0, setup +19.1 ps at SS, hold +11.3 ps at FF
   * - Shift ECO
     - FF session: hold +8.1 ps; SS session: hold +19.1 ps; nothing to repair, the
       database passed through
   * - Functional check after the shift ECO
     - setup +19.1 ps, hold +11.3 ps, nothing to repair; six clk_core leaf buffers to
       SLVT for the skew and insertion bounds: setup +19.1 ps, hold +10.8 ps
   * - Final
     - setup +19.1 ps at SS, hold +10.8 ps at FF, no slew or capacitance violation

Sign-off
========

The full run of the fourth ``make signoff`` (``signoff run -j 8 --record``) ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 260 s
   PASS  routing      6 of 6 items passed, 743 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  clocks       25 of 25 items passed, 869 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 1018 s
   PASS  rtl          7 of 7 items passed, 1107 s
   SIGNOFF PASS cotopaxi_jm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock passed, since the clone sits beside the specification's locked limits. The third
run's sign-off also ended SIGNOFF PASS with 28 passed, on the database before the clock
buffer swap.

``signoff run --release -j 14`` on the same build, started at 20:04 in the clone pulled to
commit 0e4070f, ended about 13 minutes later:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cotopaxi_jm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack of each mode and corner (full run)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup func SS
     - +19.1 ps
     - u_capture0 SRAM rd_out[7] to u_csr/resp_rdata[7]
   * - setup func TT / FF
     - +217.6 / +310.8 ps
     -
   * - hold func FF
     - +10.8 ps
     - u_csr/tbl_wdata[28] to the wd_in[28] pin of a u_fft table SRAM
   * - hold func SS / TT
     - +23.7 / +19.9 ps
     -
   * - setup shift SS
     - +163.5 ps
     - u_lane3/buffer_word[1][24] to u_lane3/pop_word[24]
   * - hold shift SS / TT / FF
     - +19.1 / +11.3 / +8.1 ps
     - s_axi_wstrb to u_axil.bresp_err

Other figures: worst slew 289 ps at SS (limit 320), clock-pin slew 45.5 ps at TT (limit 60),
IR drop 1.45 % (10.2 mV) on VDD and 1.44 % (10.1 mV) on VSS, power 131.9 mW at TT (SRAM
macros 105.9, sequential 11.4, clock trees 9.5, combinational 5.1), 78,641 placed cells and
20 macros, 474,561 um of signal wire and 792,793 vias, no router violation, DRC with no
judged marker (the deck ran on 76 of 378 windows; 35,858 markers in the 18 rules that
stock blocks also break are not judged), LVS 7 of 7. Bench: 12 of 12 runs, 2,888 FFT
cycles, mutants 29 of 30 and 18 of 20, coverage 99.40 % of lines and 98.68 % of branches,
24 of 24 gate-level runs.

Own checks
==========

``make own-checks`` ran after the sign-off run in the same ``make signoff``:

.. code-block:: text

   Ran 48 tests in 1.507s, OK                      (model)
   FOURSTATE PASS (control outputs known on 171 clk_core edges after reset, ID and LANE_EN transfers correct)
   macro_enable: PASS (12 runs, 614100 core cycles judged)
   gray_bus: PASS (parasitics: extracted (build/flow/6_final.spef))
   clock_report: PASS (parasitics: extracted (build/flow/6_final.spef))
   vt_share: PASS (SLVT 23.79% of 78641 cells, limit 25%)
   scan_shift: PASS (21 chains, 136 bits each, pattern 0011 and its complement)
   check_floorplan: pass
   check-selftest: PASS (every own check failed on its bad input)
   check-views-selftest: PASS (every read-back check failed on its bad input)

The views' read-back ended ``read_back: PASS``.

.. list-table:: Clock report on the extracted final database, without OCV derate
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - clk_core
     - SS
     - 265.7 to 341.8 (350.1 before the swap)
     - 76.1 (84.4 before)
   * - clk_cfg
     - SS
     - 306.4 to 329.8
     - 23.3
   * - rclk0 to rclk3
     - SS
     - up to 145.3; lane input flops up to 145.2
     - 13.7 to 17.9
   * - clk_core
     - FF
     - 167.2 to 238.6
     - 71.3

Gray buses: pointer bits at most 114.1 ps at SS, spread at most 20.0 ps, buffer read data
at most 312.0 ps against its 500 ps bound (doc/gray_bus_report.rst).

Against release 1.1
===================

.. list-table:: Against release 1.1's signed-off layout (runs/signoff_final.rst)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Func setup, SS
     - +0.4 ps
     - +19.1 ps
   * - Func hold, FF
     - +7.4 ps
     - +10.8 ps
   * - Shift hold, SS / TT / FF
     - +30.2 / +20.0 / +7.4 ps
     - +19.1 / +11.3 / +8.1 ps
   * - Clock-pin slew at TT
     - worst 42.8 ps
     - worst 45.5 ps
   * - IR drop, VDD / VSS
     - 1.47 % / 1.43 %
     - 1.45 % / 1.44 %
   * - Power at TT
     - 131.6 mW
     - 131.9 mW
   * - Signal wire, vias
     - 476,402 um, 786,234
     - 474,561 um, 792,793
   * - Placed cells
     - 78,076
     - 78,641
   * - clk_core skew / insertion at SS (own clock report)
     - 59.4 / 325.4 ps
     - 76.1 / 341.8 ps
   * - Checks passed
     - 27 (SIGNOFF PASS)
     - 28 (SIGNOFF PASS)
