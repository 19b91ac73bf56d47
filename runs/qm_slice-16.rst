qm_slice-16: strip of 100 um, routed to GDS
===========================================

The strip between the bank rows grew from 70 to 100 um, which makes the die 583.686 x 250.020 um. Everything else is as in qm_slice-15: the same netlist, the tree with the banks' clock pins as sinks, the port budgets read again behind the tree, and repair of setup and hold at SS and FF after the tree and after global routing.

Global routing now finishes. It still reports edges over the adjusted capacity (the platform's 25% reduction on M2 to M7), but every one of them has free tracks, and detailed routing ended with no markers after 37 seconds.

::

    [INFO CTS-0901]  Latency 324.5 - 614.4 ps, skew 289.9 ps, largest slew at a register 37.7 ps
    tree slow: setup 32.9 ps, hold 31.7 ps
    tree fast: setup 250.3 ps, hold 15.0 ps
    [INFO GRT-9010] 1904 gcell edges exceed the adjusted capacity by 1987 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (364.8, 137.9) (367.1, 140.2) um: 112% of what detailed routing can fill; 1.3% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

The tree reaches the banks' clock pins first, because each bank adds about 250 ps inside (SS). The port registers at both ends of the strip lie within 17 ps of the mean arrival of all registers at SS and within 13 ps at FF, against a bound of 30 ps. Most hold buffers sit on scan paths into SI pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-15 (strip 70 um)
     - qm_slice-16 (strip 100 um)
   * - die
     - 583.686 x 219.780 um
     - 583.686 x 250.020 um
   * - global route
     - 132,856 tracks over, GRT-0116
     - no edge without free tracks
   * - wire length at global route
     - 2,135,427 um
     - 1,661,608 um
   * - worst setup slack at SS, after global route
     - not reached
     - +0.043 ns
   * - worst hold slack at FF, after global route
     - not reached
     - +0.015 ns
   * - worst setup slack at SS, extracted
     - not reached
     - +0.065 ns
   * - worst hold slack at FF, extracted
     - not reached
     - +0.005 ns
   * - cells without taps and fill
     - not reached
     - 121,227
   * - cell area without the banks
     - not reached
     - 15,505 um2

The slacks of the routed layout come from the flow's own session on its extracted parasitics in the functional mode. The flow's drop analysis, with its own feed points, gave 2.35% on VDD and 2.15% on VSS.

Sign-off of this layout (checks without drc, lvs, power, ir and the function group) failed in two places. The repair after the tree had removed the input buffers of six ports (deq_valid[0], [2] to [5] and one more), which fails electrical:port_buffers. In the shift mode, the APB read paths from apb_paddr to apb_prdata, apb_pready and apb_pslverr have no time left, because the mode's port delays each take half of the 10 ns period (output_setup/shift/SS at -0.721 ns, 34 ends). The next run keeps the port buffers through repair and takes these port-to-port paths out of the shift mode.
