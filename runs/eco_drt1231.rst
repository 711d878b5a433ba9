=====================================
ECO detailed route and DRT-1231
=====================================

The functional ECO repairs what extraction shows on the routed database (setup, hold,
slew) and reroutes the nets that it touched. On the first layout its detailed route
stopped in the second optimization pass, and the final database was written without it
(runs/layout_first_pass.rst). We ran the ECO stage again on that routed database
(``build2/flow/5_route.odb``, RTL a975d31) outside make, first with the nets of every
cell within 2 um of a changed cell stripped as well, then probed the placement it makes.

Runs
====

.. code-block:: text

   before the func ECO at slow fast: setup -37.9 ps, hold -2.8 ps, 40 slew and 0 capacitance violations
   func ECO: 65 new or resized cells, 4644 nets rerouted
   [INFO DRT-0199]   Number of violations = 5797.
   [INFO DRT-0199]   Number of violations = 492.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_deskew/s3_code_step\[0\]\[3\]$_DFF_P_/D does not have access point

.. list-table::
   :header-rows: 1

   * - Run
     - Nets rerouted
     - Violations after passes 0 and 1
     - Result
   * - Touched nets only (12 threads in the first pass, 6 threads here)
     - 110
     - 796, 173
     - DRT-1231 in pass 2, on the pin above
   * - Touched nets and every net within 2 um of a changed cell (8 threads)
     - 4,644
     - 5,797, 492
     - DRT-1231 in pass 2, on the same pin

Diagnosis
=========

The repair's legalization moves only new and resized cells; every other cell is locked.
A probe of the placement that the ECO makes, before its route, listed every cell within
3 um of ``u_deskew/s3_code_step[0][3]`` (SDFHx1, MX): none of them is new, resized or
moved. So the lost access point does not come from a neighbouring ECO cell, and
removing wires around it did not help. The pin is the same in both runs, so the failure
repeats exactly.

Fix
===

The ECO now strips only the nets of new, resized or moved cells, as before. Should its
route stop with DRT-1231, every signal and clock net loses its wires, the global routes are
made again, and the whole block is routed again, as the routing stage routes it. That path
costs a full detailed route (35 to 40 minutes on 12 threads) and has not been run: the trial
above was stopped in its retry to leave memory for the full layout's detailed route (the
ECO's route held 27 GB).

The global route's setup, slew and hold margins (runs/shift_hold.rst and
``flow/global_route.tcl``) are meant to leave the ECO nothing to repair, so that it passes
the routed database through.
