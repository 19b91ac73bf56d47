qm_slice-18: inputs buffered again behind the tree, routed top on the new allocator
===================================================================================

Behind the tree, each input port whose net reaches a gate other than a buffer gets a buffer of its own (insert_buffer, BUFx2), and the port buffers are then kept through repair as in qm_slice-17. After the tree no port meets a gate directly. The top's RTL is that of the allocator which offers a bank's slots in turn (65,666 cells after synthesis, against 61,866 before).

::

    [INFO CTS-0901]  Latency 343.8 - 623.0 ps, skew 279.2 ps, largest slew at a register 36.9 ps   (clk)
    [INFO CTS-0901]  Latency 167.6 - 168.4 ps, skew 0.8 ps, largest slew at a register 18.7 ps     (pclk)
    tree slow: setup 21.4 ps, hold 37.3 ps
    tree fast: setup 259.7 ps, hold 15.0 ps
    [INFO GRT-9010] 2002 gcell edges exceed the adjusted capacity by 2121 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (323.8, 130.0) (326.0, 132.2) um: 112% of what detailed routing can fill
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure (functional mode)
     - SS
     - FF
   * - worst setup slack, flow, extracted
     - +0.024 ns
     - +0.281 ns
   * - worst hold slack, flow, extracted
     - +0.033 ns
     - +0.010 ns
   * - worst setup slack, flat with the banks' netlists
     - +0.019 ns
     - +0.267 ns
   * - worst hold slack, flat with the banks' netlists
     - +0.033 ns
     - +0.010 ns
   * - worst setup slack across a bank boundary, flat
     - +0.076 ns
     - +0.315 ns
   * - worst hold slack across a bank boundary, flat
     - +0.086 ns
     - +0.030 ns

The layout holds 126,446 cells without taps and fill (27.5% LVT, no SLVT) in 16,072 um2 beside the banks, on a die of 583.686 x 250.020 um. The flow's drop analysis, with its own feed points, gave 2.35% on VDD and 2.73% on VSS. Flat timing read each bank's netlist with parasitics extracted from its final DEF, and left 379 drivers without parasitics, all of them unused adder outputs (CON, SN).

Sign-off of this layout ran the checks slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics, placement, macros, grid and routing, on the banks' Liberty views, and all twelve passed. Electrical now finds a buffer at every switching port, and routing found no router marker, open, short or wire outside the die.

::

    figures: die_area_um2=1.4593e+05 core_area_um2=57259 cell_area_um2=16072 wire_length_um=1.5604e+06 period_ns=1.25
    setup_slack_ns=0.019246 hold_slack_ns=0.009687 timed_endpoints=61434 exceptions=17 excepted_endpoints=382

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - func
     - SS
     - +0.019
     - +0.033
   * - func
     - TT
     - +0.190
     - +0.020
   * - func
     - FF
     - +0.277
     - +0.010
   * - shift
     - SS
     - +0.731
     - +0.033
   * - shift
     - TT
     - +0.906
     - +0.020
   * - shift
     - FF
     - +1.000
     - +0.010

In both modes the worst hold path ends at a scan input (u_alloc.pool_taken_n[76], SI). Not run here: drc, lvs, power, ir and the function group.
