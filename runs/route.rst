=====================================
Global route and first detailed route
=====================================

``flow/route.tcl`` read ``4_cts.odb`` (runs/cts.rst), routed globally on M2 to M7 with
adjustments of 0.45 on M2, 0.30 on M3 and 0.15 above, repaired setup and hold on the
global-route parasitics, and started detailed routing on 8 threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              478933        185526           38.74%             0 /  0 /  0
   M3              831904        270958           32.57%             0 /  0 /  0
   M4              777319        189859           24.42%             0 /  0 /  0
   M5              865052         53379            6.17%             0 /  0 /  0
   M6              652786        111128           17.02%             0 /  0 /  0
   M7              494108           612            0.12%             0 /  0 /  0
   Total          4100102        811462           19.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 601621 um

Global routing has no overflow, and M7 carries almost nothing, as the track reservation
intends. Before repair, clk_core missed setup by 57.2 ps (28 endpoints) and fast hold by
26.6 ps (74 endpoints); repair added 500 hold and 27 slew buffers (58% utilization):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - clk_core
     - +0.6
     - +270.6
     - +20.2
     - +6.5
   * - clk_cfg
     - +375.3
     - +584.1
     - +33.9
     - +10.2
   * - rclk0 to rclk3
     - +411 or more
     - +575 or more
     - +31 or more
     - +10.1 or more

Detailed routing took 30.5 minutes (3 h 51 min of processor time, 26.2 GB) for its first
iteration and ended it with 20,906 violations, most on M2: end-of-line keep-out 6,867,
recheck 4,447, shorts 1,339, end-of-line spacing 1,033, and 313 spacing markers on M1.
The second iteration stood at 15,831 violations halfway through when the run stopped:
it was started from a working shell that ended, and the router was ended with it, so
no routed database was written. A second start from ``4_cts.odb`` was stopped during
global routing to leave the machine to CI. Detailed routing on the full design needs
about 30 minutes for its first iteration on 8 threads, so a complete route is planned as a
run of its own, with more threads.

Nothing after detailed routing has run: fill, the final database, the GDS, extraction,
the views and the full sign-off.
