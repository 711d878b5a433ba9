=======================================
Scan stitching and clock-tree synthesis
=======================================

The placed database of runs/placement.rst was stitched into 18 scan chains
(``flow/scan_stitch.tcl``) and given its clock trees (``flow/cts.tcl``): SRAM clock pins
taken off the tree before ``clock_tree_synthesis`` and hung on the register tree after,
clock wires estimated on M5, then the functional SDC read again with the tree built, and
setup and hold repair with the slow and fast corners loaded (hold margin 10 ps).

Slack after the tree, placement parasitics, propagated clocks, 5% OCV
(``build/flow/reports/cts_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - clk_core
     - +6.2
     - +284.2
     - +14.6
     - +0.8
   * - clk_cfg
     - +396.8
     - +599.3
     - +33.5
     - +10.4
   * - rclk0 to rclk3
     - +437.2 to +492.9
     - +571.3 to +575.5
     - +30.0 to +32.6
     - +9.1 to +10.6
   * - crossings (500 ps)
     - +172.5
     - +338.8
     -
     -

No endpoint fails. The clk_core misses of placement (the core reset's fan-out) were
repaired by buffering.

The project's own scripts were run on a copy of ``4_cts.odb``, with placement estimates:

.. code-block:: text

   clock     corner registers    min ps   mean ps    max ps   skew ps  lane input ps
   clk_core  SS          7235     200.1     218.0     261.6      61.5              -
   clk_cfg   SS            92     275.9     276.8     277.4       1.4              -
   rclk0     SS           850     110.7     111.5     111.9       1.2          111.9
   clk_core  FF          7235     110.6     122.0     147.0      36.4              -
   clock_report: PASS

- SLVT share 23.05% of logic cells (``make vt-share``), under 25%.
- Gray-bus report: pointer bits 89 to 105 ps, buffer read data up to 302.3 ps, largest
  spread 82.9 ps, all under 600 ps and 250 ps. This is on placement estimates, and
  the specification asks for extracted parasitics, so it is not the sign-off figure.
- Scan shift simulation: 18 chains, 10,689 flops, a pattern and its complement shifted
  through every chain (``make scan-shift``), pass.
- The bench passes on the stitched netlist from three random starts and from all ones
  (``signoff --only gatesim``).

The sign-off command's layout-independent checks were run on ``4_cts.odb``
(``signoff run signoff/cotopaxi_jm.toml -D stage=4_cts --only
size,structure,crossings,placement,macros,grid,equiv``): all seven pass. The stitched
netlist is proved equal to the synthesized one (equiv, 78 s), the crossings have the
structure of their listed schemes, and the scan ports no longer stand unread or constant.

Two things stay open. The clock-tree stage's own report measures insertion with the
SRAM clock pins and with OCV: clk_core reaches 450 ps at the window table's clock pin,
over the 350 ps target, and its skew including the macros is 168 ps. And clk_core's nine
scan chains hold 801 or 802 flops each, over the 640 of the specification, because the
RTL has 18 scan port pairs (signoff/pending).
