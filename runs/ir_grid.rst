==========================================
Static IR drop on the first layout's grid
==========================================

The first full sign-off run (runs/signoff_first.rst) failed its IR check on both rails, worst
at the east common-mode histogram macro:

.. code-block:: text

   FAIL  ir  drop/VDD: 4.4066 % (at most 3), 30.8 mV at u_hist4/u_ram1/u_macro (259.87, 106.944)
             drop/VSS: 5.3461 % (at most 3), 37.4 mV at u_hist4/u_ram1/u_macro (259.87, 106.56)

We traced that drop to its cause and replaced the grid in ``flow/pdn.tcl``. The new grid
was judged on the first layout's placement, not on a new layout.

Trace
=====

The check writes the current of every grid segment (``ir/NET.current.csv``), but node
voltages only at the pins. We rebuilt the node voltages from the currents and the grid's
resistors, as OpenROAD's ``write_pg_spice`` gives them for the database with the check's
layer resistances (M7 to M9 0.401 ohm/sq, V6 and V7 8.2 ohm a cut, V8 6.3). The drop at a
node is the least sum of I x R over the paths from the M9 pins. This reproduced the check's
worst drops (30.85 and 37.42 mV). From the worst M4 node, the path follows back the segment
that carries the most current.

.. list-table:: Drop on the worst path, first layout (mV)
   :header-rows: 1

   * - Rail
     - V8
     - M8
     - V7
     - M7
     - V6
     - M6
     - V5
     - M5
     - V4
     - M4
     - Total
   * - VDD
     - 0.14
     - 9.54
     - 1.03
     - 3.87
     - 2.53
     - 3.57
     - 1.30
     - 2.21
     - 1.69
     - 4.98
     - 30.85
   * - VSS
     - 0.14
     - 3.44
     - 0.37
     - 20.73
     - 0.84
     - 5.34
     - 0.63
     - 3.25
     - 0.65
     - 2.03
     - 37.42

On VSS, 19.4 mV lies on a single segment, M7 at x = 249.49 um from y = 90.26 to 93.39 um
(39.3 ohm, 0.49 mA). The VSS M8 straps (centres at 3.08 + 21.6 k um) fall between the
VSS M6 straps (1.59 + 5.4 k um), so current leaves the V7 array at 89.9 um and runs 3.1 um
down a 0.032 um M7 track (12.5 ohm/um) to the next V6 array. The VDD M8 straps end 0.15 um
short of their M6 straps, so the VDD path has only 0.39 um of M7 (3.9 mV).

- The M7 straps are one track wide, and they carry current between the M8 straps because
  M8 does not lie over M6. This is confirmed, and it is the main cause on VSS (20.7 of
  37.4 mV). Their spacing of 21.6 um matters less, because the M6 and M5 mesh carries most
  of the current between M8 straps.
- No VDD M9 strap covers the east edge. This is confirmed for VDD. The last VDD strap
  spans 244.16 to 245.76 um, 18.3 um short of the core edge, and the VDD path runs 10 um
  east on M8 (9.5 mV). VSS has a strap at 262.56 um, and its M8 takes 3.4 mV.
- The M5 straps per SRAM set a smaller part. Each fakeregfile_128x64 (8.36 um wide) was
  crossed by one or two M5 straps a net, at 0.02 to 3.9 um from the middle of its M4
  stripes, where the check feeds each stripe. On the worst path M4 and V4 take 6.7 mV on
  VDD (strap 3.42 um from the middle) and 2.7 mV on VSS (1.79 um). In each lower pair,
  the macro with one strap a net dropped 2 to 5 mV more than its neighbour with two. This
  does not explain why VSS is worse.
- The load decides which macros are worst. All ten fakeregfiles (8.3 mW each) dropped 22
  to 37 mV, and all ten fakerams (1.6 to 3.0 mW) 4 to 15 mV.

VSS is worse than VDD because its M8 straps sit between its M6 straps and VDD's nearly on
them. The 17 mV that this costs in M7 outweighs the missing east VDD strap (6 mV more M8
on VDD).

Fix
===

The new grid follows from the trace (doc/spec.rst, Power grid).

- M6 keeps its width (0.288 um) and pitch (5.4 um), but VDD now lies half a pitch from
  VSS. M8 (1.6 um, 5.4 um a net, 1.1 um gaps) is centred on the M6 strap of its own net,
  so each V7 array stands on a V6 array and no current runs along M7.
- M9 (1.6 um) comes every 10.8 um a net, VDD 5.4 um from VSS. Both nets are within 7.1 um
  of both core edges.
- Every SRAM has its own grid with M5 (0.12 um) every 2.16 um a net and M7 (one track)
  every 2.304 um a net, joined to the core's M6 and M8. A grid per macro puts its M7 on
  free tracks counted from the macro's west edge.
- M5 and core M7 are unchanged, and M1, M2 and the cut pitches too (V6 and V7 0.078, V8
  0.114). M5, M6 and M7 cover the same share of the cell area as before (4.4, 10.8 and
  1.1 %). Over the macros and their halos M5 rises from 4.5 to 7.9 % and M7 from 1.2 to
  2.0 %. M8 covers 59 % and M9 30 %.

Every M7 supply strap keeps 32 nm from the reserved tracks, which remain whole (1,387
obstructions). pdngen reports 24 PDN-0110 warnings where an SRAM's M7 ends 2 nm inside a
core M6 strap, and no longer the first layout's 55 missing M4 to M5 vias.

Runs
====

Each grid was judged on a tree of our own under ``/var/cache/cotopaxi_jm/irtrial`` (the
old grid in ``base``, the two candidates in ``cand/c1`` and ``cand/c2``, and the chosen
``flow/pdn.tcl`` in ``irtrial`` itself). Each tree's ``flow/6_final.odb`` is the first
layout's ``build2/flow/6_final.odb`` with the supply wiring and pins of VDD and VSS removed
and rebuilt by that grid. A scratch
OpenROAD script outside the repository lifts the M7 reservation's obstructions, sources
the grid and puts them back, as ``flow/floorplan.tcl`` orders the two. ``1_2_yosys.v`` and
``6_final.gds`` are links to the first layout's. The old grid, rebuilt this way, came out
identical to the first layout's, shape for shape.

.. code-block:: text

   signoff run signoff/cotopaxi_jm.toml -D tree=/var/cache/cotopaxi_jm/irtrial --only power,ir -j 4 \
     --out /var/cache/cotopaxi_jm/irtrial/signoff_4
   PASS  power  8 of 8 items passed
   FAIL  ir     2 of 3 items passed
           drop/VDD: 1.3579 % (at most 3), 9.5 mV at clkbuf_1_1__f_u_hist4/engine_clk (230.04, 92.07)
           drop/VSS: 1.2854 % (at most 3), 9 mV at clkbuf_1_1__f_u_hist4/engine_clk (230.04, 91.8)
           fail pending/drop/*: nothing fails under the pending row cotopaxi_jm:ir:drop/*: remove the row
           note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9

.. list-table:: IR drop per rail, 131.4 mW at TT on test=workload
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst at
   * - First layout (full sign-off run, and rebuilt in signoff_0)
     - 4.41 %, 30.8 mV
     - 5.35 %, 37.4 mV
     - u_hist4/u_ram1
   * - New, SRAM grids at 1.08 and 1.152 um (signoff_1, signoff_2)
     - 1.34 %, 9.4 mV
     - 1.25 %, 8.8 mV
     - clkbuf_1_1__f_u_hist4/engine_clk (230.0, 92.1)
   * - New, SRAM grids at 2.16 and 2.304 um, chosen (signoff_3, signoff_4)
     - 1.36 %, 9.5 mV
     - 1.29 %, 9.0 mV
     - clkbuf_1_1__f_u_hist4/engine_clk (230.0, 92.1)

The "after" figures are on the first layout's placement with only the grid replaced, not
on a new layout. Halving the SRAM grids raised the worst SRAM from 3.8 to 6.2 mV (VDD) and
from 3.2 to 5.4 mV (VSS) and left the worst point where it was, so we kept the lighter
grid. runs/ir_map_vdd.png and runs/ir_map_vss.png map the drop of signoff_4 from its
voltage files, north up, on a scale from 0 (blue) to 10 mV (red). Each SRAM is drawn in
the drop of its worst pin.

.. list-table:: Drop on the worst path, chosen grid (signoff_4, mV)
   :header-rows: 1

   * - Rail
     - V8 to M5
     - V4 to V2
     - M2
     - V1
     - Total
   * - VDD
     - 1.49
     - 1.38
     - 6.55
     - 0.08
     - 9.50
   * - VSS
     - 1.52
     - 1.32
     - 6.08
     - 0.08
     - 9.00

The worst point is now in the standard cells, in the 10 um channel between the store macro
``u_fft/g_store[3]`` and ``u_hist4/u_ram0``. One of the two core M5 pairs that cross it
falls in the store macro's halo and is cut, so the M2 rails run 4.7 um from the worst
point to the other pair at 234.7 um and carry about 70 % of its drop. A new placement that
packs clock buffers into such a channel drops more there.

Floorplan and grid checks
=========================

``flow/floorplan.tcl`` ran with the new grid from the first layout's ``1_synth.odb``:

.. code-block:: text

   FLOW_BUILD=/var/cache/cotopaxi_jm/irtrial/fp FLOW_HOME=$FLOW_HOME FLOW_VT='LVT RVT SLVT' \
     openroad -no_splash -exit -threads 2 flow/floorplan.tcl

It completed with ``check_stage`` clean and ``reserved M7 tracks: 1387``, and its grid has
the same shapes and vias per layer as the trial database. ``check_power_grid`` passes for
VDD and VSS on both databases (PSM-0040, all shapes connected).

Not checked
===========

- No new layout was built, so routing, DRC and timing with the new grid are open. The trial
  database keeps the old signal wires, which now overlap new straps. Spacing of the new
  shapes (M8 gaps of 1.1 um against 1.0, the stacked V6 and V7 arrays, the SRAM grids'
  M7 ends beside core M7) is judged only by the next layout's drc check.
- The pending row ``cotopaxi_jm:ir:drop/*`` still describes the first layout, which keeps
  failing. On the trial tree the check reports it as stale, and it goes once a new layout
  passes.
- The SRAM power rests on typical-only models and on the per-macro figures of the
  specification, as in the first run.

Deck check of the chosen grid, and the grid that went into the layout
======================================================================

The chosen grid was streamed to GDS from its floorplan database (cells, macros and grid, no
signal wires) and sign-off's drc check run on it alone (``--only drc``). The deck found two
rules that stock blocks do not break:

.. code-block:: text

   fail rule/M8.L.1: 3 of 'Minimum feature length of M8 : 40nm' at (262.82, 91.49) ...
   fail rule/V7.M7.EN.1: 120 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
     at (61.39, 129.27), (68.05, 131.97), (65.81, 129.27) and 117 more

Both come from pdngen's trimming, which cuts each strap back to its last via. A trimmed
M7 strap then ends at the edge of an M8 strap, and the last cut of the V7 array has only
4 nm of M7 beyond it; with M8 straps now every 5.4 um a net, such ends are common. The M8
stub is a via's enclosure left past the end of a trimmed M8 strap. Three changes went into
``flow/pdn.tcl``:

- ``pdngen -skip_trim``, so every strap runs the full length of its grid.
- No M7 in the SRAM grids. Their M7 straps ended at the macro halo, inside M8 straps. The
  core's M7 straps now cross the macros.
- M6 and M8 offset 0.9 um in place of 0.513 um, so the lowest M8 strap lies 0.1 um inside
  the core and the M7 straps run past it.

With these, the same floorplan check found none of either rule (``drcgrid2``, ``--only
drc``: only its cell comparison failed, which a floorplan database without the netlist's
placement cannot pass). The same grid rebuilt on the first layout gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Chosen (signoff_4)
     - 1.36 %, 9.5 mV
     - 1.29 %, 9.0 mV
   * - Untrimmed, no SRAM M7, offset 0.9 um (irtrial2, ``--only power,ir``)
     - 1.42 %, 9.9 mV
     - 1.35 %, 9.5 mV

That second grid is the one in the layout.
