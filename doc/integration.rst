=======================
Cotopaxi-JM integration
=======================

Cotopaxi-JM is a hard block placed once per receiver quad, 128 times on the switch ASIC.
The lane ports face the quad on the south edge and the control port faces the management
side on the north edge. Ports, registers and the port timing budgets are in the interface
document and the specification.

The figures below come from the signed-off layout of release 1.3 (RTL 6efc015), built by
``make signoff`` on a clean clone of commit 71b4e7f (runs/release13_layout.rst), with the
views and read-back of that run; runs/views_read_back.rst
describes the read-back. Each one stands once in the table of
`Figures to update`_, with the run that made it, and the text refers to that table.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Outline
     - Width
     - Height
     - Note
   * - Die (LEF ``SIZE``)
     - 266.22 um
     - 133.11 um
     - origin at the south-west corner
   * - Core
     - 261.90 um
     - 130.95 um
     - 2.16 um in from west and east, 1.08 um from south and north

The chip routes over the block on its reserved M7 tracks only. The block's M7 tracks lie
at x = 0.016 + 0.064 n um from its west edge, and the tracks with n divisible by 3
(x = 0.016 + 0.192 k um, k = 0 to 1,386, the last at 266.128 um) are kept free over the
whole height. The block must therefore be placed with its west edge at a chip coordinate
x0 such that x0 + 0.016 um lies on the chip's M7 track grid and on the chip's own set of
every third track. R0 keeps the tracks on that grid, and so does MX, which swaps the north
and south pin edges. MY and R180 move them off it, because the width is not a whole number
of 0.064 um pitches.

The abstract gives the chip router exactly the space that the block leaves free:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Over the block
   * - M1 to M4, M6
     - obstructed
   * - M5
     - obstructed except each signal pin and one M5 spacing around it
   * - M7
     - obstructed except a 0.096 um channel on each reserved track, which is one 0.032 um
       wire with a 0.032 um spacing on each side
   * - M8
     - obstructed; the block's M8 straps are its own
   * - M9
     - obstructed except the VDD and VSS pins and one M9 spacing around them

``flow/views_lef.py`` stops the build if any M7 shape of the final database lies in a
reserved channel, and the read-back of ``make views`` checks the LEF's openings layer by
layer.


Pins
====

All 792 signal pins are on M5, 168 on the north edge and 624 on the south edge. The south
edge carries lane 0 to lane 3 from west to east, each group with its rclk and its reset.
The north edge carries the AXI4-Lite port, clk_cfg, rst_cfg_n, clk_core, rst_core_n,
snap_strobe, alarm and the scan ports, in the spans between the upper macros. The pin
placer interleaves the bits of a bus, so the table at the end of these notes (`Pin
table`_) gives each port's span and every pin's position, taken from the LEF by
``scripts/lef_pins.py``.

The port budgets assume a BUFx4_ASAP7_75t_R driver and a 10 fF load at every port.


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
     - insertion 350 ps or less (see `Figures to update`_)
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

clk_core and clk_cfg are timed against each other inside the block with no offset
between the two pins. Skew that the chip adds between the two pins comes straight off
the slack of the paths between the two clocks, so it must fit the worst of those slacks
(setup and hold, both directions, every corner) that the hand-off read-back reports. On
the signed-off layout that is the hold slack at FF: clk_cfg may arrive at most 36.8 ps
after clk_core and at most 35.4 ps before it (`Figures to update`_).

Each lane's data pins are budgeted against its rclk at the pin (570 ps late and 300 ps
early against the 1,140 ps period), so the lane pins and their rclk pin must be routed
together from the quad with matched delay. The AXI, strobe and alarm budgets count from
the mean clock arrival at the block's registers. The hand-off SDC names the register that
the sign-off picks for that mean at all three corners, within 0.1 ps of the mean for
clk_core and 0.8 ps for clk_cfg on the signed-off layout.

The Liberty views carry each clock's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs from an ideal edge at the pin. The sign-off's own figures are
higher by the delay of the BUFx4 driver that its constraints put on every port (about 57 ps
for clk_core at SS on the first layout), which the chip replaces by its own clock driver.


Reset sequencing
================

All six resets are active low, asserted asynchronously and released on the block's own
two-flop synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Clock
     - Scope
   * - rst_core_n
     - clk_core
     - every register and status, each lane's core side, alarms and strobe
   * - rst_cfg_n
     - clk_cfg
     - the AXI4-Lite slave
   * - rst_lane0_n to rst_lane3_n
     - rclk0 to rclk3
     - lane n's front end and its side of the elastic buffer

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

The resets reach their synchronizers within 500 ps of the pin (set_max_delay), with no
hold requirement.


Scan and shift mode
===================

The block has 21 scan chains of 89 to 601 flops, on ``scan_in[20:0]`` and
``scan_out[20:0]``. The chain list is written beside the stitched database
(``scan_chains.txt``). Each chain stays in one clock domain, so in shift mode one tester
clock must reach all six clock pins, with ``scan_mode`` = 1 (the reset synchronizers are
bypassed), ``scan_en`` = 1 and every reset pin held at 1. The shift-mode ports are
budgeted at 2.0 ns in and out of the 5 ns tester period, counted from the tester clock's
mean arrival over all six trees (``cotopaxi_jm_shift.sdc``).

ASAP7's scan flop has only an inverted output, so each flop captures the inverse of the
one before it and ``scan_out`` is the last flop's inverted output. The chain list gives the
shift order that a pattern generator needs.

Note that OpenSTA disables the clock gates' CLK to GCLK arcs while case analysis holds
their test enable at 1, although the gates are then open. Read in OpenSTA, the shift SDC
therefore leaves the registers and SRAM macros behind the clock gates unclocked (10,123
endpoints), and its shift slacks cover only the rest. The sign-off's shift timing clocks
them, and so do the flow's shift repairs, which read a copy of the SDC with scan_en left
free. The hand-off SDC takes its tester reference register from that tree.


Power
=====

M8 and M9 carry power only. VDD and VSS are block pins on the M9 straps, 1.6 um wide and
running the height of the core (y 1.071 to 132.039 um). VSS straps start at x = 2.36 um
and VDD straps at x = 7.76 um, each set at a 10.8 um pitch, 25 VSS and 24 VDD straps, so
that a strap of each net lies within 7.1 um of both core edges. The chip grid connects to
them from above.

The block's static IR-drop budget is 3 % per rail (21 mV at 0.7 V), measured from its M9
pins, and the drop in the chip grid up to those pins adds to it. The chip's share is
therefore 3 % less the block's own drop (see `Figures to update`_).

The measured power and its split are in `Figures to update`_. The SRAM figure rests on the
macros' Liberty views at the workload's activity plus the specification's per-macro
figures, which is why it is far above the plan's 43 mW, and it is an estimate.


What rests on estimates
=======================

- The SRAM macros (fakeram_256x64, fakeram7_256x32, fakeregfile_128x64) have typical-only
  Liberty views. Every corner times them from those views with a 10 % derate, so the SS
  and FF Liberty views of the block are marked ``ESTIMATE`` in their library comment. No
  port arc passes through an SRAM (the views name any that does), but the
  macros' pin capacitance loads the block's clock trees in every view.
- The SRAM macros have LEF views only. The GDS holds each of them as an empty cell named
  after its LEF master, so a chip DRC or LVS run sees no SRAM layout inside the block.
- The kit has one set of extraction rules, so one SPEF serves every corner.
- The macro power is an estimate (see `Power`_).


Hand-off views
==============

``make views`` writes these files from the final database into ``build/flow/views``
(``make signoff`` builds them too). Each Liberty view is written in an OpenROAD session
with one corner loaded, from the func constraints without ``set_driving_cell``, so that
the fast view keeps the fast clock-to-output and no driving cell is counted into the
arcs. ``make handoff-docs`` copies the Gray-bus report and the pin table from a build's
views into ``doc/``, and ``make check-views-selftest`` runs each read-back check once on a bad
copy of its view.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``cotopaxi_jm.gds``
     - full layout of the block; the SRAM macros are empty cells named after their LEF
   * - ``cotopaxi_jm.lef``
     - abstract with size, pins, the M9 supply pins and the obstructions above
   * - ``cotopaxi_jm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - port budgets as timing arcs and each clock's insertion at SS (0.63 V, 100 C),
       TT (0.70 V, 25 C) and FF (0.77 V, 0 C); VDD and VSS as pg_pin groups
   * - ``cotopaxi_jm.v``
     - Verilog of the routed block with the scan chains, without filler and tap cells
   * - ``cotopaxi_jm.spef``
     - parasitics of the routed block, for every corner
   * - ``cotopaxi_jm_func.sdc``, ``cotopaxi_jm_shift.sdc``
     - each mode's constraints, standing alone: the mean-arrival reference is resolved to
       a register clock pin of the signed-off tree, and every clock is propagated
   * - ``gray_bus_report.rst``
     - the Gray-bus report (``doc/gray_bus_report.rst``)
   * - ``read_back.txt``
     - what each view's read-back found

Each view is read back once: the LEF into OpenROAD with the Liberty view, linked to a
wrapper that wires every netlist port through by name; each Liberty view into OpenSTA
against the same wrapper; each SDC into OpenSTA with the netlist, the SPEF and the cell
views of all three corners. A view that fails to read, or a warning that
``scripts/read_back_record.py`` does not explain, fails the build.

The crossings between rclk and clk_core are inside the block and signed off there. The
Liberty views model only the port timing.


Figures to update
=================

Each figure is from the signed-off layout of release 1.3 (``make signoff`` on a clean clone
of commit 71b4e7f, runs/release13_layout.rst).

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - Figure
     - Signed-off layout
     - Run
   * - Setup slack, func, SS
     - +29.6 ps (u_capture0 SRAM read data to u_csr/resp_rdata[26])
     - full ``signoff run`` of ``make signoff`` (runs/release13_layout.rst)
   * - Hold slack, func, FF
     - +6.3 ps
     - SDC read-back of ``make views`` (runs/release13_layout.rst)
   * - Hold slack, shift, SS / TT / FF
     - +26.4 / +14.3 / +6.3 ps
     - full ``signoff run`` of ``make signoff``
   * - Hold slack between clk_core and clk_cfg, worst of three corners
     - 34.5 ps (clk_core to clk_cfg, FF), 51.9 ps (clk_cfg to clk_core, FF)
     - SDC read-back of ``make views`` (runs/release13_layout.rst)
   * - Setup slack between clk_core and clk_cfg, worst of three corners
     - 193.1 ps (clk_cfg to clk_core, SS), 380.5 ps (clk_core to clk_cfg, SS)
     - same
   * - Insertion at SS, clk_core / clk_cfg (latest register)
     - 323.4 / 300.4 ps (limit 350)
     - ``make clock-report`` on the extracted final database
   * - Mean register arrival at SS / TT / FF, clk_core
     - 276.8 / 215.7 / 183.8 ps
     - ``flow/views_sdc.tcl``, ``make views``
   * - Mean register arrival at SS / TT / FF, clk_cfg
     - 279.4 / 206.0 / 165.5 ps
     - same
   * - Insertion in the Liberty views, every clock and corner
     - the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each view
     - ``flow/views.tcl``, ``make views``
   * - Mean register arrival at SS / TT / FF, scan_clk (shift)
     - 230.8 / 178.2 / 150.8 ps
     - ``flow/views_sdc.tcl``, ``make views``
   * - Static IR drop, VDD
     - 1.26 % (8.85 mV)
     - full ``signoff run`` of ``make signoff``
   * - Static IR drop, VSS
     - 1.29 % (9.03 mV)
     - same
   * - Chip's share of the 3 % budget
     - 1.74 % on VDD, 1.71 % on VSS
     - from the two rows above
   * - Power at TT, workload
     - 132.0 mW
     - full ``signoff run``
   * - of which SRAM macros
     - 105.9 mW
     - same
   * - of which sequential cells
     - 11.4 mW
     - same
   * - of which clock trees
     - 9.5 mW
     - same
   * - of which combinational cells
     - 5.2 mW
     - same
   * - Gray pointer bits, worst at SS; widest spread
     - 118.9 ps; 25.6 ps
     - ``make views`` (doc/gray_bus_report.rst)
   * - Buffer read data, worst at SS
     - 301.6 ps (bound 500)
     - same


Pin table
=========

.. Pin table generated by scripts/lef_pins.py from the block's LEF (make handoff-docs).

The LEF has 792 signal pins on the 266.220 x 133.110 um outline. Positions are pin
centres in um from the block's south-west corner. Each port's pins span the range below, in the
order that the pin placer chose.

.. list-table::
   :header-rows: 1
   :widths: 12 26 9 8 13 13 19

   * - Edge
     - Port
     - Dir
     - Layer
     - From (um)
     - To (um)
     - Bit order
   * - north
     - s_axi_wdata[31:0]
     - input
     - M5
     - 32.556
     - 154.860
     - interleaved
   * - north
     - rst_core_n
     - input
     - M5
     - 129.708
     - 129.708
     -
   * - north
     - rst_cfg_n
     - input
     - M5
     - 130.380
     - 130.380
     -
   * - north
     - clk_cfg
     - input
     - M5
     - 145.548
     - 145.548
     -
   * - north
     - s_axi_awready
     - output
     - M5
     - 145.644
     - 145.644
     -
   * - north
     - s_axi_araddr[15:0]
     - input
     - M5
     - 145.740
     - 264.108
     - interleaved
   * - north
     - s_axi_bready
     - input
     - M5
     - 145.932
     - 145.932
     -
   * - north
     - s_axi_bresp[1:0]
     - output
     - M5
     - 146.028
     - 204.588
     - bit 0 east
   * - north
     - s_axi_wstrb[3:0]
     - input
     - M5
     - 146.124
     - 146.508
     - bit 0 east
   * - north
     - s_axi_bvalid
     - output
     - M5
     - 146.220
     - 146.220
     -
   * - north
     - s_axi_wvalid
     - input
     - M5
     - 146.796
     - 146.796
     -
   * - north
     - s_axi_awvalid
     - input
     - M5
     - 146.892
     - 146.892
     -
   * - north
     - s_axi_arvalid
     - input
     - M5
     - 146.988
     - 146.988
     -
   * - north
     - s_axi_wready
     - output
     - M5
     - 147.084
     - 147.084
     -
   * - north
     - s_axi_rready
     - input
     - M5
     - 147.180
     - 147.180
     -
   * - north
     - s_axi_rvalid
     - output
     - M5
     - 147.660
     - 147.660
     -
   * - north
     - s_axi_awaddr[15:0]
     - input
     - M5
     - 147.756
     - 263.916
     - interleaved
   * - north
     - s_axi_rdata[31:0]
     - output
     - M5
     - 147.948
     - 155.820
     - interleaved
   * - north
     - s_axi_arready
     - output
     - M5
     - 148.044
     - 148.044
     -
   * - north
     - s_axi_rresp[1:0]
     - output
     - M5
     - 148.620
     - 204.780
     - bit 0 east
   * - north
     - alarm[4:0]
     - output
     - M5
     - 162.732
     - 165.804
     - interleaved
   * - north
     - snap_strobe
     - input
     - M5
     - 171.084
     - 171.084
     -
   * - north
     - scan_mode
     - input
     - M5
     - 201.612
     - 201.612
     -
   * - north
     - scan_out[20:0]
     - output
     - M5
     - 203.820
     - 205.932
     - interleaved
   * - north
     - clk_core
     - input
     - M5
     - 209.580
     - 209.580
     -
   * - north
     - scan_in[20:0]
     - input
     - M5
     - 261.708
     - 263.724
     - interleaved
   * - north
     - scan_en
     - input
     - M5
     - 261.996
     - 261.996
     -
   * - south
     - lane0_votes[127:0]
     - input
     - M5
     - 3.180
     - 23.436
     - interleaved
   * - south
     - rclk0
     - input
     - M5
     - 5.484
     - 5.484
     -
   * - south
     - lane0_code[7:0]
     - input
     - M5
     - 18.348
     - 47.916
     - interleaved
   * - south
     - lane0_valid
     - input
     - M5
     - 31.596
     - 31.596
     -
   * - south
     - lane0_freq[15:0]
     - input
     - M5
     - 41.772
     - 65.484
     - interleaved
   * - south
     - lane0_lock
     - input
     - M5
     - 47.148
     - 47.148
     -
   * - south
     - rst_lane0_n
     - input
     - M5
     - 54.348
     - 54.348
     -
   * - south
     - lane1_votes[127:0]
     - input
     - M5
     - 68.652
     - 93.516
     - interleaved
   * - south
     - rclk1
     - input
     - M5
     - 72.204
     - 72.204
     -
   * - south
     - rst_lane1_n
     - input
     - M5
     - 80.748
     - 80.748
     -
   * - south
     - lane1_valid
     - input
     - M5
     - 82.860
     - 82.860
     -
   * - south
     - lane1_code[7:0]
     - input
     - M5
     - 87.084
     - 110.892
     - interleaved
   * - south
     - lane1_freq[15:0]
     - input
     - M5
     - 111.084
     - 131.340
     - interleaved
   * - south
     - lane1_lock
     - input
     - M5
     - 111.948
     - 111.948
     -
   * - south
     - rclk2
     - input
     - M5
     - 134.316
     - 134.316
     -
   * - south
     - lane2_valid
     - input
     - M5
     - 134.604
     - 134.604
     -
   * - south
     - rst_lane2_n
     - input
     - M5
     - 134.988
     - 134.988
     -
   * - south
     - lane2_code[7:0]
     - input
     - M5
     - 138.444
     - 158.700
     - interleaved
   * - south
     - lane2_freq[15:0]
     - input
     - M5
     - 154.380
     - 180.876
     - interleaved
   * - south
     - lane2_lock
     - input
     - M5
     - 155.148
     - 155.148
     -
   * - south
     - lane2_votes[127:0]
     - input
     - M5
     - 176.940
     - 197.388
     - interleaved
   * - south
     - rclk3
     - input
     - M5
     - 199.788
     - 199.788
     -
   * - south
     - lane3_freq[15:0]
     - input
     - M5
     - 199.980
     - 220.908
     - interleaved
   * - south
     - rst_lane3_n
     - input
     - M5
     - 200.460
     - 200.460
     -
   * - south
     - lane3_valid
     - input
     - M5
     - 201.516
     - 201.516
     -
   * - south
     - lane3_lock
     - input
     - M5
     - 201.900
     - 201.900
     -
   * - south
     - lane3_code[7:0]
     - input
     - M5
     - 228.108
     - 244.716
     - interleaved
   * - south
     - lane3_votes[127:0]
     - input
     - M5
     - 239.436
     - 261.996
     - interleaved

Every pin, along each edge from west to east:

North edge (168 pins):

======================  ======  =====  =========  =========
Pin                     Dir     Layer     x (um)     y (um)
======================  ======  =====  =========  =========
s_axi_wdata[27]         in      M5        32.556    133.110
s_axi_wdata[25]         in      M5        32.652    133.110
s_axi_wdata[28]         in      M5        32.748    133.110
s_axi_wdata[26]         in      M5        32.844    133.110
s_axi_wdata[29]         in      M5        33.228    133.110
s_axi_wdata[23]         in      M5        33.804    133.110
s_axi_wdata[30]         in      M5        34.284    133.110
s_axi_wdata[21]         in      M5        34.476    133.110
s_axi_wdata[19]         in      M5        34.764    133.110
s_axi_wdata[16]         in      M5        34.860    133.110
s_axi_wdata[24]         in      M5        34.956    133.110
s_axi_wdata[18]         in      M5        35.052    133.110
s_axi_wdata[22]         in      M5        35.148    133.110
s_axi_wdata[20]         in      M5        35.436    133.110
s_axi_wdata[17]         in      M5        58.284    133.110
rst_core_n              in      M5       129.708    133.110
rst_cfg_n               in      M5       130.380    133.110
clk_cfg                 in      M5       145.548    133.110
s_axi_awready           out     M5       145.644    133.110
s_axi_araddr[11]        in      M5       145.740    133.110
s_axi_araddr[6]         in      M5       145.836    133.110
s_axi_bready            in      M5       145.932    133.110
s_axi_bresp[1]          out     M5       146.028    133.110
s_axi_wstrb[3]          in      M5       146.124    133.110
s_axi_bvalid            out     M5       146.220    133.110
s_axi_wstrb[2]          in      M5       146.316    133.110
s_axi_wstrb[1]          in      M5       146.412    133.110
s_axi_wstrb[0]          in      M5       146.508    133.110
s_axi_wdata[15]         in      M5       146.604    133.110
s_axi_araddr[3]         in      M5       146.700    133.110
s_axi_wvalid            in      M5       146.796    133.110
s_axi_awvalid           in      M5       146.892    133.110
s_axi_arvalid           in      M5       146.988    133.110
s_axi_wready            out     M5       147.084    133.110
s_axi_rready            in      M5       147.180    133.110
s_axi_araddr[15]        in      M5       147.276    133.110
s_axi_araddr[4]         in      M5       147.372    133.110
s_axi_wdata[31]         in      M5       147.468    133.110
s_axi_wdata[0]          in      M5       147.564    133.110
s_axi_rvalid            out     M5       147.660    133.110
s_axi_awaddr[4]         in      M5       147.756    133.110
s_axi_awaddr[15]        in      M5       147.852    133.110
s_axi_rdata[0]          out     M5       147.948    133.110
s_axi_arready           out     M5       148.044    133.110
s_axi_araddr[2]         in      M5       148.140    133.110
s_axi_araddr[5]         in      M5       148.236    133.110
s_axi_araddr[12]        in      M5       148.332    133.110
s_axi_awaddr[11]        in      M5       148.428    133.110
s_axi_awaddr[12]        in      M5       148.524    133.110
s_axi_rresp[1]          out     M5       148.620    133.110
s_axi_awaddr[6]         in      M5       148.716    133.110
s_axi_awaddr[3]         in      M5       148.812    133.110
s_axi_rdata[8]          out     M5       148.908    133.110
s_axi_rdata[4]          out     M5       149.004    133.110
s_axi_rdata[30]         out     M5       149.100    133.110
s_axi_rdata[1]          out     M5       149.196    133.110
s_axi_rdata[3]          out     M5       149.292    133.110
s_axi_wdata[2]          in      M5       149.388    133.110
s_axi_awaddr[5]         in      M5       149.484    133.110
s_axi_rdata[2]          out     M5       149.580    133.110
s_axi_awaddr[2]         in      M5       149.676    133.110
s_axi_araddr[9]         in      M5       149.772    133.110
s_axi_araddr[7]         in      M5       149.868    133.110
s_axi_rdata[9]          out     M5       149.964    133.110
s_axi_wdata[1]          in      M5       150.060    133.110
s_axi_awaddr[14]        in      M5       150.156    133.110
s_axi_rdata[31]         out     M5       150.252    133.110
s_axi_awaddr[8]         in      M5       150.348    133.110
s_axi_awaddr[13]        in      M5       150.444    133.110
s_axi_awaddr[10]        in      M5       150.540    133.110
s_axi_awaddr[9]         in      M5       150.636    133.110
s_axi_rdata[11]         out     M5       150.732    133.110
s_axi_rdata[10]         out     M5       150.828    133.110
s_axi_rdata[5]          out     M5       150.924    133.110
s_axi_rdata[6]          out     M5       151.020    133.110
s_axi_awaddr[7]         in      M5       151.116    133.110
s_axi_araddr[8]         in      M5       151.212    133.110
s_axi_rdata[7]          out     M5       151.308    133.110
s_axi_araddr[14]        in      M5       151.404    133.110
s_axi_araddr[13]        in      M5       151.500    133.110
s_axi_araddr[10]        in      M5       151.596    133.110
s_axi_wdata[14]         in      M5       151.980    133.110
s_axi_rdata[13]         out     M5       152.076    133.110
s_axi_wdata[3]          in      M5       152.172    133.110
s_axi_wdata[13]         in      M5       152.268    133.110
s_axi_wdata[4]          in      M5       152.364    133.110
s_axi_rdata[14]         out     M5       152.460    133.110
s_axi_rdata[15]         out     M5       153.036    133.110
s_axi_wdata[10]         in      M5       153.132    133.110
s_axi_wdata[9]          in      M5       153.228    133.110
s_axi_rdata[12]         out     M5       153.324    133.110
s_axi_rdata[26]         out     M5       153.708    133.110
s_axi_rdata[29]         out     M5       153.900    133.110
s_axi_wdata[12]         in      M5       153.996    133.110
s_axi_rdata[27]         out     M5       154.092    133.110
s_axi_rdata[19]         out     M5       154.188    133.110
s_axi_rdata[21]         out     M5       154.284    133.110
s_axi_rdata[24]         out     M5       154.380    133.110
s_axi_wdata[11]         in      M5       154.476    133.110
s_axi_wdata[8]          in      M5       154.572    133.110
s_axi_wdata[7]          in      M5       154.668    133.110
s_axi_wdata[6]          in      M5       154.764    133.110
s_axi_wdata[5]          in      M5       154.860    133.110
s_axi_rdata[16]         out     M5       155.052    133.110
s_axi_rdata[22]         out     M5       155.148    133.110
s_axi_rdata[17]         out     M5       155.244    133.110
s_axi_rdata[20]         out     M5       155.340    133.110
s_axi_rdata[28]         out     M5       155.436    133.110
s_axi_rdata[18]         out     M5       155.532    133.110
s_axi_rdata[23]         out     M5       155.628    133.110
s_axi_rdata[25]         out     M5       155.820    133.110
alarm[1]                out     M5       162.732    133.110
alarm[0]                out     M5       164.364    133.110
alarm[4]                out     M5       164.844    133.110
alarm[2]                out     M5       165.324    133.110
alarm[3]                out     M5       165.804    133.110
snap_strobe             in      M5       171.084    133.110
scan_mode               in      M5       201.612    133.110
scan_out[12]            out     M5       203.820    133.110
scan_out[5]             out     M5       203.916    133.110
scan_out[20]            out     M5       204.012    133.110
scan_out[9]             out     M5       204.108    133.110
scan_out[13]            out     M5       204.204    133.110
scan_out[3]             out     M5       204.300    133.110
scan_out[14]            out     M5       204.396    133.110
scan_out[18]            out     M5       204.492    133.110
s_axi_bresp[0]          out     M5       204.588    133.110
scan_out[4]             out     M5       204.684    133.110
s_axi_rresp[0]          out     M5       204.780    133.110
scan_out[15]            out     M5       204.876    133.110
scan_out[0]             out     M5       204.972    133.110
scan_out[11]            out     M5       205.068    133.110
scan_out[8]             out     M5       205.164    133.110
scan_out[19]            out     M5       205.260    133.110
scan_out[17]            out     M5       205.356    133.110
scan_out[7]             out     M5       205.452    133.110
scan_out[1]             out     M5       205.548    133.110
scan_out[2]             out     M5       205.644    133.110
scan_out[16]            out     M5       205.740    133.110
scan_out[6]             out     M5       205.836    133.110
scan_out[10]            out     M5       205.932    133.110
clk_core                in      M5       209.580    133.110
scan_in[9]              in      M5       261.708    133.110
scan_in[8]              in      M5       261.804    133.110
scan_in[7]              in      M5       261.900    133.110
scan_en                 in      M5       261.996    133.110
scan_in[6]              in      M5       262.092    133.110
scan_in[5]              in      M5       262.188    133.110
scan_in[4]              in      M5       262.284    133.110
scan_in[3]              in      M5       262.380    133.110
scan_in[2]              in      M5       262.476    133.110
scan_in[20]             in      M5       262.572    133.110
scan_in[1]              in      M5       262.668    133.110
scan_in[19]             in      M5       262.764    133.110
scan_in[18]             in      M5       262.860    133.110
scan_in[17]             in      M5       262.956    133.110
scan_in[16]             in      M5       263.052    133.110
scan_in[15]             in      M5       263.148    133.110
scan_in[14]             in      M5       263.244    133.110
scan_in[13]             in      M5       263.340    133.110
scan_in[12]             in      M5       263.436    133.110
scan_in[11]             in      M5       263.532    133.110
scan_in[10]             in      M5       263.628    133.110
scan_in[0]              in      M5       263.724    133.110
s_axi_awaddr[1]         in      M5       263.820    133.110
s_axi_awaddr[0]         in      M5       263.916    133.110
s_axi_araddr[1]         in      M5       264.012    133.110
s_axi_araddr[0]         in      M5       264.108    133.110
======================  ======  =====  =========  =========

South edge (624 pins):

======================  ======  =====  =========  =========
Pin                     Dir     Layer     x (um)     y (um)
======================  ======  =====  =========  =========
lane0_votes[18]         in      M5         3.180      0.000
lane0_votes[8]          in      M5         3.276      0.000
lane0_votes[38]         in      M5         3.372      0.000
lane0_votes[34]         in      M5         3.468      0.000
lane0_votes[48]         in      M5         3.564      0.000
lane0_votes[26]         in      M5         3.660      0.000
lane0_votes[42]         in      M5         3.756      0.000
lane0_votes[4]          in      M5         3.852      0.000
lane0_votes[13]         in      M5         3.948      0.000
lane0_votes[25]         in      M5         4.044      0.000
lane0_votes[17]         in      M5         4.140      0.000
lane0_votes[29]         in      M5         4.236      0.000
lane0_votes[22]         in      M5         4.332      0.000
lane0_votes[12]         in      M5         4.428      0.000
lane0_votes[52]         in      M5         4.524      0.000
lane0_votes[21]         in      M5         4.620      0.000
lane0_votes[56]         in      M5         4.716      0.000
lane0_votes[46]         in      M5         4.812      0.000
lane0_votes[54]         in      M5         4.908      0.000
lane0_votes[50]         in      M5         5.004      0.000
lane0_votes[16]         in      M5         5.100      0.000
lane0_votes[63]         in      M5         5.196      0.000
lane0_votes[59]         in      M5         5.292      0.000
lane0_votes[55]         in      M5         5.388      0.000
rclk0                   in      M5         5.484      0.000
lane0_votes[20]         in      M5         5.580      0.000
lane0_votes[3]          in      M5         5.676      0.000
lane0_votes[30]         in      M5         5.772      0.000
lane0_votes[9]          in      M5         5.868      0.000
lane0_votes[5]          in      M5         5.964      0.000
lane0_votes[28]         in      M5         6.060      0.000
lane0_votes[24]         in      M5         6.156      0.000
lane0_votes[10]         in      M5         6.252      0.000
lane0_votes[39]         in      M5         6.348      0.000
lane0_votes[44]         in      M5         6.444      0.000
lane0_votes[58]         in      M5         6.540      0.000
lane0_votes[62]         in      M5         6.636      0.000
lane0_votes[60]         in      M5         6.732      0.000
lane0_votes[36]         in      M5         6.828      0.000
lane0_votes[32]         in      M5         6.924      0.000
lane0_votes[35]         in      M5         7.020      0.000
lane0_votes[33]         in      M5         7.404      0.000
lane0_votes[6]          in      M5         7.596      0.000
lane0_votes[40]         in      M5         7.980      0.000
lane0_votes[57]         in      M5         8.172      0.000
lane0_votes[49]         in      M5         8.268      0.000
lane0_votes[53]         in      M5         8.364      0.000
lane0_votes[27]         in      M5         8.460      0.000
lane0_votes[31]         in      M5         8.556      0.000
lane0_votes[51]         in      M5         8.844      0.000
lane0_votes[43]         in      M5         9.036      0.000
lane0_votes[2]          in      M5         9.132      0.000
lane0_votes[1]          in      M5         9.228      0.000
lane0_votes[47]         in      M5         9.324      0.000
lane0_votes[0]          in      M5         9.420      0.000
lane0_votes[98]         in      M5         9.708      0.000
lane0_votes[23]         in      M5         9.996      0.000
lane0_votes[19]         in      M5        10.092      0.000
lane0_votes[106]        in      M5        10.188      0.000
lane0_votes[61]         in      M5        10.284      0.000
lane0_votes[102]        in      M5        10.476      0.000
lane0_votes[112]        in      M5        10.668      0.000
lane0_votes[110]        in      M5        10.764      0.000
lane0_votes[118]        in      M5        10.860      0.000
lane0_votes[114]        in      M5        10.956      0.000
lane0_votes[14]         in      M5        11.052      0.000
lane0_votes[84]         in      M5        11.148      0.000
lane0_votes[88]         in      M5        11.244      0.000
lane0_votes[91]         in      M5        11.340      0.000
lane0_votes[95]         in      M5        11.436      0.000
lane0_votes[87]         in      M5        11.532      0.000
lane0_votes[122]        in      M5        11.628      0.000
lane0_votes[126]        in      M5        11.724      0.000
lane0_votes[75]         in      M5        11.820      0.000
lane0_votes[79]         in      M5        11.916      0.000
lane0_votes[83]         in      M5        12.012      0.000
lane0_votes[80]         in      M5        12.108      0.000
lane0_votes[66]         in      M5        12.204      0.000
lane0_votes[70]         in      M5        12.300      0.000
lane0_votes[108]        in      M5        12.396      0.000
lane0_votes[7]          in      M5        12.492      0.000
lane0_votes[41]         in      M5        12.588      0.000
lane0_votes[37]         in      M5        12.684      0.000
lane0_votes[120]        in      M5        12.780      0.000
lane0_votes[125]        in      M5        12.876      0.000
lane0_votes[116]        in      M5        12.972      0.000
lane0_votes[72]         in      M5        13.260      0.000
lane0_votes[96]         in      M5        13.356      0.000
lane0_votes[11]         in      M5        13.452      0.000
lane0_votes[45]         in      M5        13.548      0.000
lane0_votes[100]        in      M5        13.644      0.000
lane0_votes[92]         in      M5        13.740      0.000
lane0_votes[15]         in      M5        13.836      0.000
lane0_votes[71]         in      M5        13.932      0.000
lane0_votes[67]         in      M5        14.028      0.000
lane0_votes[123]        in      M5        14.124      0.000
lane0_votes[117]        in      M5        14.220      0.000
lane0_votes[65]         in      M5        14.316      0.000
lane0_votes[113]        in      M5        14.412      0.000
lane0_votes[127]        in      M5        14.508      0.000
lane0_votes[119]        in      M5        14.604      0.000
lane0_votes[104]        in      M5        14.700      0.000
lane0_votes[121]        in      M5        14.796      0.000
lane0_votes[101]        in      M5        15.564      0.000
lane0_votes[74]         in      M5        16.044      0.000
lane0_votes[109]        in      M5        16.140      0.000
lane0_votes[105]        in      M5        16.428      0.000
lane0_votes[115]        in      M5        16.524      0.000
lane0_votes[107]        in      M5        16.620      0.000
lane0_votes[111]        in      M5        16.716      0.000
lane0_votes[89]         in      M5        16.812      0.000
lane0_votes[68]         in      M5        17.292      0.000
lane0_votes[64]         in      M5        17.388      0.000
lane0_votes[103]        in      M5        18.060      0.000
lane0_code[0]           in      M5        18.348      0.000
lane0_votes[97]         in      M5        18.732      0.000
lane0_votes[124]        in      M5        18.828      0.000
lane0_code[1]           in      M5        19.020      0.000
lane0_votes[86]         in      M5        19.308      0.000
lane0_votes[82]         in      M5        19.404      0.000
lane0_votes[78]         in      M5        19.500      0.000
lane0_votes[93]         in      M5        19.596      0.000
lane0_code[4]           in      M5        19.692      0.000
lane0_votes[69]         in      M5        19.788      0.000
lane0_votes[73]         in      M5        19.884      0.000
lane0_votes[99]         in      M5        20.364      0.000
lane0_votes[77]         in      M5        20.460      0.000
lane0_code[5]           in      M5        20.556      0.000
lane0_votes[90]         in      M5        21.228      0.000
lane0_code[2]           in      M5        21.324      0.000
lane0_votes[76]         in      M5        21.420      0.000
lane0_votes[94]         in      M5        21.516      0.000
lane0_votes[85]         in      M5        23.052      0.000
lane0_votes[81]         in      M5        23.436      0.000
lane0_valid             in      M5        31.596      0.000
lane0_code[3]           in      M5        32.652      0.000
lane0_freq[15]          in      M5        41.772      0.000
lane0_code[6]           in      M5        46.284      0.000
lane0_lock              in      M5        47.148      0.000
lane0_code[7]           in      M5        47.916      0.000
lane0_freq[14]          in      M5        48.204      0.000
lane0_freq[3]           in      M5        49.164      0.000
lane0_freq[4]           in      M5        51.180      0.000
lane0_freq[0]           in      M5        52.908      0.000
lane0_freq[13]          in      M5        53.388      0.000
rst_lane0_n             in      M5        54.348      0.000
lane0_freq[6]           in      M5        54.636      0.000
lane0_freq[7]           in      M5        56.748      0.000
lane0_freq[2]           in      M5        60.780      0.000
lane0_freq[1]           in      M5        61.548      0.000
lane0_freq[5]           in      M5        64.524      0.000
lane0_freq[12]          in      M5        65.100      0.000
lane0_freq[8]           in      M5        65.196      0.000
lane0_freq[10]          in      M5        65.292      0.000
lane0_freq[9]           in      M5        65.388      0.000
lane0_freq[11]          in      M5        65.484      0.000
lane1_votes[34]         in      M5        68.652      0.000
lane1_votes[56]         in      M5        68.748      0.000
lane1_votes[38]         in      M5        68.844      0.000
lane1_votes[48]         in      M5        68.940      0.000
lane1_votes[39]         in      M5        69.036      0.000
lane1_votes[52]         in      M5        69.132      0.000
lane1_votes[55]         in      M5        69.228      0.000
lane1_votes[59]         in      M5        69.324      0.000
lane1_votes[63]         in      M5        69.420      0.000
lane1_votes[43]         in      M5        69.516      0.000
lane1_votes[47]         in      M5        69.612      0.000
lane1_votes[17]         in      M5        69.708      0.000
lane1_votes[83]         in      M5        69.804      0.000
lane1_votes[60]         in      M5        69.900      0.000
lane1_votes[79]         in      M5        69.996      0.000
lane1_votes[51]         in      M5        70.092      0.000
lane1_votes[71]         in      M5        70.188      0.000
lane1_votes[42]         in      M5        70.284      0.000
lane1_votes[75]         in      M5        70.380      0.000
lane1_votes[21]         in      M5        70.476      0.000
lane1_votes[13]         in      M5        70.572      0.000
lane1_votes[25]         in      M5        70.668      0.000
lane1_votes[29]         in      M5        70.764      0.000
lane1_votes[92]         in      M5        70.860      0.000
lane1_votes[65]         in      M5        70.956      0.000
lane1_votes[67]         in      M5        71.052      0.000
lane1_votes[4]          in      M5        71.148      0.000
lane1_votes[9]          in      M5        71.244      0.000
lane1_votes[40]         in      M5        71.340      0.000
lane1_votes[3]          in      M5        71.436      0.000
lane1_votes[5]          in      M5        71.532      0.000
lane1_votes[35]         in      M5        71.628      0.000
lane1_votes[87]         in      M5        71.724      0.000
lane1_votes[91]         in      M5        71.820      0.000
lane1_votes[33]         in      M5        71.916      0.000
lane1_votes[95]         in      M5        72.012      0.000
lane1_votes[30]         in      M5        72.108      0.000
rclk1                   in      M5        72.204      0.000
lane1_votes[26]         in      M5        72.300      0.000
lane1_votes[50]         in      M5        72.396      0.000
lane1_votes[54]         in      M5        72.492      0.000
lane1_votes[46]         in      M5        72.588      0.000
lane1_votes[22]         in      M5        72.684      0.000
lane1_votes[36]         in      M5        72.780      0.000
lane1_votes[32]         in      M5        72.876      0.000
lane1_votes[10]         in      M5        72.972      0.000
lane1_votes[2]          in      M5        73.068      0.000
lane1_votes[81]         in      M5        73.164      0.000
lane1_votes[8]          in      M5        73.260      0.000
lane1_votes[85]         in      M5        73.356      0.000
lane1_votes[18]         in      M5        73.452      0.000
lane1_votes[1]          in      M5        73.548      0.000
lane1_votes[88]         in      M5        73.644      0.000
lane1_votes[57]         in      M5        73.740      0.000
lane1_votes[84]         in      M5        73.836      0.000
lane1_votes[0]          in      M5        73.932      0.000
lane1_votes[66]         in      M5        74.124      0.000
lane1_votes[93]         in      M5        74.220      0.000
lane1_votes[70]         in      M5        74.316      0.000
lane1_votes[58]         in      M5        74.412      0.000
lane1_votes[62]         in      M5        74.508      0.000
lane1_votes[72]         in      M5        74.604      0.000
lane1_votes[12]         in      M5        74.700      0.000
lane1_votes[89]         in      M5        74.796      0.000
lane1_votes[16]         in      M5        74.892      0.000
lane1_votes[44]         in      M5        74.988      0.000
lane1_votes[80]         in      M5        75.084      0.000
lane1_votes[53]         in      M5        75.180      0.000
lane1_votes[49]         in      M5        75.276      0.000
lane1_votes[19]         in      M5        75.372      0.000
lane1_votes[23]         in      M5        75.468      0.000
lane1_votes[14]         in      M5        75.564      0.000
lane1_votes[61]         in      M5        76.044      0.000
lane1_votes[74]         in      M5        76.140      0.000
lane1_votes[69]         in      M5        76.332      0.000
lane1_votes[73]         in      M5        76.428      0.000
lane1_votes[28]         in      M5        76.524      0.000
lane1_votes[24]         in      M5        76.620      0.000
lane1_votes[20]         in      M5        77.196      0.000
lane1_votes[27]         in      M5        77.292      0.000
lane1_votes[7]          in      M5        77.388      0.000
lane1_votes[77]         in      M5        77.484      0.000
lane1_votes[11]         in      M5        77.580      0.000
lane1_votes[78]         in      M5        78.060      0.000
lane1_votes[37]         in      M5        78.156      0.000
lane1_votes[86]         in      M5        78.252      0.000
lane1_votes[41]         in      M5        78.348      0.000
lane1_votes[68]         in      M5        78.444      0.000
lane1_votes[82]         in      M5        78.540      0.000
lane1_votes[64]         in      M5        78.636      0.000
lane1_votes[15]         in      M5        78.732      0.000
lane1_votes[45]         in      M5        78.828      0.000
lane1_votes[31]         in      M5        79.308      0.000
lane1_votes[6]          in      M5        79.596      0.000
rst_lane1_n             in      M5        80.748      0.000
lane1_votes[90]         in      M5        80.940      0.000
lane1_votes[76]         in      M5        81.036      0.000
lane1_votes[94]         in      M5        81.132      0.000
lane1_votes[103]        in      M5        81.612      0.000
lane1_votes[124]        in      M5        81.708      0.000
lane1_votes[97]         in      M5        81.804      0.000
lane1_votes[99]         in      M5        82.572      0.000
lane1_valid             in      M5        82.860      0.000
lane1_votes[107]        in      M5        82.956      0.000
lane1_votes[111]        in      M5        83.052      0.000
lane1_votes[115]        in      M5        84.204      0.000
lane1_votes[101]        in      M5        85.356      0.000
lane1_votes[104]        in      M5        85.740      0.000
lane1_votes[109]        in      M5        85.932      0.000
lane1_votes[105]        in      M5        86.220      0.000
lane1_votes[113]        in      M5        86.604      0.000
lane1_code[0]           in      M5        87.084      0.000
lane1_code[5]           in      M5        87.180      0.000
lane1_votes[108]        in      M5        87.276      0.000
lane1_code[2]           in      M5        87.372      0.000
lane1_votes[127]        in      M5        87.468      0.000
lane1_votes[119]        in      M5        87.564      0.000
lane1_code[4]           in      M5        87.660      0.000
lane1_votes[123]        in      M5        87.852      0.000
lane1_code[1]           in      M5        87.948      0.000
lane1_votes[121]        in      M5        88.044      0.000
lane1_votes[96]         in      M5        88.140      0.000
lane1_votes[117]        in      M5        88.236      0.000
lane1_votes[122]        in      M5        88.428      0.000
lane1_votes[100]        in      M5        88.524      0.000
lane1_votes[126]        in      M5        88.812      0.000
lane1_votes[125]        in      M5        89.100      0.000
lane1_votes[116]        in      M5        89.580      0.000
lane1_votes[120]        in      M5        89.676      0.000
lane1_votes[118]        in      M5        90.252      0.000
lane1_votes[114]        in      M5        90.348      0.000
lane1_votes[110]        in      M5        90.444      0.000
lane1_votes[112]        in      M5        91.500      0.000
lane1_votes[106]        in      M5        91.596      0.000
lane1_votes[98]         in      M5        93.324      0.000
lane1_votes[102]        in      M5        93.516      0.000
lane1_code[3]           in      M5       101.484      0.000
lane1_code[6]           in      M5       108.204      0.000
lane1_code[7]           in      M5       110.892      0.000
lane1_freq[15]          in      M5       111.084      0.000
lane1_lock              in      M5       111.948      0.000
lane1_freq[3]           in      M5       112.236      0.000
lane1_freq[14]          in      M5       115.404      0.000
lane1_freq[4]           in      M5       116.460      0.000
lane1_freq[6]           in      M5       119.148      0.000
lane1_freq[0]           in      M5       120.300      0.000
lane1_freq[11]          in      M5       120.780      0.000
lane1_freq[13]          in      M5       121.164      0.000
lane1_freq[5]           in      M5       127.692      0.000
lane1_freq[1]           in      M5       127.980      0.000
lane1_freq[2]           in      M5       129.228      0.000
lane1_freq[12]          in      M5       129.324      0.000
lane1_freq[8]           in      M5       131.052      0.000
lane1_freq[7]           in      M5       131.148      0.000
lane1_freq[9]           in      M5       131.244      0.000
lane1_freq[10]          in      M5       131.340      0.000
rclk2                   in      M5       134.316      0.000
lane2_valid             in      M5       134.604      0.000
rst_lane2_n             in      M5       134.988      0.000
lane2_code[1]           in      M5       138.444      0.000
lane2_code[0]           in      M5       140.844      0.000
lane2_code[5]           in      M5       141.324      0.000
lane2_code[4]           in      M5       142.764      0.000
lane2_code[3]           in      M5       150.348      0.000
lane2_code[2]           in      M5       151.500      0.000
lane2_freq[15]          in      M5       154.380      0.000
lane2_code[6]           in      M5       154.476      0.000
lane2_lock              in      M5       155.148      0.000
lane2_code[7]           in      M5       158.700      0.000
lane2_freq[0]           in      M5       161.772      0.000
lane2_freq[1]           in      M5       164.556      0.000
lane2_freq[3]           in      M5       165.996      0.000
lane2_freq[2]           in      M5       168.876      0.000
lane2_freq[4]           in      M5       171.084      0.000
lane2_freq[13]          in      M5       173.580      0.000
lane2_freq[14]          in      M5       174.636      0.000
lane2_freq[11]          in      M5       175.308      0.000
lane2_freq[12]          in      M5       175.788      0.000
lane2_votes[98]         in      M5       176.940      0.000
lane2_votes[106]        in      M5       177.036      0.000
lane2_votes[102]        in      M5       177.132      0.000
lane2_votes[112]        in      M5       177.516      0.000
lane2_votes[123]        in      M5       177.804      0.000
lane2_votes[110]        in      M5       177.900      0.000
lane2_votes[118]        in      M5       178.284      0.000
lane2_freq[6]           in      M5       178.380      0.000
lane2_votes[116]        in      M5       178.476      0.000
lane2_votes[114]        in      M5       178.572      0.000
lane2_votes[120]        in      M5       178.668      0.000
lane2_votes[125]        in      M5       178.860      0.000
lane2_votes[113]        in      M5       179.244      0.000
lane2_votes[127]        in      M5       179.340      0.000
lane2_votes[119]        in      M5       179.436      0.000
lane2_votes[122]        in      M5       179.532      0.000
lane2_votes[117]        in      M5       179.628      0.000
lane2_votes[126]        in      M5       179.724      0.000
lane2_votes[108]        in      M5       179.820      0.000
lane2_freq[5]           in      M5       179.916      0.000
lane2_freq[10]          in      M5       180.012      0.000
lane2_freq[7]           in      M5       180.108      0.000
lane2_freq[8]           in      M5       180.204      0.000
lane2_votes[96]         in      M5       180.300      0.000
lane2_votes[100]        in      M5       180.396      0.000
lane2_votes[101]        in      M5       180.492      0.000
lane2_votes[11]         in      M5       180.588      0.000
lane2_votes[14]         in      M5       180.684      0.000
lane2_votes[19]         in      M5       180.780      0.000
lane2_freq[9]           in      M5       180.876      0.000
lane2_votes[7]          in      M5       180.972      0.000
lane2_votes[23]         in      M5       181.068      0.000
lane2_votes[105]        in      M5       181.164      0.000
lane2_votes[104]        in      M5       181.260      0.000
lane2_votes[16]         in      M5       181.356      0.000
lane2_votes[12]         in      M5       181.452      0.000
lane2_votes[20]         in      M5       181.548      0.000
lane2_votes[107]        in      M5       181.644      0.000
lane2_votes[28]         in      M5       181.740      0.000
lane2_votes[24]         in      M5       181.836      0.000
lane2_votes[111]        in      M5       181.932      0.000
lane2_votes[15]         in      M5       182.028      0.000
lane2_votes[18]         in      M5       182.124      0.000
lane2_votes[121]        in      M5       182.220      0.000
lane2_votes[109]        in      M5       182.316      0.000
lane2_votes[8]          in      M5       182.412      0.000
lane2_votes[27]         in      M5       182.508      0.000
lane2_votes[31]         in      M5       182.796      0.000
lane2_votes[6]          in      M5       183.180      0.000
lane2_votes[115]        in      M5       183.564      0.000
lane2_votes[103]        in      M5       185.100      0.000
lane2_votes[97]         in      M5       185.292      0.000
lane2_votes[124]        in      M5       185.388      0.000
lane2_votes[39]         in      M5       185.484      0.000
lane2_votes[99]         in      M5       185.580      0.000
lane2_votes[69]         in      M5       185.868      0.000
lane2_votes[81]         in      M5       185.964      0.000
lane2_votes[26]         in      M5       186.060      0.000
lane2_votes[22]         in      M5       186.156      0.000
lane2_votes[10]         in      M5       186.252      0.000
lane2_votes[60]         in      M5       186.444      0.000
lane2_votes[77]         in      M5       186.540      0.000
lane2_votes[0]          in      M5       186.636      0.000
lane2_votes[2]          in      M5       186.732      0.000
lane2_votes[93]         in      M5       186.828      0.000
lane2_votes[35]         in      M5       186.924      0.000
lane2_votes[73]         in      M5       187.020      0.000
lane2_votes[85]         in      M5       187.116      0.000
lane2_votes[33]         in      M5       187.212      0.000
lane2_votes[1]          in      M5       187.308      0.000
lane2_votes[4]          in      M5       187.404      0.000
lane2_votes[51]         in      M5       187.692      0.000
lane2_votes[25]         in      M5       188.076      0.000
lane2_votes[29]         in      M5       188.172      0.000
lane2_votes[41]         in      M5       191.724      0.000
lane2_votes[90]         in      M5       191.820      0.000
lane2_votes[5]          in      M5       191.916      0.000
lane2_votes[63]         in      M5       192.012      0.000
lane2_votes[52]         in      M5       192.108      0.000
lane2_votes[94]         in      M5       192.204      0.000
lane2_votes[67]         in      M5       192.300      0.000
lane2_votes[65]         in      M5       192.396      0.000
lane2_votes[86]         in      M5       192.492      0.000
lane2_votes[56]         in      M5       192.588      0.000
lane2_votes[55]         in      M5       192.684      0.000
lane2_votes[64]         in      M5       192.780      0.000
lane2_votes[76]         in      M5       192.876      0.000
lane2_votes[57]         in      M5       192.972      0.000
lane2_votes[92]         in      M5       193.068      0.000
lane2_votes[17]         in      M5       193.164      0.000
lane2_votes[34]         in      M5       193.260      0.000
lane2_votes[40]         in      M5       193.356      0.000
lane2_votes[89]         in      M5       193.452      0.000
lane2_votes[47]         in      M5       193.548      0.000
lane2_votes[21]         in      M5       193.644      0.000
lane2_votes[48]         in      M5       193.740      0.000
lane2_votes[3]          in      M5       193.836      0.000
lane2_votes[43]         in      M5       193.932      0.000
lane2_votes[53]         in      M5       194.028      0.000
lane2_votes[49]         in      M5       194.124      0.000
lane2_votes[74]         in      M5       194.220      0.000
lane2_votes[42]         in      M5       194.316      0.000
lane2_votes[61]         in      M5       194.412      0.000
lane2_votes[36]         in      M5       194.508      0.000
lane2_votes[72]         in      M5       194.604      0.000
lane2_votes[32]         in      M5       194.700      0.000
lane2_votes[38]         in      M5       194.796      0.000
lane2_votes[70]         in      M5       194.892      0.000
lane2_votes[71]         in      M5       194.988      0.000
lane2_votes[68]         in      M5       195.084      0.000
lane2_votes[30]         in      M5       195.180      0.000
lane2_votes[37]         in      M5       195.276      0.000
lane2_votes[78]         in      M5       195.372      0.000
lane2_votes[83]         in      M5       195.468      0.000
lane2_votes[9]          in      M5       195.564      0.000
lane2_votes[59]         in      M5       195.660      0.000
lane2_votes[80]         in      M5       195.756      0.000
lane2_votes[58]         in      M5       195.852      0.000
lane2_votes[95]         in      M5       195.948      0.000
lane2_votes[75]         in      M5       196.044      0.000
lane2_votes[87]         in      M5       196.140      0.000
lane2_votes[88]         in      M5       196.236      0.000
lane2_votes[84]         in      M5       196.332      0.000
lane2_votes[54]         in      M5       196.428      0.000
lane2_votes[91]         in      M5       196.524      0.000
lane2_votes[79]         in      M5       196.620      0.000
lane2_votes[62]         in      M5       196.716      0.000
lane2_votes[66]         in      M5       196.812      0.000
lane2_votes[50]         in      M5       196.908      0.000
lane2_votes[45]         in      M5       197.004      0.000
lane2_votes[46]         in      M5       197.100      0.000
lane2_votes[82]         in      M5       197.196      0.000
lane2_votes[44]         in      M5       197.292      0.000
lane2_votes[13]         in      M5       197.388      0.000
rclk3                   in      M5       199.788      0.000
lane3_freq[14]          in      M5       199.980      0.000
lane3_freq[15]          in      M5       200.076      0.000
rst_lane3_n             in      M5       200.460      0.000
lane3_freq[10]          in      M5       201.324      0.000
lane3_valid             in      M5       201.516      0.000
lane3_freq[11]          in      M5       201.804      0.000
lane3_lock              in      M5       201.900      0.000
lane3_freq[12]          in      M5       202.572      0.000
lane3_freq[6]           in      M5       202.668      0.000
lane3_freq[13]          in      M5       203.052      0.000
lane3_freq[0]           in      M5       203.148      0.000
lane3_freq[7]           in      M5       203.916      0.000
lane3_freq[9]           in      M5       204.588      0.000
lane3_freq[8]           in      M5       209.484      0.000
lane3_freq[4]           in      M5       210.540      0.000
lane3_freq[1]           in      M5       214.476      0.000
lane3_freq[3]           in      M5       216.876      0.000
lane3_freq[5]           in      M5       218.892      0.000
lane3_freq[2]           in      M5       220.908      0.000
lane3_code[6]           in      M5       228.108      0.000
lane3_code[7]           in      M5       228.972      0.000
lane3_code[5]           in      M5       230.700      0.000
lane3_code[1]           in      M5       232.332      0.000
lane3_code[0]           in      M5       234.060      0.000
lane3_code[3]           in      M5       239.052      0.000
lane3_votes[3]          in      M5       239.436      0.000
lane3_votes[5]          in      M5       239.628      0.000
lane3_votes[9]          in      M5       239.724      0.000
lane3_code[4]           in      M5       240.108      0.000
lane3_votes[17]         in      M5       240.780      0.000
lane3_votes[13]         in      M5       240.876      0.000
lane3_votes[21]         in      M5       240.972      0.000
lane3_votes[30]         in      M5       241.452      0.000
lane3_votes[29]         in      M5       242.796      0.000
lane3_votes[25]         in      M5       242.892      0.000
lane3_votes[4]          in      M5       243.276      0.000
lane3_votes[2]          in      M5       243.852      0.000
lane3_votes[1]          in      M5       243.948      0.000
lane3_votes[0]          in      M5       244.524      0.000
lane3_code[2]           in      M5       244.716      0.000
lane3_votes[14]         in      M5       244.812      0.000
lane3_votes[26]         in      M5       244.908      0.000
lane3_votes[11]         in      M5       245.004      0.000
lane3_votes[23]         in      M5       245.100      0.000
lane3_votes[22]         in      M5       245.196      0.000
lane3_votes[15]         in      M5       245.292      0.000
lane3_votes[10]         in      M5       245.388      0.000
lane3_votes[7]          in      M5       245.484      0.000
lane3_votes[27]         in      M5       245.772      0.000
lane3_votes[12]         in      M5       245.868      0.000
lane3_votes[19]         in      M5       245.964      0.000
lane3_votes[58]         in      M5       246.060      0.000
lane3_votes[44]         in      M5       246.156      0.000
lane3_votes[32]         in      M5       246.252      0.000
lane3_votes[62]         in      M5       246.348      0.000
lane3_votes[33]         in      M5       246.732      0.000
lane3_votes[35]         in      M5       246.828      0.000
lane3_votes[36]         in      M5       246.924      0.000
lane3_votes[61]         in      M5       247.020      0.000
lane3_votes[53]         in      M5       247.116      0.000
lane3_votes[60]         in      M5       247.212      0.000
lane3_votes[39]         in      M5       247.308      0.000
lane3_votes[41]         in      M5       247.596      0.000
lane3_votes[37]         in      M5       247.692      0.000
lane3_votes[40]         in      M5       247.788      0.000
lane3_votes[57]         in      M5       248.172      0.000
lane3_votes[49]         in      M5       248.268      0.000
lane3_votes[51]         in      M5       248.844      0.000
lane3_votes[45]         in      M5       248.940      0.000
lane3_votes[47]         in      M5       249.036      0.000
lane3_votes[43]         in      M5       249.132      0.000
lane3_votes[8]          in      M5       249.612      0.000
lane3_votes[18]         in      M5       250.668      0.000
lane3_votes[55]         in      M5       250.764      0.000
lane3_votes[52]         in      M5       250.860      0.000
lane3_votes[63]         in      M5       250.956      0.000
lane3_votes[59]         in      M5       251.052      0.000
lane3_votes[56]         in      M5       251.148      0.000
lane3_votes[42]         in      M5       251.244      0.000
lane3_votes[6]          in      M5       251.340      0.000
lane3_votes[107]        in      M5       251.532      0.000
lane3_votes[50]         in      M5       251.628      0.000
lane3_votes[54]         in      M5       251.724      0.000
lane3_votes[46]         in      M5       251.820      0.000
lane3_votes[65]         in      M5       251.916      0.000
lane3_votes[83]         in      M5       252.012      0.000
lane3_votes[67]         in      M5       252.108      0.000
lane3_votes[111]        in      M5       252.204      0.000
lane3_votes[115]        in      M5       252.300      0.000
lane3_votes[127]        in      M5       252.396      0.000
lane3_votes[119]        in      M5       252.492      0.000
lane3_votes[123]        in      M5       252.588      0.000
lane3_votes[16]         in      M5       252.684      0.000
lane3_votes[71]         in      M5       252.780      0.000
lane3_votes[34]         in      M5       252.876      0.000
lane3_votes[48]         in      M5       252.972      0.000
lane3_votes[24]         in      M5       253.068      0.000
lane3_votes[97]         in      M5       253.164      0.000
lane3_votes[103]        in      M5       253.260      0.000
lane3_votes[20]         in      M5       253.356      0.000
lane3_votes[79]         in      M5       253.452      0.000
lane3_votes[75]         in      M5       253.548      0.000
lane3_votes[99]         in      M5       253.644      0.000
lane3_votes[92]         in      M5       253.740      0.000
lane3_votes[38]         in      M5       253.836      0.000
lane3_votes[91]         in      M5       257.196      0.000
lane3_votes[80]         in      M5       257.292      0.000
lane3_votes[105]        in      M5       257.388      0.000
lane3_votes[87]         in      M5       257.484      0.000
lane3_votes[74]         in      M5       257.580      0.000
lane3_votes[109]        in      M5       257.676      0.000
lane3_votes[69]         in      M5       257.772      0.000
lane3_votes[77]         in      M5       257.868      0.000
lane3_votes[31]         in      M5       257.964      0.000
lane3_votes[120]        in      M5       258.060      0.000
lane3_votes[112]        in      M5       258.156      0.000
lane3_votes[104]        in      M5       258.252      0.000
lane3_votes[102]        in      M5       258.348      0.000
lane3_votes[124]        in      M5       258.444      0.000
lane3_votes[116]        in      M5       258.540      0.000
lane3_votes[72]         in      M5       258.636      0.000
lane3_votes[81]         in      M5       258.732      0.000
lane3_votes[66]         in      M5       258.828      0.000
lane3_votes[118]        in      M5       258.924      0.000
lane3_votes[106]        in      M5       259.020      0.000
lane3_votes[88]         in      M5       259.116      0.000
lane3_votes[84]         in      M5       259.212      0.000
lane3_votes[96]         in      M5       259.308      0.000
lane3_votes[85]         in      M5       259.404      0.000
lane3_votes[95]         in      M5       259.500      0.000
lane3_votes[68]         in      M5       259.596      0.000
lane3_votes[73]         in      M5       259.692      0.000
lane3_votes[101]        in      M5       259.788      0.000
lane3_votes[64]         in      M5       259.884      0.000
lane3_votes[110]        in      M5       259.980      0.000
lane3_votes[28]         in      M5       260.076      0.000
lane3_votes[70]         in      M5       260.172      0.000
lane3_votes[98]         in      M5       260.268      0.000
lane3_votes[121]        in      M5       260.364      0.000
lane3_votes[114]        in      M5       260.460      0.000
lane3_votes[89]         in      M5       260.556      0.000
lane3_votes[100]        in      M5       260.652      0.000
lane3_votes[78]         in      M5       260.748      0.000
lane3_votes[117]        in      M5       260.844      0.000
lane3_votes[113]        in      M5       260.940      0.000
lane3_votes[93]         in      M5       261.036      0.000
lane3_votes[125]        in      M5       261.132      0.000
lane3_votes[86]         in      M5       261.324      0.000
lane3_votes[94]         in      M5       261.420      0.000
lane3_votes[82]         in      M5       261.516      0.000
lane3_votes[108]        in      M5       261.612      0.000
lane3_votes[126]        in      M5       261.708      0.000
lane3_votes[90]         in      M5       261.804      0.000
lane3_votes[76]         in      M5       261.900      0.000
lane3_votes[122]        in      M5       261.996      0.000
======================  ======  =====  =========  =========

.. End of the generated pin table.
