===========================
First full sign-off run
===========================

``signoff run signoff/cotopaxi_jm.toml -j 12 --record`` ran on the final database, GDS and
synthesized netlist of the frozen RTL (commit a975d31), built as in
runs/layout_first_pass.rst, with ``-D tree`` pointing at that build. It took about 20
minutes and ended:

.. code-block:: text

   SIGNOFF FAIL cotopaxi_jm (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The run read ``signoff/pending`` before its rows for these misses were written, so it
reports FAIL rather than OPEN. ``runs/signoff.csv`` holds its figures.

Passed
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - bench, goals
     - 11 runs pass on the RTL, ``bench_fft_cycles`` 2,888 (limit 2,999)
   * - coverage
     - 99.39 % of lines, 98.66 % of branches
   * - mutants
     - 29 of 30 and 18 of 20 caught; the three survivors are the ones of runs/mutants_first.rst
   * - gatesim
     - 22 of 22 runs on the synthesized and the final netlists
   * - equiv, rtl
     - the final netlist equals the synthesized one and the RTL; 80 of 34,448 RTL points
       rest on 20,000 random cycles
   * - size, structure, crossings
     - 69,218 synthesized cells; the crossings have their listed schemes
   * - placement, macros, grid
     - 75,512 placed cells; macros legal and on the grid
   * - routing
     - no marker, no open, no short; 473,946 um of wire and 772,732 vias
   * - drc
     - no judged marker; the deck ran on 76 of the die's 378 windows, and 28,017 markers in
       18 rules that stock blocks also break are not judged
   * - lvs
     - 7 of 7; the kit has no LVS deck, so the metal was traced to the cell pins
   * - power
     - 131.4 mW at TT on test=workload, 105.9 mW of it in the SRAM macros
   * - corners, parasitics, sdc, constrained, exceptions
     - pass; clocks at port registers are within 19.1 ps of their mean (44.4 ps allowed)

Failed
======

.. code-block:: text

   FAIL  slack        34 of 39 items passed
     setup/func/SS: -0.037896 ns, u_capture0.u_ram/u_macro/rd_out[11] to u_csr/resp_rdata[11]$_DFFE_PP_/D; 1 endpoint
     hold/func/FF:  -0.002763 ns, u_hist4/e3_word[7]$_DFF_P_/QN to u_hist4/u_ram1/u_macro/wen_in; 1 endpoint
     hold/shift/SS: -0.039394 ns, scan_in[10] to u_hist4/count_word[49]$_DFF_P_/SI; 25 endpoints
     hold/shift/TT: -0.04209 ns; 47 endpoints
     hold/shift/FF: -0.04266 ns; 56 endpoints
   FAIL  electrical   slew/func/SS: 40 pins over; worst u_csr/_4173_/A2 0.4115 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 70.568 ps (at most 60), u_axil.req_wdata[28]$_DFFE_PP_/CLK; 6 of 10707 pins
   FAIL  ir           drop/VDD: 4.4066 % (at most 3), 30.8 mV at u_hist4/u_ram1/u_macro (259.87, 106.944)
                      drop/VSS: 5.3461 % (at most 3), 37.4 mV at u_hist4/u_ram1/u_macro (259.87, 106.56)

- The functional setup, hold and slew misses are what the functional ECO repairs. Its
  route stopped on DRT-1231 (runs/layout_first_pass.rst).
- Shift hold fails at ports whose registers clock after the tester clock's mean arrival
  over all six trees (scan_in into clk_core chains, the AXI inputs into clk_cfg). The
  shift ECO adds hold buffers for them and has not been routed yet.
- The clock slew miss is one clk_cfg leaf of the AXI slave.
- The IR drop is worst at the east histogram macro. In ``ir/VSS.voltage.csv`` the mean
  drop of the standard-cell pins rises from 4.9 mV in the westmost 20 um to 13.7 mV
  between 240 and 260 um. The last VDD M9 strap ends at 245.8 um, 18 um short of the core's
  east edge, but VSS, which has a strap at 262.6 um, drops more, so the cause is not traced
  yet.

Each stands in ``signoff/pending`` with these figures.

Own checks
==========

The project's own checks ran on the same final database and its extracted SPEF:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Verdict
     - Figures
   * - Gray-bus report
     - pass
     - pointer bits 91.0 to 144.9 ps, read data up to 303.0 ps, spread up to 81.0 ps
   * - Clock report
     - fail
     - skew up to 71.6 ps (80); insertion 363.6 ps for clk_core and 361.7 ps for clk_cfg at
       SS (350); lane input flops up to 152.1 ps (250)
   * - SLVT share
     - pass
     - 24.32 % of 75,512 cells (25 %)
   * - Scan shift
     - pass
     - 21 chains of 89 to 601 flops, pattern 0011 and its complement
   * - Floorplan and scan
     - pass
     - starting utilization 52.86 %, 10,689 scan flops, 18 reset synchronizer flops
   * - Four-state reset run
     - pass
     - control outputs known on 171 clk_core edges after reset

``make check-selftest`` ran each of them once on a bad input and required it to fail, and
all six did (``check-selftest: PASS``). The
first bad input of the four-state check, the alarm register left out of the reset, did not
make it fail: the register loads a known value on the first clock after reset, before the
check samples. The check's bad input is now the write-response valid of the AXI slave,
which stays unknown until a write, and the check fails on it.

The hand-off views were built from the same database: GDS, LEF, slow and fast Liberty,
netlist, SPEF and both modes' SDC.

Not run: the TT Liberty view, a shift ECO and functional ECO routed to the end, and the
sign-off of a database with them.
