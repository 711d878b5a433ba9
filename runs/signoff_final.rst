===========================================
Signed-off layout from a clean make signoff
===========================================

This is the third full layout of the frozen RTL (a975d31). It adds to the closure layout
(runs/signoff_closure.rst) the two fixes of runs/shift_gated.rst: the flow's shift
sessions time the registers behind clock gates, and a functional session follows the shift
ECO. It was built by ``make signoff`` from a fresh clone with an empty ``build/``, and the
full sign-off run ends SIGNOFF PASS.

How the run went
================

``make signoff THREADS=8`` was started on a fresh clone of commit f09a3c6 at 23:32 UTC,
with ``build/`` an empty folder. No flow script, constraint or RTL file changed during the
run. Two later commits were pulled into the checkout, neither read by a flow stage:

- 2b30686, before the full sign-off run started: it removes ``signoff/pending`` and adds
  runs/shift_gated.rst. Once the final database existed, ``signoff run --only slack`` was
  run on it from a second clone with its own ``--out``: 39 of 41 items passed, and the two
  that failed were the pending rows themselves ("nothing fails under the pending row ...:
  remove the row"). Setup was +0.4 ps and hold +7.4 ps there, as in the full run.
- 636c888, while the own checks ran: it commits the ``runs/signoff.csv`` that the full
  run's ``--record`` had just written in that checkout, with the same content.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - Synthesis to GDS
     - 23:32
     - 2 h 48 min (GDS at 02:20)
   * - Views and their read-back
     - 02:20
     - 15 min
   * - Full ``signoff run -j 8 --record``
     - 02:35
     - 23 min (1,342 s for its longest check)
   * - Own checks and their self-tests
     - 02:58
     - 16 min; ``make signoff`` exited 0 at 03:14, 3 h 42 min after its start

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - core 261.900 x 130.950 um, 52.86% starting utilization, die 266.220 x 133.110 um
   * - Clock trees
     - as in the closure layout (same RTL and scripts up to this stage): setup +42.4 ps at
       SS, hold +4.5 ps at FF
   * - Shift hold
     - FF session: -97.8 ps (494 endpoints failing) to +14.7 ps with 2,634 buffers; SS
       session: +30.8 ps, nothing to repair
   * - Global route and repair
     - no overflow, 608,579 um; 243 slew buffers, 16 cells resized for setup, 158 hold
       buffers; setup +30.6 ps at SS, hold +14.9 ps at FF
   * - Detailed route
     - 20,772, 3,082, 1,949, 72, 13, 13, 0 violations in 39 min 50 s on 12 threads, 28.0 GB
       peak; 476,345 um, 785,904 vias. Extracted: setup -13.5 ps at SS on one endpoint
       (u_capture0 read data to u_csr/resp_rdata[2]), hold +7.3 ps at FF, 4 slew pins
   * - Functional ECO
     - 21 new or resized cells, 33 nets rerouted, 22 min 38 s of detailed route, 30.4 GB
       peak; setup +0.4 ps, hold +7.8 ps, no slew violation
   * - Shift ECO
     - FF session: hold -3.5 ps on u_fft/cap_rd_addr[3] to a u_capture2 SRAM address pin,
       1 hold buffer, 25 min 44 s of detailed route; hold +7.5 ps. SS session: +30.2 ps,
       nothing to repair
   * - Functional check after the shift ECO
     - setup +0.4 ps, hold +7.5 ps, nothing to repair: the database passed through
   * - Final
     - setup +0.4 ps at SS, hold +7.5 ps at FF, no slew or capacitance violation

DRT-1231 did not occur in either ECO route.

Sign-off
========

The full run of ``make signoff`` (``signoff run -j 8 --record``) ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 308 s
   PASS  clocks       25 of 25 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  drc          3 of 3 items passed, 1233 s
   PASS  lvs          7 of 7 items passed, 294 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cotopaxi_jm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's tree. Its figures are in
runs/signoff.csv.

``signoff run --release -j 6`` on the same build, started at 02:59 in the checkout of
636c888 beside the own checks, ended in 28 min 45 s:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cotopaxi_jm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack of each mode and corner (full run)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - setup func SS
     - +0.4 ps
     - u_csr/cmd_unit[0] to u_csr/resp_rdata[18]
   * - setup func TT / FF
     - +197.6 / +283.8 ps
     -
   * - hold func FF
     - +7.4 ps
     - u_fft/cap_rd_addr[3] to u_capture2 SRAM addr_in[3]
   * - hold func SS / TT
     - +30.2 / +20.0 ps
     -
   * - setup shift SS
     - +169.2 ps
     - u_lane3/buffer_word[0][24] to u_lane3/pop_word[24]
   * - hold shift SS / TT / FF
     - +30.2 / +20.0 / +7.4 ps
     - scan paths (u_hist1, u_hist3) and the SRAM address pin above

.. list-table:: Against the closure layout (runs/signoff_closure.rst)
   :header-rows: 1

   * - Figure
     - Closure layout
     - This layout
   * - Func setup, SS
     - -53.3 ps (snap_strobe, one endpoint)
     - +0.4 ps
   * - Func hold, FF
     - +7.2 ps
     - +7.4 ps
   * - Shift hold, SS / TT / FF
     - -34.6 / -39.4 / -47.5 ps
     - +30.2 / +20.0 / +7.4 ps
   * - Slew over 320 ps
     - none
     - none (worst 305 ps at SS)
   * - Clock-pin slew at TT
     - worst 48.2 ps
     - worst 42.8 ps
   * - IR drop, VDD / VSS
     - 1.48 % / 1.43 %
     - 1.47 % (10.3 mV) / 1.43 % (9.98 mV)
   * - Power at TT
     - 131.8 mW
     - 131.6 mW: SRAM macros 105.9, sequential 11.4, clock trees 9.2, combinational 5.1
   * - Signal wire, vias
     - 480,721 um, 787,245
     - 476,402 um, 786,234
   * - Placed cells, utilization
     - 77,984
     - 78,076, 58.9%
   * - DRC, LVS
     - pass
     - pass (35,465 markers in the 18 rules that stock blocks also break, not judged; the
       deck ran on 76 of 378 windows)
   * - Checks passed
     - 26 (SIGNOFF OPEN)
     - 27 (SIGNOFF PASS)

The bench figures are those of the RTL and did not change: 2,888 FFT cycles, mutants 29 of
30 and 18 of 20, coverage 99.39 % of lines and 98.66 % of branches, 22 of 22 gate-level runs.

Own checks
==========

``make own-checks`` ran after the sign-off run in the same ``make signoff``:

.. code-block:: text

   Ran 48 tests in 2.580s, OK                      (model)
   FOURSTATE PASS (control outputs known on 171 clk_core edges after reset, ID and LANE_EN transfers correct)
   gray_bus: PASS (parasitics: extracted (build/flow/6_final.spef))
   clock_report: PASS (parasitics: extracted (build/flow/6_final.spef))
   vt_share: PASS (SLVT 23.64% of 78076 cells, limit 25%)
   scan_shift: PASS (21 chains, 136 bits each, pattern 0011 and its complement)
   check_floorplan: pass
   check-selftest: PASS (every own check failed on its bad input)
   check-views-selftest: PASS (every read-back check failed on its bad input)

.. list-table:: Clock report on the extracted final database, without OCV derate
   :header-rows: 1

   * - Clock
     - Corner
     - Max insertion (ps)
     - Skew (ps)
     - Lane input flops (ps)
   * - clk_core
     - SS
     - 325.4
     - 59.4
     -
   * - clk_cfg
     - SS
     - 310.1
     - 30.8
     -
   * - rclk0 to rclk3
     - SS
     - 137.3 to 141.6
     - 11.8 to 14.7
     - 137.2 to 141.6
   * - clk_core
     - FF
     - 222.1
     - 49.2
     -

Gray buses: pointer bits at most 109.0 ps at SS, spread at most 13.6 ps, buffer read data
at most 303.7 ps against its 500 ps bound (doc/gray_bus_report.rst).

Margins
=======

Setup at SS has 0.4 ps of margin, on the control block's read-data register
(u_csr/resp_rdata), which the capture macros' read data and the CSR decode reach across the
die. The same register group held the worst setup path of every layout so far (-37.9 ps on
the first, -13.5 ps before this layout's functional ECO). Hold at FF has 7.4 ps, on an SRAM
address pin. Both pass; neither leaves room for a change to the layout without a new ECO.
