=======================
Cotopaxi-JM integration
=======================

Cotopaxi-JM is a hard block placed once per receiver quad, 128 times on the switch
ASIC. Its core is about 247 x 123 um, long edges north and south, until the first
synthesis fixes the outline. The lane ports face the quad on the south edge and the
control port faces the management side on the north edge. Ports, registers and timing
budgets are in the interface document and the specification.


Clock pins
==========

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 42

   * - Pin
     - Edge
     - Source
     - Notes
   * - clk_core
     - north
     - chip PLL, 1.125 GHz
     - block insertion 350 ps or less
   * - clk_cfg
     - north
     - the same PLL divided by 2, 562.5 MHz
     - rising edges aligned with clk_core at the pins
   * - rclk0 to rclk3
     - south, in the lane's pin group
     - lane n's CDR, 875 MHz
     - asynchronous to the core and to each other
   * - all six, shift mode
     -
     - one 200 MHz tester clock
     - ``scan_mode`` = 1, ``scan_en`` = 1

clk_cfg and clk_core are timed against each other inside the block with no offset
between the two pins. The chip's skew between the two pins must therefore fit in
the slack of those paths, which the hand-off timing reports. Each lane's data pins are
budgeted against its rclk at the pin, so the lane pins and their rclk pin must be
routed together from the quad.


Pins
====

Signal pins are on M5. The south edge carries lane 0 to lane 3 from west to east,
each group with its rclk and its reset. The north edge carries the AXI4-Lite port,
clk_cfg, rst_cfg_n, clk_core, rst_core_n, snap_strobe, alarm and the scan ports, in the
spans between the upper macros. Every port is characterized with a BUFx4_ASAP7_75t_R
driver and a 10 fF load.


Reset sequencing
================

All six resets are active low, asserted asynchronously and released on the block's own
synchronizers.

- At power-up, assert all six resets together with the clocks running. This starts the
  clearing of each lane's elastic buffer.
- Hold each reset low for at least three rising edges of its own clock, with that clock
  running, so the registered reset reaches the whole domain.
- Release in any order. The buffer handshake brings both pointers back equal whatever
  the order.
- rst_cfg_n is the AXI reset. A transfer in progress at its assertion gets no response,
  so the bus master must be reset with it.
- The control port accepts transfers once both rst_core_n and rst_cfg_n are released
  inside the block. No wait is needed in software, because the ready outputs stay low
  until then.
- A lane starts again after its buffer handshake, which needs that lane's rclk to run.
  A lane reset leaves the other lanes and the histograms untouched.
- In functional mode ``scan_mode`` and ``scan_en`` are tied 0.


Routing reservation
===================

The block routes signals on M1 to M7 and keeps every third M7 track free over its whole
area, for the chip's routes from the quads to the management core. M7 is vertical with a
0.064 um pitch and its first track 0.016 um from the block's west edge. The reserved
tracks are those whose index from the west edge is divisible by 3, which is one track
every 0.192 um. The block must be placed with its west edge on the chip's M7 track grid
so the reserved tracks line up with the chip's. The block's M6 to M8 power via stacks
sit only on the other two tracks.


Power
=====

M8 and M9 carry power only. VDD and VSS are block pins on the M9 straps, and the chip
grid connects to them from above. The block's static IR-drop budget is 3 % per rail
(21 mV at 0.7 V) measured from its M9 pins. The drop in the chip grid up to those pins
adds to it and is the chip's share of the limit. The 20 SRAM macros take about 43 mW.


Scan
====

The block has 21 scan chains of at most 640 flops, on ``scan_in[20:0]`` and
``scan_out[20:0]``. Each chain stays in one clock domain, so the tester clock must reach
all six clock pins in shift mode. Shift-mode ports are budgeted at 2.0 ns in and out of
the 5 ns tester period.


Hand-off views
==============

``make views`` builds these views from the final database into ``build/flow/views``. Each
Liberty view is written in an OpenROAD session of its own with one corner loaded, from
constraints without ``set_driving_cell``, so that the fast view keeps the fast
clock-to-output and no driving cell is counted into the arcs. The first build was made
from the layout of runs/layout_first_pass.rst, whose timing misses are listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``cotopaxi_jm.gds``
     - full layout of the block; the SRAM macros are empty cells named after their LEF
   * - ``cotopaxi_jm.lef``
     - abstract with pins, occupied layers and the M9 supply pins
   * - ``cotopaxi_jm_slow.lib``, ``cotopaxi_jm_fast.lib``
     - port timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C); there is no TT view yet
   * - ``cotopaxi_jm.v``
     - Verilog of the routed block with the scan chains, without filler and tap cells
   * - ``cotopaxi_jm_slow.spef``, ``cotopaxi_jm_fast.spef``
     - parasitics of the routed block; the kit has one set of extraction rules, so the two
       are the same
   * - ``cotopaxi_jm_func.sdc``, ``cotopaxi_jm_shift.sdc``
     - the constraints of each mode as the timer read them on the final database

The Gray-bus report is not a view: ``make gray-bus`` writes it to ``build/checks``.
The crossings between rclk and clk_core are inside the block and signed off there. The
Liberty views model only the port timing.
