=========================================
Closure layout from a clean make signoff
=========================================

This is the second full layout of the frozen RTL (a975d31), with the power grid, clock
trees, shift-hold stage, global-route margins and ECO stages of runs/ir_grid.rst,
runs/cts_insertion.rst, runs/shift_hold.rst and runs/eco_drt1231.rst. It was built by
``make signoff`` from a fresh clone with an empty ``build/``.

How the run went
================

``make signoff THREADS=8`` was started on a fresh clone of commit 5b44148 at 18:48 UTC.
While its early stages ran, three later commits were pulled into that checkout before the
stage that reads each file had started: ``flow/eco.tcl`` (e083d92, then dc88565, read by
the ECO stages at 20:33) and ``signoff/pending`` (9cb0172 and 88ff693, read by the sign-off
run). The database is therefore the one that the flow scripts of commit dc88565 build; the
later commits change only documents, run records and ``signoff/pending``.

The stages were stamped at the start with the old ``flow/eco.tcl``. When the views step
began at 21:46, its make saw the new content, took the ECO stage as changed and started
it again. That rerun was stopped before it wrote anything, the stamps of the ECO, shift ECO
and final stages were rewritten for the new content and their outputs touched in order,
and ``make signoff`` was started again in the same build at 21:48. It found every stage up to
the GDS current and ran the views, ``signoff run --record`` and the own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - Synthesis to GDS, first ``make signoff``
     - 18:48
     - 2 h 58 min
   * - Views, sign-off and own checks, second ``make signoff``
     - 21:48
     - from 21:48; sign-off run done at 22:39, own checks after it
   * - ``signoff run --release`` on the same build, beside the second
     - 21:48
     - 35 min (SIGNOFF FAIL)

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - core 261.900 x 130.950 um, 52.86% starting utilization, 1,387 reserved M7 tracks
   * - Clock trees
     - 12 leaf buffers moved onto their registers, 30 SRAM clock buffers at the macro pins,
       4 far registers on their own buffer, 81 trunk buffers in SLVT, 9 clk_cfg delay
       buffers; setup +42.4 ps, hold +4.5 ps at FF; 2,511 hold buffers
   * - Shift hold
     - FF session: -116.7 ps (400 endpoints failing) to +14.9 ps with 1,695 buffers; SS
       session: +33.5 ps, nothing to repair
   * - Global route and repair
     - no overflow, 611,713 um; setup +30.9 ps, hold +11.2 ps at FF, no slew violation;
       1,027 hold buffers, 224 repair buffers
   * - Detailed route
     - 20,826, 2,932, 2,120, 37, 1, 1, 0 violations in 43 min on 12 threads, 27.9 GB peak;
       480,567 um, 786,781 vias. Extracted: setup +10.8 ps, hold -1.2 ps at FF on one SI
       pin, one slew pin at 328 ps
   * - Functional ECO
     - 21 new or resized cells, 32 nets rerouted, 334 to 0 violations in 28 min, 29.5 GB
       peak; setup +11.1 ps, hold +6.9 ps, no slew violation
   * - Shift ECO
     - FF session: hold -0.1 ps, 4 hold buffers, 102 to 0 violations; hold +5.4 ps. SS
       session: nothing to repair
   * - Final
     - clk_core setup -53.3 ps at SS on snap_strobe, hold +7.2 ps at FF, no slew
       violation (77,959 cells without taps, fill and macros after detailed route)

DRT-1231 did not occur in either ECO route, so their fallback of routing the whole block
again was not needed and is still not run.

Sign-off
========

The full run of ``make signoff`` (``signoff run -j 8 --record``) ended:

.. code-block:: text

   OPEN  slack        35 of 39 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cotopaxi_jm (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every miss stands in ``signoff/pending``, so the run is open, not failed. Its figures are
in runs/signoff.csv. ``signoff run --release`` beside it read the same build, and with the
release bars an open item fails:

.. code-block:: text

   FAIL  slack        35 of 39 items passed
           fail setup/func/SS: -0.052977 ns (at least 0), snap_strobe to snap_strobe_q$_DFF_P_/D; 1 of 22852 endpoints miss
           fail hold/shift/SS: -0.034561 ns (at least 0), scan_in[10] to u_hist4/count_word[49]$_DFF_P_/SI; 5 of 22780 endpoints miss
           fail hold/shift/TT: -0.039387 ns (at least 0), scan_in[10] to u_hist4/count_word[49]$_DFF_P_/SI; 5 of 22780 endpoints miss
           fail hold/shift/FF: -0.047535 ns (at least 0), scan_in[10] to u_hist4/count_word[49]$_DFF_P_/SI; 6 of 22780 endpoints miss
   FAIL  record       14 of 16 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
           fail cell_area_um2: 10861, recorded as 10620 (within 212)
   SIGNOFF FAIL cotopaxi_jm (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check read the first pass's ``runs/signoff.csv`` in the checkout, which the full
run's ``--record`` rewrites. Lock is not applicable in a clone outside the project's tree.

.. list-table:: Against the first full sign-off run (runs/signoff_first.rst)
   :header-rows: 1

   * - Figure
     - First layout
     - Closure layout
   * - Func setup, SS
     - -37.9 ps
     - -53.3 ps (snap_strobe, one endpoint)
   * - Func hold, FF
     - -2.8 ps
     - +7.2 ps
   * - Shift hold, FF
     - -42.7 ps, up to 56 endpoints
     - -47.5 ps, 6 endpoints
   * - Slew over 320 ps
     - 40 pins, worst 411.5 ps
     - none
   * - Clock-pin slew at TT
     - 70.6 ps on 6 pins
     - worst 48.2 ps
   * - IR drop, VDD / VSS
     - 4.41 % / 5.35 %
     - 1.48 % / 1.43 %
   * - Power at TT
     - 131.4 mW
     - 131.8 mW
   * - Signal wire, vias
     - 473,946 um, 772,732
     - 480,721 um, 787,245
   * - Placed cells
     - 75,512
     - 77,984
   * - DRC, LVS
     - pass
     - pass (35,718 markers in the 18 rules that stock blocks also break, not judged)
   * - Checks passed
     - 24
     - 26


Own checks
==========

``make own-checks`` ran after the sign-off run in the second ``make signoff``:

.. code-block:: text

   FOURSTATE PASS (control outputs known on 171 clk_core edges after reset, ID and LANE_EN transfers correct)
   gray_bus: PASS (parasitics: extracted (build/flow/6_final.spef))
   clock_report: PASS (parasitics: extracted (build/flow/6_final.spef))
   vt_share: PASS (SLVT 23.66% of 77984 cells, limit 25%)
   scan_shift: PASS (21 chains, 136 bits each, pattern 0011 and its complement)
   check_floorplan: pass

.. list-table:: Clock report on the extracted final database, without OCV derate
   :header-rows: 1

   * - Clock
     - Corner
     - Max insertion (ps)
     - Skew (ps)
     - Lane input flops (ps)
   * - clk_core
     - SS
     - 321.8
     - 55.7
     -
   * - clk_cfg
     - SS
     - 309.7
     - 31.3
     -
   * - rclk0 to rclk3
     - SS
     - 138.7 to 141.4
     - 11.6 to 15.3
     - 137.6 to 141.4
   * - clk_core
     - FF
     - 217.2
     - 44.8
     -

Both self-tests were still running when this record was written (the gray-bus,
clock-report and vt-share cases had failed on their bad inputs, as they should), so their verdicts on this build are not recorded
here.

What is open
============

- **Functional setup on snap_strobe (-53.3 ps).** The shift ECO's session at the fast
  corner added a fourth hold buffer (HB4, 118 ps at SS) on the snap_strobe input for
  shift-mode hold. That session loads only the shift constraints, so it cannot see the
  400 ps functional input budget. After the functional ECO the path had +11.1 ps. A shift
  repair must be followed by a functional check, or the input's two budgets met together.
- **Shift-mode hold at the scan inputs of gated chains (about -47 ps at FF).** The flow's
  shift sessions read the shift constraints with scan_en held at 1. OpenSTA then passes no
  clock edge through a clock gate whose SE pin is held at 1, so every register behind a
  gate stays untimed in the flow and its port paths get no hold repair. Sign-off times
  them. A copy of the constraints with scan_en left free fixes this in the flow; it also
  picks sign-off's tester reference register. It is written but has not been run.
