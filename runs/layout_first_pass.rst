=====================================
First full layout pass of frozen RTL
=====================================

The frozen RTL (commit a975d31) was taken from synthesis to GDS with ``make eco gds views``
and the flow's fixed thread counts (2 up to the clock tree, 12 for routing and the ECOs).
This record covers the stages after placement. The sign-off results are in
runs/signoff_first.rst.

Scan stitching
==============

The 21 scan port pairs give 21 chains, none of them mixing clocks
(``build/flow/stitch.log``):

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flops per chain
   * - clk_core
     - 12
     - 601
   * - rclk0 to rclk3
     - 2 each
     - 423 and 424
   * - clk_cfg
     - 1
     - 89

Every chain is at most 640 flops, so the pending row of the earlier pass is closed.

Clock trees
===========

Each of the 30 SRAM clock pins now has a BUFx12f of its own, placed at its leaf buffer and
fed from the net above it. Hung straight on a leaf, the 25 fF pin slowed that leaf and the
FFT window tables reached 450 ps. A first version fed the new buffer from the leaf itself,
which put the tables 20 ps after the latest register and the clk_core skew at 81.6 ps
(over the 80 ps target). Feeding it from the net above the leaf gave, on placement
estimates without OCV (``scripts/clock_report.tcl`` on ``4_cts.odb``):

.. code-block:: text

   clock     corner registers    min ps   mean ps    max ps   skew ps  lane input ps
   clk_core  SS          7265     200.2     217.3     260.0      59.7              -
   clk_core  FF          7265     110.8     121.7     145.4      34.6              -

The 7,265 clk_core sinks include the 30 SRAM clock pins. After repair the stage had no
failing endpoint: clk_core setup +8.4 ps at SS and hold +5.9 ps at FF.

Routing
=======

Global routing had no overflow (603,839 um). Its repair left clk_core at -2.5 ps (one
endpoint, global-route parasitics) and added 255 hold buffers. Detailed routing on 12
threads reached no violation in five iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 20,855
     - 2,872
     - 1,792
     - 25
     - 0

It took 35 min 17 s (6 h 5 min of processor time) with a peak of 28.7 GB, for 473,946 um
of wire and 772,732 vias. No wire is on M1, and M7 holds 430 um.

Extracted, the routed database missed clk_core setup by 37.9 ps at SS on one endpoint
and fast hold by 2.8 ps on one, and had 40 pins over the 320 ps slew limit. The worst
path runs from the lane 0 capture macro to the control block's read-data register, where
one AO22x1 drives 20 fF of wire across the die:

.. code-block:: text

   360.1 ^ u_capture0.u_ram/u_macro/clk (fakeram_256x64)
   599.9 ^ u_capture0.u_ram/u_macro/rd_out[11] (fakeram_256x64)
   903.3 ^ u_csr/_4159_/Y (AO22x1_ASAP7_75t_R)        slew 315.2, 155.4 ps
  1174.9 ^ u_csr/resp_rdata[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -37.9   slack (VIOLATED)

ECO on the routed database
==========================

``flow/eco.tcl`` reads the routed database with its extracted parasitics, repairs what
still fails, legalizes only the new and resized cells, removes the wires of every net that
touches them and lets the router complete those nets. It runs twice: with the ``func``
constraints (slew, setup and hold) and then with the ``shift`` constraints (hold only).

The functional ECO found 29 slew misses, one setup and eight hold endpoints. It inserted 51
buffers, resized five cells and added nine hold buffers, so 65 cells changed and 110 nets
were rerouted. Its detailed route then ran the whole die again (796 violations after the
first pass, 173 after the second, about five minutes a pass) and stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_deskew/s3_code_step\[0\]\[3\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 121 DRT-1231

That flop was not touched by the ECO, and we did not find which change took its access
point. Removing the wires of the nets named in such errors and routing again is the usual
cure, and ``flow/eco.tcl`` does not do it yet. The shift ECO was tried on
the earlier database of RTL 849869c up to its detailed route: with the hold-buffer cells
allowed it inserted 491 buffers and brought shift hold from -130.2 ps to +5.0 ps in the
flow's own two-corner timing. With plain buffers only it stopped at 62 buffers with
``RSZ-0064 Unable to repair all hold checks``.

Neither ECO reached a routed database before the time set for this pass ran out, so the
final database was written from the routed database as it stood (``5_route.odb`` copied to
``5_eco_shift.odb``, then ``flow/final.tcl``). The ECO stages now pass the database through
unless ``ECO_REPAIR=1`` is given, so ``make signoff`` rebuilds this pass; ``make views``
was run that way on the same build, from the routed database to the views. The misses that the ECOs were written for
stand in ``signoff/pending`` with their figures from the sign-off run.

Fill, final database and GDS
============================

``flow/final.tcl`` placed the filler cells, checked that every row is filled end to end,
and wrote the database, DEF and netlist. The GDS was streamed with KLayout from the DEF and
the kit's cell GDS, and ``flow/check_gds.py`` matched its 473,958 instances to the DEF's
components. The SRAM macros have LEF views only, so they stand in the GDS as empty cells
(``GDS_ALLOW_EMPTY``).
