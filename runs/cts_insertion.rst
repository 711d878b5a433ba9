=============================================
Clock insertion from the tree to extraction
=============================================

The reference build (``/var/cache/cotopaxi_jm/build2``) missed the 350 ps insertion target
on extracted parasitics: the project's clock report on ``6_final.odb`` with ``6_final.spef``
gave 363.6 ps for clk_core and 361.7 ps for clk_cfg at SS, where its run on ``4_cts.odb``
with placement estimates had given 261.6 ps (runs/cts.rst). Sign-off also failed the clock
pin slew of six clk_cfg registers of the AXI slave (70.6 ps at TT against 60).

We traced the latest clk_core and clk_cfg sinks stage by stage in separate openroad
sessions, and took the routed layer of every clock net from ``6_final.def``. Figures below
are late rising arrivals at SS without the OCV derate, as in ``scripts/clock_report.tcl``.

Tools
=====

- OpenROAD 26Q2, ASAP7 platform of the flow, ``FLOW_VT='LVT RVT SLVT'``, 2 threads.
- A scratch trace script (``/var/cache/cotopaxi_jm/ctstrial/tools/trace.tcl``) loads a
  database through ``load_stage``, sets the clocks propagated, and then takes parasitics in
  one of three ways: placement estimates with ``set_wire_rc -clock -layer M5`` (the tree's
  own wire model), ``global_route`` with the flow's layer settings (``-signal M2-M7 -clock
  M4-M7``, adjustments 0.45 on M2, 0.30 on M3 and 0.15 above) followed by
  ``estimate_parasitics -global_routing``, or ``read_spef`` for each corner.
- A scratch DEF reader (``defwires.py`` beside it) sums the routed length of each clock net
  by layer.

A trace was run as ``CHECK_MODE=placement CHECK_CLOCK_LAYER=M5 CHECK_ODB=DATABASE
openroad -no_splash -exit -threads 2 trace.tcl`` from the project's root (``CHECK_MODE=global``
for the global route, ``CHECK_MODE=spef CHECK_SPEF=6_final.spef`` for extraction), with the
environment of the flow's stages.

Diagnosis
=========

Most of the 100 ps is not a gap between estimate and extraction. ``scripts/clock_report.tcl``
runs ``estimate_parasitics -placement`` before ``set_propagated_clock``, and the estimator
skips nets of ideal clocks, so its run on ``4_cts.odb`` saw no wire on any clock net but the
port's: every internal clock wire read 0.0 ps and the clock pin slews 12 to 24 ps. With the
clocks propagated first, the same database reads 396.1 ps on the M5 estimate, 32 ps above
extraction, and 422.4 ps after a global route. The tree that the stage built was already
over the target.

The latest clk_core sink is the clock pin of the FFT's first table SRAM. Its path on the
reference databases, in ps (slews at the load in parentheses):

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement, M5
     - Global route
     - Extracted
   * - port driver and 122 um to the root buffer
     - 82.1 (169)
     - 85.8 (179)
     - 64.9 (132)
   * - root buffer
     - 44.7
     - 45.4
     - 40.4
   * - one trunk buffer and two wires to the clock gate
     - 34.2
     - 36.1
     - 33.3
   * - clock gate
     - 31.9
     - 32.5
     - 30.1
   * - four buffers below the gate (cells, wires)
     - 110.7, 19.9
     - 112.8, 20.6
     - 107.0, 19.1
   * - SRAM clock buffer
     - 27.6
     - 26.6
     - 25.6
   * - 58 um from that buffer to the macro pin (71 um routed)
     - 44.9 (110)
     - 62.6 (151)
     - 43.0 (105)
   * - total
     - 396.1
     - 422.4
     - 363.6

Clocks of the reference, by parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Ideal clock nets (clock report)
     - Placement, M5
     - Global route
     - Extracted
   * - clk_core max
     - 260.0
     - 396.1
     - 422.4
     - 363.6
   * - clk_core mean
     - 221.6
     - 344.6
     - 357.7
     - 318.4
   * - clk_core skew
     - 57.6
     - 78.7
     - 94.3
     - 71.6
   * - clk_cfg max
     - 293.8
     - 374.2
     - 376.5
     - 361.7
   * - clk_cfg mean
     - 293.3
     - 353.4
     - 361.9
     - 343.3
   * - slew at u_axil.req_wdata[28]
     - 11.8
     - 76.6
     - 60.5
     - 74.9

What sets the insertion:

- The root buffer stands at the centre of the registers, 122 um from the clk_core pin on the
  north edge, and the constraint's port driver (BUFx4) drives that wire alone: 65 ps after
  routing, and 132 ps of slew into the root buffer.
- The FFT's gated tree has five buffer levels below its gate, and the tree builder pads every
  other branch up to it with its own delay buffers on the clock gates and the register tree.
  Each level costs 25 to 30 ps in LVT.
- Each SRAM clock buffer stood at its leaf driver, up to 58 um from the macro pin, so its
  wire carried the 25 fF pin: 43 ps and 105 ps of slew at the FFT table.
- clk_cfg's mean follows clk_core's through its port chain (12 BUFx4f, 217 ps of cell
  delay). Its leaf ``clknet_3_1__leaf_clk_cfg`` was driven from 80 um away, which gave the
  AXI registers 22 ps of wire and 75 ps of slew at SS, the sign-off slew failure.

The wire model is not the cause. The routed clock nets total 20,488 um, of which M2 holds
31%, M3 34%, M4 21%, M5 11% and M6 4%, with 38,624 vias. The 43 trunk nets are 52% on M4 and
38% on M5, while the 618 leaf nets (median 24 um and 21 loads, longest 185 um) lie 74% on M2
and M3, so the router's ``-clock M4-M7`` range held only the nets above the leaves. Even so,
extraction came out below the M5 estimate on every stage, so ``set_wire_rc -clock -layer M5``
was kept, and the routing scripts need no change.

Fix
===

``flow/cts.tcl`` keeps the tree builder's settings and changes the tree after it:

- Leaf buffers more than 20 um from the centre of their registers are moved onto it (12).
- SRAM clock buffers are placed at the macro pin and still fed from the net above their
  leaf. The routine for that serves the next step too.
- Registers more than 35 um from their leaf driver get a buffer beside the leaf, at their
  centre (4, among them the clk_cfg reset synchronizer).
- A BUFx16f at the clk_core pin drives the wire to the root buffer.
- Every clock buffer that drives no register (81, with the port buffer) is swapped to SLVT.
  The leaf buffers stay in LVT, because the SLVT share after the stage is 24.59% against a
  limit of 25% (``scripts/vt_share.tcl`` on the trial database; the reference had 24.42%).

The clk_cfg chain then needs 9 buffers instead of 12, and the stage's own mean arrivals
match (clk_core 292.0 ps, clk_cfg 289.1 ps with OCV).

Trials
======

Each trial ran the stage on a copy of ``3_stitch.odb`` and ``scan_chains.txt``:
``FLOW_BUILD=/var/cache/cotopaxi_jm/ctstrial/N FLOW_HOME=/opt/orfs/flow FLOW_VT='LVT RVT
SLVT' openroad -no_splash -exit -threads 2 ctstrial/N/cts.tcl``, with the script copied
into the trial folder. Trial 5 is ``flow/cts.tcl`` as changed, apart from two comments.
The trials sourced the current ``flow/common.tcl`` and ``flow/backend.tcl``, whose changes
since the reference build touch only corner selection and reports.
Figures on each ``ctstrial/N/4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core max, mean (M5)
     - clk_cfg max, pin slew (M5)
     - Setup WNS SS (stage report)
   * - reference
     - none
     - 396.1, 344.6
     - 374.2, 76.6
     - 8.4
   * - 1
     - SRAM buffers at the pin, port buffer, leaf buffers moved
     - 368.7, 334.7
     - 379.7, 66.9
     - 1.7
   * - 3
     - 1, with clusters of 30 within 60 um
     - 363.9, 325.6
     - 379.7, 66.9
     - 16.3
   * - 4
     - 1, with the trunk in SLVT
     - 336.6, 299.6
     - 333.9, 66.7
     - 41.3
   * - 5
     - 4, with far registers buffered
     - 336.6, 299.8
     - 321.1, 30.1
     - 42.4
   * - 6
     - 5, with clusters of 30 within 60 um
     - 328.5, 293.7
     - 321.1, 30.1
     - 5.9

Trial 2, the first trial without the port buffer, was stopped before it ran, to keep two
runs at a time. Larger clusters bought 6 to 9 ps but raised the lane leaves' slew to 48 ps,
and the stage's setup result varied from 2 to 42 ps between trials of nearly equal trees, so
we kept the tree builder's own clustering.

Before and after
================

The reference against trial 5, in ps. The placement figures are on ``4_cts.odb`` with the M5
estimate, the global-route figures after ``global_route`` and ``estimate_parasitics
-global_routing`` on the same database (trace script, ``CHECK_MODE=global``), and the
reference's extracted figures on ``6_final.odb`` with ``6_final.spef``. On the reference,
extraction came out 26 ps (mean) to 32 ps (max) under the M5 estimate and 39 ps (mean) under
the global route, and clk_cfg 12 to 19 ps under both. Those gaps give the last column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, reference
     - Placement, trial 5
     - Global route, reference
     - Global route, trial 5
     - Extracted, reference
     - Expected extracted, trial 5
   * - clk_core max
     - 396.1
     - 336.6
     - 422.4
     - 352.9
     - 363.6
     - 305 to 315
   * - clk_core mean
     - 344.6
     - 299.8
     - 357.7
     - 313.7
     - 318.4
     - 275
   * - clk_core skew
     - 78.7
     - 59.3
     - 94.3
     - 62.4
     - 71.6
     - under 65
   * - clk_cfg max
     - 374.2
     - 321.1
     - 376.5
     - 324.5
     - 361.7
     - 310
   * - clk_cfg skew
     - 26.4
     - 33.0
     - 19.7
     - 27.6
     - 23.6
     - about 30
   * - rclk0 to rclk3 max
     - 163.7
     - 154.4
     - 171.4
     - 158.9
     - 152.1
     - 142
   * - worst clk_cfg pin slew
     - 76.6
     - 30.1
     - 60.5
     - 30.5
     - 74.9
     - about 35
   * - worst register clock pin slew
     - 109.9
     - 39.7
     - 150.5
     - 52.4
     - 104.6
     - about 50

The worst slews of the reference are at SRAM pins, those of trial 5 at lane leaves, which
the fix did not change. Trial 6 with larger clusters read 341.7 ps at global route, but its
lane leaves rose to 62 ps of slew there.

What was not checked
====================

No trial was routed in detail or extracted, so the extracted figures above are expectations
from the reference's gaps, not measurements. Sign-off's clock slew at TT was not run on a
trial: the TT figure is expected a little under the SS one, as on the reference (70.6 at TT
against 74.9 at SS), and neither was its spread of port registers around the mean. The
route stage's repairs, the hold buffers after routing and the SLVT share at the end of the
flow were not rerun.
